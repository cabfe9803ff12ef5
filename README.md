# Derrick-MHX

Derrick-MHX is the multi-host exerciser and checker of a CXL memory-pool validation device. It emulates eight
hosts that drive the pooled memory device through the device's two-port CXL controller, and it checks every line
that comes back against a golden image of the writes it issued. It is one flat ASAP7 block at 1.125 GHz with 20
register-file macros (`fakeregfile_128x64`), abutting the controller along its south edge.

![routed design](doc/images/routed.png)

Routed design of release 1.3 (run `release5`), the flow's routing picture of the final stage.

**Status: release 1.3 is not signed off.** Its RTL, constraints, floorplan settings and sign-off configuration
are on main, and its layout, run `release5` (flow of commit 01dfa0a, `runs/release5.rst`), had reached detailed
routing, with no overflow and -5.5 ps of setup slack after global route's repair, when this README was last written. Sign-off, the post-route repair, the own scripts, `make views` and `make golden-loop` have not run
on release 1.3's layout. Release 1.2 (run `release4`, commit a6eb9a6) is the last layout signed off
(`SIGNOFF PASS derrick_mhx: 28 passed`), and it holds none of the release 1.3 mends. On the RTL of release 1.3,
`signoff run --only lock,design,bench,coverage,mutants` passed at d5e8553 (bench 15 of 15, coverage 3 of 3,
mutants 27 of 30 and 20 of 20), and CI (`.ci/run` on a clean clone, empty HOME) passed 6 of 6 steps at befc68f.

## Targets and results

| target | specification | run `release5` (release 1.3, 01dfa0a, in progress) | run `release4` (release 1.2, a6eb9a6) |
|---|---|---|---|
| core clock | 888.9 ps at SS, 5% OCV | not signed off; global route's repair ended at -5.5 ps (flow's estimate) | +10.1 ps WNS at SS in `func`; +642.6 ps in `shift` |
| hold | SS and FF | not signed off; the tree stage placed 2,146 hold buffers, global route 191 | +3.9 ps at FF, +18.7 ps at SS |
| `scan_en` | 5 ns, min 0 (`shift`) | timed in `shift` and in the flow's reading; not signed off | not timed (held constant) |
| port register skew | within 5% of the period of the mean (sign-off); 30 ps (specification, own check) | not measured | 34.3 ps at SS (limit 44.4 ps) |
| routing | M1 to M7, no violation | global route: no overflow, 1,150,892 um; detailed routing not finished | converged at 0 |
| outline | 2:1 at 52% of the netlist that placement starts from | 299.2 x 149.3 um core, 2.004:1, 52.3% set, 52.5% read by the floorplan check; die 46,576 um2 (band 45,750 to 46,680) | 52.1% of the synthesized netlist, 56.6% with scan flops; die 42,744 um2 |
| scan | 32 chains within 2% | 786 to 793 registers after placement (floorplan check, CI) | 781 to 793 |
| bench, coverage, mutants | every run passes | pass at d5e8553 (mutants: the three survivors known before) | pass |
| DRC, LVS, RTL against netlist, power, IR, views | sign-off | not run | pass |

## Closed and open

Closed in release 1.3, in one layout (run `release5`, `runs/release5.rst`):

- `SHARED_BASE_LO` resets to 0x00080000, as the register map gives (bench test `shared_base_reset`).
- A write that waits on a shared line is handed the line at a release: after its first retry at most seven writes
  of other hosts are accepted before it, one when two hosts contend (specification, Conflict table; bench tests
  `conflict_fairness` and `conflict_finished_owner`).
- `COMMAND.init` is carried out when every tag of a port is quarantined: the requests stranded in the issue
  pipeline count as idle and the initialization drops them (bench tests `init_quarantine` and
  `init_held_credits`).
- `scan_en` is timed in `shift` against its 5 ns budget with a minimum delay of 0, and the flow repairs its hold.
- The starting utilization is held on the netlist that placement starts from, scan flops included: 52.3%
  (`CORE_UTILIZATION`), within the target's tolerance of one point, so that the die stays in the specification's
  die-area band (45,750 to 46,680 um2). At 52.0% the die came out at 46,807 um2, above the band, because this
  release's RTL adds 255 um2 of cells to the netlist on which the band was derived.
- `axi_aresetn` has its own entry in the sign-off configuration, with the `BUFx8_ASAP7_75t_R` driver of the
  constraints.

Each RTL mend has a bench test that failed before it and passes after it (`runs/rtl_mends.rst`); the reference
model and the Murphi pipeline model follow the new rules (`model/README.rst`). The documents were corrected where
they described the AXI slave's acceptance, `DRAIN`, the response screen's opcode check, stream stepping, the
random-opcode figure, unaligned addresses, a `COMMAND` write with both clears, and the link outputs after
`rst_n` falls. No ECO or metal-change script of release 1.2 is left that this layout does not need.

Open: the layout of release 1.3. Run `release5` must finish detailed routing, the post-route repair and the
final stage, and then pass `make signoff`; `make views`, `make golden-loop` and the integration notes' figures
(pin positions, clock arrivals, IR drop, power, views) follow from its final database. Until then the integration
notes give release 1.2's figures where they name run `release4`. `signoff/pending` is empty, since no sign-off
of release 1.3's layout has run.

Weaknesses: the tree stage took 52 minutes (9.8 in run `release4`) and placed 2,146 hold
buffers (81 there); the new minimum delay of `scan_en` in the flow's reading is the one change that adds hold
endpoints, but the endpoints were not sorted by kind, so that cause is not confirmed. Detailed routing is slower
than in run `release4` (two passes took about 85 minutes). The margins of release 1.2 were small (+10.1 ps setup,
+3.9 ps hold), and paths through the register files rest on their typical-only view. `make check-targets` measures
the 30 ps port-skew target on a different basis from sign-off's. A comment in the conflict table's RTL states the
bound as seven releases, where the specification counts seven writes of other hosts after the first retry; it
was left so as not to change the RTL under the running layout.

## Use

The project needs the installed `signoff` command (the sign-off), OpenROAD with OpenROAD-flow-scripts at
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout and Python 3; `make model` also needs
rumur (Debian package), and `make mutant-proofs` SymbiYosys with Yices.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | reference-model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check, the pin-order check and `signoff run --early` on the placed database |
| `make` | the flow through the final stage, post-route repair included: routed database, GDS and netlist under `build/flow/results/asap7/derrick_mhx/base` |
| `make signoff` | `make`, then the full `signoff run`, the pin-order check, `check-targets`, `scan-sim` and `xcheck` on the final database |
| `make views` | the hand-off views from the final database, with the LEF read back and a manifest (`build/views/manifest.txt`) |
| `make golden-loop` | worst setup (SS) and hold (FF) of the lookup loop per requester and bank, and the macro picture |
| `make check-pin-order DB=...` | a database's pins against the interface document's order, edge, layer and pitch |
| `make scan-sim`, `make xcheck`, `make check-targets` | the scan shift simulation on the final netlist, the reset X check, the targets that sign-off does not measure |
| `make mutant-proofs` | the two proofs that the equivalent surviving mutants change nothing (SymbiYosys) |
| `make model` | both Murphi models and the reference model (outside CI, about eight minutes) |
| `make model-faults` | each model with a deliberate fault, each expected to fail |
| `make bench` | bench and mutants through `signoff` |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final` | flow stages; each reruns only when the content of its inputs changed (`flow/stage_stamp.tcl`) |
| `make flow-stamp-adopt` | stamps for a build folder known to match the checkout, without running a stage |
| `make flow-timing`, `flow-check`, `flow-picture` | placed timing in both modes, the floorplan and scan check, the layout picture |

`build/` may be a link to a cache folder. Every stage rebuilds from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `mhx_sram_128x64`, `mhx_clock_gate` and `mhx_reset_sync` are the only modules that name kit cells |
| `models/` | behavioural models of the register file and the clock gate for simulation |
| `tb/` | the self-checking testbench and device model |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | one SDC for each mode |
| `flow/` | flow settings and scripts, the pin order, the floorplan check and the target script |
| `tests/` | the CI script, the scan shift simulation, the reset X check, the mutant proofs (`tests/formal/`) and the project's own test inputs (`tests/cases/`) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | the table of runs and a record of each run that decided something |

# Derrick-MHX

Derrick-MHX is the multi-host exerciser and checker of a CXL memory-pool validation device. It emulates eight
hosts that drive the pooled memory device through the device's two-port CXL controller, and it checks every line
that comes back against a golden image of the writes it issued. It is one flat ASAP7 block at 1.125 GHz with 20
register-file macros (`fakeregfile_128x64`), abutting the controller along its south edge.

![routed design](doc/images/routed.png)

Routed design of release 1.3 (run `release5`), the flow's routing picture of the final stage.

**Status: signed off.** Release 1.3 goes out from run `release5`'s routed database (flow of commit 01dfa0a, a clean
clone with an empty build folder; `runs/release5.rst`). On that database, `signoff run signoff/derrick_mhx.toml -j
10 --record` at commit 649dcdc ended `SIGNOFF PASS derrick_mhx: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`, and the release bars, `signoff run signoff/derrick_mhx.toml --release` at commit ab559bf,
ended `SIGNOFF PASS derrick_mhx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. Those five
are not applicable because the configuration freezes nothing, the kit has no antenna rules, no view is listed to
rebuild, no macro is a hardened block and no planted fault is listed. The project's own scripts (pin order,
`check-targets` 10 of 10, `scan-sim`, `xcheck`), `make views` and `make golden-loop` pass on the same database. CI
(`.ci/run` on a clean clone, empty HOME) passed 6 of 6 steps at 747ddd1; the commit after it changes only this line.

## Targets and results

| target | specification | run `release5` (release 1.3, 649dcdc) | run `release4` (release 1.2, a6eb9a6) |
|---|---|---|---|
| core clock | 888.9 ps at SS, 5% OCV | +10.7 ps WNS at SS in `func`; +662.4 ps in `shift` | +10.1 ps in `func`; +642.6 ps in `shift` |
| hold | SS and FF | +3.8 ps at FF, +15.9 ps at SS (both modes) | +3.9 ps at FF, +18.7 ps at SS |
| `scan_en` | 5 ns, min 0 (`shift`) | +4,145.8 ps setup at SS, +18.1 ps hold at FF, +76.1 ps at SS | not timed (held constant) |
| port register skew | within 5% of the period of the mean (sign-off); 30 ps (specification, own check) | sign-off `clocks` passes; every port register within 28.2 ps of the mean in the post-route repair; 18.3 ps link, 4.8 ps AXI (`make check-targets`) | 34.3 ps at SS (limit 44.4 ps) |
| slew, capacitance, fanout | 0.32 ns, Liberty, 32 | sign-off `electrical` passes (19 of 19) | worst 0.3031 ns; 17.8 fF; fanout 32 |
| routing | M1 to M7, no violation | router converged at 0 violations (40,406 after the first pass); sign-off routing passes | converged at 0 |
| DRC deck, LVS | no marker, no short or open | pass, pass | pass, pass |
| RTL against final netlist | proof and random cycles | pass (6 of 6 items) | pass |
| lookup loop | every requester to every bank | least +27.4 ps setup at SS, +5.7 ps hold at FF (`make golden-loop`) | +20.4 ps, +9.1 ps |
| scan | 32 chains within 2% | 786 to 793, `make scan-sim` passes | 781 to 793 |
| outline | 2:1 at 52% of the netlist that placement starts from | 299.214 x 149.310 um core, 2.004:1, 52.3% set, 52.5% read on the floorplan's netlist; die 303.303 x 153.652 um, 46,603 um2 (band 45,750 to 46,680) | 52.1% of the synthesized netlist, 56.6% with scan flops; die 42,744 um2 |
| bench, coverage, mutants, gatesim | every run passes | pass (mutants: the three survivors known before) | pass |
| power, IR drop | 3% static drop | 209.2 mW at TT (sign-off); 1.58% VDD, 1.69% VSS | 208.5 mW; 1.56%, 1.67% |
| hand-off views | `make views` | built and checked | built and checked |
| release bars | `signoff run --release` | pass, 29 checks at ab559bf (`record`: 17 figures within 2% of `runs/signoff.csv`) | pass, 29 checks |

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
  (`CORE_UTILIZATION`), within the target's tolerance of one point, which keeps the die inside the specification's
  die-area band (45,750 to 46,680 um2) with this release's RTL.
- `axi_aresetn` has its own entry in the sign-off configuration, with the `BUFx8_ASAP7_75t_R` driver of the
  constraints.

Each RTL mend has a bench test that failed before it and passes after it (`runs/rtl_mends.rst`); the reference
model and the Murphi pipeline model follow the new rules (`model/README.rst`). The documents were corrected where
they described the AXI slave's acceptance, `DRAIN`, the response screen's opcode check, stream stepping, the
random-opcode figure, unaligned addresses, a `COMMAND` write with both clears, and the link outputs after
`rst_n` falls. No ECO or metal-change script of release 1.2 is left that this layout does not need.

The integration notes give run `release5`'s outline, pin centres, supply straps, clock arrivals, IR drop, power,
scan and view figures, and say what changed for integration; the specification's results table gives its outline,
cell count, IR drop, lookup loop, port skew and scan figures.

Open: nothing in `signoff/pending`.

Weaknesses: the tree stage took 52 minutes (9.8 in run `release4`) and placed 2,146 hold buffers (81 there); the new
minimum delay of `scan_en` in the flow's reading is the one change that adds hold endpoints, but the endpoints were
not sorted by kind, so that cause is not confirmed. Detailed routing took 146 minutes (128 in run `release4`) and
peaked at 45.8 GB of the machine's 47. The margins stay small (+10.7 ps setup at SS, +3.8 ps hold at FF), and paths
through the register files rest on their typical-only view. `make check-targets` measures the 30 ps port-skew target
on a different basis from sign-off's. A comment in the conflict table's RTL states the bound as seven releases,
where the specification counts seven writes of other hosts after the first retry; it stays as laid out, since
changing it would change the layout's RTL input and need a new run.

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
| `make outline DB=...` | die, core, pin centres by edge and port, and supply straps of a database, as the integration notes give them |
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

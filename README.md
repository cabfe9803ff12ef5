# Derrick-MHX

Derrick-MHX is the multi-host exerciser and checker of a CXL memory-pool validation device. It emulates eight
hosts that drive the pooled memory device through the device's two-port CXL controller, and it checks every line
that comes back against a golden image of the writes it issued. It is one flat ASAP7 block at 1.125 GHz with 20
register-file macros (`fakeregfile_128x64`), abutting the controller along its south edge.

![routed design](doc/images/routed.png)

Routed design (run `route3`, commit d4ac1e8), the flow's routing picture of the final stage; the white crosses are
the router's unrepaired violations. The placed design by unit is `doc/images/placed.png` (run `ci_place`, commit
a340a55).

**Status: not signed off.** `signoff run signoff/derrick_mhx.toml -j 12 --record` ran whole, in both modes, on
run `route3` (`runs/route3.rst`; flow and RTL of commit d4ac1e8) and ended `SIGNOFF FAIL`: 21 checks pass, and
every miss is listed in `signoff/pending` with its figure. That run failed rather than stayed open because the
list did not yet name the hold, rtl and sdc misses and still held the closed port-buffer row. With the list brought
to its result, `signoff run --only sdc,rtl` and `--only slack,electrical` on the same database end `SIGNOFF
PARTIAL` with every one of those checks open and none failed; routing, drc and lvs were already open under the same
rows. The whole run was not repeated. `runs/signoff.csv` holds that run's figures, written by `signoff
run --record`. The figures below come from the runs named, on the commits named.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock | 888.9 ps at SS with 5% OCV, 27 ps setup uncertainty | signoff: WNS -4.1 ps, 3 of 52,938 endpoints, -7.0 ps in all (pending) | route3 | d4ac1e8 |
| hold | SS and FF, 8 ps uncertainty | signoff: -7.3 ps at FF in both modes, 4 register-file inputs, -16.6 ps in all (pending); passes at SS | route3 | d4ac1e8 |
| AXI clock | 1,777.8 ps | signoff: worst setup slack of the aclk path group +104.9 ps at SS | route3 | d4ac1e8 |
| scan shift | 10 ns | signoff slack passes in shift at SS; hold at FF as above | route3 | d4ac1e8 |
| port registers | within 30 ps of their mean arrival | 9.4 ps over 1,344 link registers, 4.2 ps over 98 AXI registers (`make check-targets`, extracted parasitics) | route3 | d4ac1e8 |
| aclk_en | 444 ps from the `clk` pin | 237.1 ps of setup slack at SS (`make check-targets`; signoff's sdc check counts from the mean arrival: pending, tool) | route3 | d4ac1e8 |
| throughput | 500 lines per 1,000 cycles per port each way | 500 (bench FIGURE) | signoff bench | d4ac1e8 |
| outline | 2:1 at 52% starting utilization | 286.74 x 143.10 um core, 290.82 x 147.41 um die, 2.004:1, 52.1% | route3 | d4ac1e8 |
| cells | about 50,000 (locked plan 100,000, at most 1.5 times) | 114,685 at synthesis; 137,344 in the final netlist, 144,156 fill cells besides | route3 | d4ac1e8 |
| pins | link channels south in transaction-layer order | 1,360 pins in the committed order | route3 | d4ac1e8 |
| scan | 32 chains of at most 450 | 32 chains, longest 793 (pending); `make scan-sim` passes on the final netlist | route3 | d4ac1e8 |
| Vt mix | SLVT at most 35% of instances | 6.0% | route3 | d4ac1e8 |
| routing | M1 to M7, no overflow | global route: no overflow; detailed route after three passes: 3,381 router violations, 2,543 by signoff's count (pending), 937,632 um of wire | route3 | d4ac1e8 |
| bench | every run passes | 15 of 15 items, on RTL; gatesim 24 of 24 on both netlists | signoff | d4ac1e8 |
| coverage | 90% of lines and branches | passed | signoff | d4ac1e8 |
| mutants | 26 of 30 and 14 of 20 caught | passed | signoff | d4ac1e8 |
| reset X | no control output unknown after reset | 13 of 13 known (`make xcheck`, synthesized netlist) | route3 | d4ac1e8 |
| LVS | no short or open | 129 shorts (pending), following the router's unrepaired shorts | route3 | d4ac1e8 |
| DRC deck | no marker | 73 markers in six rules on 90 of the die's 450 windows (pending) | route3 | d4ac1e8 |
| slew | Liberty's and the SDC's limits | 8 pins over 0.32 ns at SS, 15 at FF (pending); scan ports all buffered | route3 | d4ac1e8 |
| RTL against final netlist | proof and random cycles | stops: the random cycles never move what the recoded crossbar queue feeds (pending) | route3 | d4ac1e8 |
| power, IR drop | drop within the limit | 208.4 mW; signoff power and ir pass | route3 | d4ac1e8 |
| other checks | | lock, size, placement, structure, grid, design, macros, crossings, equiv, parasitics, corners, clocks, constrained, exceptions, goals pass; antenna, frozen, rebuilt, levels, faults, record not applicable | route3 | d4ac1e8 |

## Closed and open

Closed: the specification and interface documents, the review table, the protocol and pipeline models, the full
RTL at full size with all 20 macros, the testbench with twelve runs, the constraints of both modes, the flow
through placement on the designed floorplan, the clock structure (register files on their own taps, the AXI
clock gate at the root, scan reordered by clock leaf, repair at SS and FF), global routing without overflow, the
scan shift simulation, the reset X check, the target script, and RTL freeze with the outline's die area.

Closed since: the routed database, GDS and final netlist (`make` rebuilds them); the full `signoff run` in both
modes with its record; the scan shift simulation on the final netlist (no chain forks since the reorder moves each
chain's port buffer); a buffer at every scan port; the worst setup path of run `route2` (RTL change at d4ac1e8,
reason in the specification, section RTL freeze).

Open, listed in `signoff/pending`: the scan chain length; router violations, deck DRC and LVS shorts from the
bounded detailed route; setup (-4.1 ps), hold (-7.3 ps) and slew (8 and 15 pins) after routing; the RTL
comparison's random cycles; and, as a tool limit, the sdc check's reading of the `aclk_en` budget. Still to do:
detailed routing to convergence (alone: the router peaks at 44.5 GB of the machine's 47 GB), and the post-route
repair stage `make flow-eco` (`flow/eco.tcl`). On run `route3`'s routed database it repaired slew, setup and
hold against its extraction (which read the same -4.07 ps as signoff), and its detailed route was killed for memory
three times, the last alone and in a session of its own (47.4 GB at 30% of the router's first pass, 8 threads);
`flow/eco_route.tcl` now routes at 4 threads, untried. No repaired and routed database exists yet, and the round is
not part of `make`. The
cell count lies more than twice above the estimate; the reasons are in the specification, section Cell count.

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

# Derrick-MHX

Derrick-MHX is the multi-host exerciser and checker of a CXL memory-pool validation device. It emulates eight
hosts that drive the pooled memory device through the device's two-port CXL controller, and it checks every line
that comes back against a golden image of the writes it issued. It is one flat ASAP7 block at 1.125 GHz with 20
register-file macros (`fakeregfile_128x64`), abutting the controller along its south edge.

![routed design](doc/images/routed.png)

Routed design of release 1.0 (run `release1`, flow of commit 482e2b5), the flow's routing picture of the final stage.

**Status: not signed off.** Release 1.0 is commit 43baec8 and goes out from run `release1`'s routed database.
`make signoff` ran the full `signoff run` in both modes on it and ended `SIGNOFF FAIL` with 24 checks passing,
routing, drc and lvs among them (`runs/release1.rst`). Five checks are open, each listed in `signoff/pending` with
its figure. The whole run was not repeated with that list. Every figure below is from run `release1`.

## Targets and results

| target | specification | measured (run `release1`) |
|---|---|---|
| core clock | 888.9 ps at SS, 5% OCV | WNS -6.5 ps on 1 of 53,102 endpoints (pending) |
| hold | SS and FF | -0.9 ps at FF on 2 endpoints (pending); passes at SS |
| port register skew | within 30 ps of the mean | 26.6 ps link, 2.6 ps AXI (`make check-targets`); sign-off's port_skew fails on 3 crossbar registers (pending) |
| slew | 0.32 ns | 3 pins at 0.332 ns at SS (pending) |
| routing | M1 to M7, no violation | router converged at 0 violations; signoff routing passes |
| DRC deck, LVS | no marker, no short or open | pass, pass |
| RTL against final netlist | proof and random cycles | 32 of 26,987 registers differ (pending) |
| scan | 32 chains within 2% | 785 to 793, `make scan-sim` passes |
| outline | 2:1 at 52% | 287.1 x 143.4 um core, 2.003:1, 52.1% |
| bench, coverage, mutants, gatesim | every run passes | pass |
| power, IR drop | within limits | pass |
| run record | figures against `runs/signoff.csv` | fails: the record holds run route3's wire length (pending) |

## Closed and open

Closed: detailed routing to convergence without a bound, DRC and LVS clean, the post-route swaps applied without
losing wires (`runs/eco_apply.rst`), the scan-input hold miss of run `route4`, stage stamps, the clock tree that
tracks across corners, the key copy, the scan balance, the mutants' tests, the hand-off scripts (`make views`,
`make golden-loop`, `make check-pin-order`) and the integration notes. CI passed on commit 482e2b5.

Open: setup, hold, port skew, slew, the RTL comparison and the run record, as listed in `signoff/pending`. The
golden-loop table, the views and the integration notes still carry run `route3`'s figures; they were not rerun on
run `release1`'s database.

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

# Derrick-MHX

Derrick-MHX is the multi-host exerciser and checker of a CXL memory-pool validation device. It emulates eight
hosts that drive the pooled memory device through the device's two-port CXL controller, and it checks every line
that comes back against a golden image of the writes it issued. It is one flat ASAP7 block at 1.125 GHz with 20
register-file macros (`fakeregfile_128x64`), abutting the controller along its south edge.

![routed design](doc/images/routed.png)

Routed design of release 1.1 (run `release2`, flow of commit 5955e1b), the flow's routing picture of the final stage.

**Status: not signed off; `SIGNOFF OPEN`.** Release 1.1 is the commit that adds this README's figures (after
5955e1b) and goes out from run `release2`'s routed database. Its `make signoff` ended `SIGNOFF OPEN derrick_mhx
(not signed off): 27 passed; open: rtl` (`runs/release2.rst`): setup, hold, port skew, slew, routing, drc and lvs
pass in both modes; the RTL comparison is open and listed in `signoff/pending`. Run `release2` routed from an
empty build folder at commit 0033fdb; its post-route repair and sign-off ran at 5955e1b, which changes only the
repair script and the sign-off files, with the earlier stages kept by their stamps. Every figure below is from
run `release2` unless it names another run.

## Targets and results

| target | specification | measured (run `release2`) |
|---|---|---|
| core clock | 888.9 ps at SS, 5% OCV | +0.7 ps WNS at SS in `func` (sign-off slack passes, 36 of 36 items) |
| hold | SS and FF | +1.5 ps at FF, +20.5 ps at SS |
| port register skew | within 5% of the period of the mean (sign-off); 30 ps (specification, own check) | 37.9 ps at SS over 1,411 registers (sign-off passes); 26.6 ps link, 2.6 ps AXI (`make check-targets`) |
| slew, capacitance | 0.32 ns, Liberty | no pin over; worst 0.3167 ns at SS |
| routing | M1 to M7, no violation | router converged at 0 violations; sign-off routing passes |
| DRC deck, LVS | no marker, no short or open | pass, pass |
| RTL against final netlist | proof and random cycles | open: 32 of 26,987 registers differ (`signoff/pending`) |
| lookup loop | every requester to every bank | least +10.9 ps setup at SS, +5.2 ps hold at FF (`make golden-loop`, first repair of run `release2`) |
| scan | 32 chains within 2% | 785 to 793, `make scan-sim` passes |
| outline | 2:1 at 52% | 287.1 x 143.4 um core, 2.003:1, 52.1% |
| bench, coverage, mutants, gatesim | every run passes | pass |
| power, IR drop | 3% static drop | 209.2 mW at TT; 1.64% VDD, 1.51% VSS |
| hand-off views | `make views` | built and checked on the first repair of run `release2` |

## Closed and open

Closed: setup, hold, port register skew and slew after routing, by threshold-voltage swaps on the routed
database that also move clock buffers and gates (`flow/eco.tcl`, `runs/eco_clock.rst`); detailed routing to
convergence, DRC and LVS; stage stamps (run `release2` kept synthesis to detailed route across two commits); the
golden-loop tables, views and integration notes on run `release2`; the run record (`runs/signoff.csv` written by
run `release2`). CI passed on commit 3bc0baa (6 of 6 steps); later commits change the repair script, records and documents.

Open: the RTL comparison. Synthesis removes 36 queue flops of the crossbar's check lanes that hold a constant 1
(the fixed operation code), and the banks' `read_op` registers behind them differ from the RTL's free state.
Listing them under `[[retimed]]` was tried and failed, since the random runs never move `read_op`. The fix is in
the RTL (the check lanes' operation taken from the lane rather than stored) and needs a new synthesis and layout.

Weaknesses: the margins are small (+0.7 ps setup, +1.5 ps hold); the clock tree has 11 levels and up to 148 ps of
skew on a setup path, which the swaps work around rather than remove; the router's first pass leaves about 41,600
violations, whose cause is not known; the golden-loop tables and views were made on the first repair of run
`release2`, not on the released database; some integration-note figures still name run `route3`.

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

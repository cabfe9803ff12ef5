# Derrick-MHX

Derrick-MHX is the multi-host exerciser and checker of a CXL memory-pool validation device. It emulates eight
hosts that drive the pooled memory device through the device's two-port CXL controller, and it checks every line
that comes back against a golden image of the writes it issued. It is one flat ASAP7 block at 1.125 GHz with 20
register-file macros (`fakeregfile_128x64`), abutting the controller along its south edge.

![routed design](doc/images/routed.png)

Routed design of release 1.1 (run `release2`, flow of commit 5955e1b), the flow's routing picture of the final stage.

**Status: not signed off.** Release 1.1 (commit 5fb0b68, run `release2`) is still the release and goes out from
run `release2`'s routed database: its `make signoff` ended `SIGNOFF OPEN derrick_mhx (not signed off): 27
passed; open: rtl` (`runs/release2.rst`). Since then the crossbar's RTL takes each lane's constant operation from
the lane instead of queueing it (commits a0b43ae and 6125523, `runs/rtl_lane_map.rst`), so that the RTL
comparison can pass. The full run of that RTL, `release3` (`make signoff SIGNOFF_FLAGS=--record` from an empty
build folder; flow of 6125523, post-route repair and sign-off at a354d68), ended `SIGNOFF FAIL derrick_mhx (not signed off): 25 passed; failed: slack, clocks, electrical`
(`runs/release3.rst`): the RTL comparison now passes, but slew (121 pins on two high-fanout nets), hold
(scan_in[0] to its first register, -8.4 ps at FF) and port register skew (49.5 ps at SS against 44.4 ps) fail, so
run `release3` is not released. The three misses are listed in `signoff/pending` with their cause as far as it
is known. Commits after a354d68 change only records, documents and the pending list.

## Targets and results

| target | specification | run `release3` (main, a354d68) | run `release2` (release 1.1, 5955e1b) |
|---|---|---|---|
| core clock | 888.9 ps at SS, 5% OCV | +0.7 ps WNS at SS in `func` (sign-off setup passes) | +0.7 ps WNS at SS in `func` |
| hold | SS and FF | fails: -8.4 ps at FF, -3.0 ps at SS, scan_in[0] to its first register (`signoff/pending`) | +1.5 ps at FF, +20.5 ps at SS |
| port register skew | within 5% of the period of the mean (sign-off); 30 ps (specification, own check) | fails: 49.5 ps at SS, 4 of 1,411 registers over (`signoff/pending`); 29.2 ps link, 3.3 ps AXI (`make check-targets`) | 37.9 ps at SS over 1,411 registers (sign-off passes); 26.6 ps link, 2.6 ps AXI (`make check-targets`) |
| slew, capacitance | 0.32 ns, Liberty | fails: 121 pins over at FF, worst 0.5025 ns; 97 at SS, worst 0.4481 ns (`signoff/pending`) | no pin over; worst 0.3167 ns at SS |
| routing | M1 to M7, no violation | router converged at 0 violations (39,688 after the first pass); sign-off routing passes | router converged at 0 violations; sign-off routing passes |
| DRC deck, LVS | no marker, no short or open | pass, pass | pass, pass |
| RTL against final netlist | proof and random cycles | pass (6 of 6 items) | open: 32 of 26,987 registers differ |
| lookup loop | every requester to every bank | least +12.4 ps setup at SS, +4.9 ps hold at FF (`make golden-loop`) | least +10.9 ps setup at SS, +5.2 ps hold at FF (first repair) |
| scan | 32 chains within 2% | 781 to 793, `make scan-sim` passes | 785 to 793, `make scan-sim` passes |
| outline | 2:1 at 52% | 286.3 x 142.8 um core, 2.005:1, 52.1%; die 42,744 um2 | 287.1 x 143.4 um core, 2.003:1, 52.1% |
| bench, coverage, mutants, gatesim | every run passes | pass (mutants: the same three survivors) | pass |
| power, IR drop | 3% static drop | 208.8 mW at TT; 1.67% VDD | 209.2 mW at TT; 1.64% VDD, 1.51% VSS |
| hand-off views | `make views` | built and checked | built and checked on the first repair |

## Closed and open

Closed: the RTL comparison's cause (the crossbar no longer queues a lane's constant; the comparison passes on run
`release3`); setup after routing on run `release3`, where the post-route round now also speeds up a clock gate
whose enable misses setup (`_195525_`, the gate of host 0's request registers, 243 ps early in the tree); on run
`release2` setup, hold, port register skew and slew after routing, by threshold-voltage swaps on the routed
database (`flow/eco.tcl`, `runs/eco_clock.rst`); detailed routing to convergence, DRC and LVS; stage stamps; the
golden-loop tables and views on run `release3`'s final database. CI (`.ci/run` on a clean clone, empty HOME) passed 6 of 6 steps on cffb309, which holds run `release3`'s RTL and
flow; later commits change records, documents and the pending list.

Open (`signoff/pending`, run `release3`):
- slew: two placement-buffer nets of 124 and 102 loads (`net24705`, `net24660`) reach 0.50 ns at their far pins
  on their routed wires; repair at global route judged them on estimated wires and left no miss. The fix is
  a fanout limit in the constraints, so that repair splits such nets before routing; it needs a new layout.
- hold: scan_in[0] to the first register of chain 0 misses by 8.4 ps at FF. The post-route repair timed the port
  from the reference register saved at global route and saw +2.1 ps; sign-off's reference register on the routed
  tree is clocked 41 ps before the capturing register at FF. The fix is a repair that takes its reference
  registers from the routed tree.
- port register skew: `g_host[5].u_host.remaining[19]` is clocked 49.5 ps after the mean at SS (limit 44.4 ps).
  The post-route port-register round did not list it; why its view differs from sign-off's is not yet traced.

Weaknesses: the margins are small (+0.7 ps setup in both runs); the clock tree has 11 levels, and clock gates sit
high in it, so their enable paths lose up to 243 ps, which the swaps work around rather than remove; the router's
first pass leaves about 40,000 violations, and detailed routing peaked at 45.1 GB of the machine's 47 in run
`release3`; the integration notes describe release 1.1's database (run `release2`) and some of their figures
still name run `route3`.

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

# Derrick-MHX

Derrick-MHX is the multi-host exerciser and checker of a CXL memory-pool validation device. It emulates eight
hosts that drive the pooled memory device through the device's two-port CXL controller, and it checks every line
that comes back against a golden image of the writes it issued. It is one flat ASAP7 block at 1.125 GHz with 20
register-file macros (`fakeregfile_128x64`), abutting the controller along its south edge.

![routed design](doc/images/routed.png)

Routed design of release 1.2 (run `release4`), the flow's routing picture of the final stage.

**Status: signed off.** Release 1.2 goes out from run `release4`'s routed database, signed off at commit
a6eb9a6: `make signoff SIGNOFF_FLAGS=--record` from an empty build folder on a clean clone (flow to detailed
routing at 01109a0, post-route repair at 58b4139) ended `SIGNOFF PASS derrick_mhx: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`, and the project's own scripts (pin order, `check-targets`,
`scan-sim`, `xcheck`) pass on the same database (`runs/release4.rst`). `signoff run --release` on that database at commit 09269f5
ended `SIGNOFF PASS derrick_mhx: 29 passed`. The figures below come from that run at
a6eb9a6; the commits after it change records and documents only.

## Targets and results

| target | specification | run `release4` (release 1.2, a6eb9a6) | run `release3` (a354d68, not released) |
|---|---|---|---|
| core clock | 888.9 ps at SS, 5% OCV | +10.1 ps WNS at SS in `func`; +642.6 ps in `shift` | +0.7 ps WNS at SS in `func` |
| hold | SS and FF | +3.9 ps at FF, +18.7 ps at SS | -8.4 ps at FF (scan_in[0] to its first register) |
| port register skew | within 5% of the period of the mean (sign-off); 30 ps (specification, own check) | 34.3 ps at SS, 32.6 ps at TT, 33.5 ps at FF over 1,411 registers (limit 44.4 ps); 21.0 ps link, 4.3 ps AXI (`make check-targets`) | 49.5 ps at SS, 4 registers over |
| slew, capacitance, fanout | 0.32 ns, Liberty, 32 (constraints) | worst 0.3031 ns at SS; 17.8 fF; fanout 32 | 121 pins over at FF, worst 0.5025 ns; no fanout limit |
| routing | M1 to M7, no violation | router converged at 0 violations (38,861 after the first pass); sign-off routing passes | converged at 0 |
| DRC deck, LVS | no marker, no short or open | pass, pass | pass, pass |
| RTL against final netlist | proof and random cycles | pass (6 of 6 items) | pass |
| lookup loop | every requester to every bank | least +20.4 ps setup at SS, +9.1 ps hold at FF (`make golden-loop`) | least +12.4 ps setup, +4.9 ps hold |
| scan | 32 chains within 2% | 781 to 793, `make scan-sim` passes | 781 to 793, passes |
| outline | 2:1 at 52% | 286.3 x 142.8 um core, 2.005:1, 52.1%; die 42,744 um2 (goal: within 1% of 42,870) | the same |
| bench, coverage, mutants, gatesim | every run passes | pass (mutants: the same three survivors) | pass |
| power, IR drop | 3% static drop | 208.5 mW at TT; 1.56% VDD, 1.67% VSS | 208.8 mW; 1.67% |
| hand-off views | `make views` | built and checked | built and checked |

## Closed and open

Closed on run `release4`: the three misses of run `release3`, each at its cause. Slew: the constraints limit
fanout to 32, so that placement's repair splits the high-fanout buffer nets whose routed wires broke the limit.
Hold at the scan inputs: global route's hold margin at the first register of each chain is 70 ps, and the
post-route repair reads the committed constraints on the routed parasitics, so that its port budgets count from the
routed tree's reference registers as sign-off's do. Port register skew: the post-route repair's port-register round
takes sign-off's mean (all of a clock's registers, midway between early and late) at each loaded corner. Earlier
runs closed the RTL comparison, detailed routing to convergence, DRC and LVS, stage stamps, and the hand-off
scripts, which ran on run `release4`'s final database (golden-loop tables in the specification, `make views`,
integration notes). `signoff/pending` is empty. CI (`.ci/run` on a clean clone, empty HOME) passed 6 of 6 steps on a6eb9a6 and on 09269f5 (about 20 minutes each).

Open: nothing in `signoff/pending`.

Weaknesses: the margins are small (+10.1 ps setup at SS, +3.9 ps hold at FF), and paths through the register
files rest on their typical-only view; the clock tree has 11 levels (run `release3`), and clock gates sit high in it, so their
enable paths lose up to 243 ps, which the post-route swaps work around rather than remove; the tree stage's hold
repair varies widely from run to run (81 buffers here, 2,308 in run `release3`); the router's first pass leaves
about 39,000 violations, and detailed routing peaked at 45.1 GB of the machine's 47; the worst fanout equals the
limit; `make check-targets` measures the specification's 30 ps port-skew target on late arrivals against the port
registers' own mean, a different basis from sign-off's.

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

# Derrick-MHX

Derrick-MHX is the multi-host exerciser and checker of a CXL memory-pool validation device. It emulates eight
hosts that drive the pooled memory device through the device's two-port CXL controller, and it checks every line
that comes back against a golden image of the writes it issued. It is one flat ASAP7 block at 1.125 GHz with 20
register-file macros (`fakeregfile_128x64`), abutting the controller along its south edge.

![routed design](doc/images/routed.png)

Routed design (run `route2`, commit d61089b), the flow's routing picture of the final stage. The placed design by
unit is `doc/images/placed.png` (run `ci_place`, commit a340a55).

**Status: not signed off.** The RTL is frozen at commit 8b5b803. Run `route2` (`runs/route2.rst`, commit
d61089b) took the design to a routed database, GDS and final netlist, with detailed routing bounded at two
iterations (5,498 router violations left). The full `signoff run` in both modes was started on it; the checks that
had ended when these figures were written are in the record, and every miss seen is listed in `signoff/pending`.
The figures below come from the runs named, on the commits named.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock | 888.9 ps at SS with 5% OCV, 27 ps setup uncertainty | signoff on the routed design: WNS -42.6 ps, 110 of 52,680 endpoints, -861.2 ps in all (pending) | route2 | d61089b |
| hold | SS and FF, 8 ps uncertainty | signoff on the routed design: passes in both modes at every corner | route2 | d61089b |
| AXI clock | 1,777.8 ps | placed worst setup +109.3 ps | ci_place | a340a55 |
| scan shift | 10 ns | placed worst setup +837.1 ps | ci_place | a340a55 |
| port registers | within 30 ps of their mean arrival | 24.2 ps over 1,255 link registers, 8.6 ps over 98 AXI registers (estimated parasitics) | route1 | bb331e8 |
| throughput | 500 lines per 1,000 cycles per port each way | 500 (bench FIGURE) | bench workload | 1632ec0 |
| outline | 2:1 at 52% starting utilization | 286.6 x 143.1 um core, 290.7 x 147.4 um die, 2.003:1, 52.1% | route1 | bb331e8 |
| cells | about 50,000 (locked plan 100,000, at most 1.5 times) | 114,877 at synthesis, 139,590 after global route | route1 | bb331e8 |
| pins | link channels south in transaction-layer order | 1,360 pins in the committed order | route1 | bb331e8 |
| scan | 32 chains of at most 450 | 32 chains, longest 793 (pending); `make scan-sim` passes on the placed netlist (route1) and fails on the final netlist: chain 13 forks after the clock-tree reorder (pending) | route2 | d61089b |
| Vt mix | SLVT at most 35% of instances | 6.2% | route1 | bb331e8 |
| routing | M1 to M7, no overflow | global route: no overflow; detailed route after two iterations: 5,498 violations (pending), 964,225 um of wire | route2 | d61089b |
| bench | every run passes | 12 of 12 runs pass, on RTL and on the synthesized netlist | CI function step, signoff gatesim | 4e8345b |
| coverage | 90% of lines and branches | passed | CI function step | 4e8345b |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 20 of 20 | CI function step | 4e8345b |
| reset X | no control output unknown after reset | 13 of 13 known (`make xcheck`, synthesized netlist) | own_checks | 98064d4 |
| LVS | no short or open | 282 shorts, following the router's unrepaired shorts (pending) | route2 | d61089b |
| slew | Liberty's and the SDC's limits | 176 pins over 0.32 ns at SS (pending) | route2 | d61089b |
| IR drop, power, gate simulation | drop within the limit; bench on the final netlist | signoff power, ir and gatesim (24 of 24) pass on the routed design | route2 | d61089b |
| DRC deck, rtl, clocks, sdc, mutants and the other checks of the full run | | had not ended when this commit was made | route2 | d61089b |

## Closed and open

Closed: the specification and interface documents, the review table, the protocol and pipeline models, the full
RTL at full size with all 20 macros, the testbench with twelve runs, the constraints of both modes, the flow
through placement on the designed floorplan, the clock structure (register files on their own taps, the AXI
clock gate at the root, scan reordered by clock leaf, repair at SS and FF), global routing without overflow, the
scan shift simulation, the reset X check, the target script, and RTL freeze with the outline's die area.

Closed since: the routed database, GDS and final netlist (`make` rebuilds them), structure and crossings with
their entries, hold at every corner.

Open, listed in `signoff/pending`: the scan chain length, router violations, deck DRC and LVS shorts from the
bounded detailed route, slew after routing, the scan ports' missing buffers, the scan shift simulation on the final netlist (chain 13 forks), and setup at SS (-42.6 ps). Still to
do: detailed routing to convergence (alone: the router peaked at 44.8 GB), a post-route repair stage, and the
sign-off run's remaining checks recorded whole. The cell count lies more than twice above the estimate; the
reasons are in the specification, section Cell count.

## Use

The project needs the installed `signoff` command (the sign-off), OpenROAD with OpenROAD-flow-scripts at
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog 13 and Python 3; `make model` also needs rumur
(Debian package).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | reference-model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check, and `signoff run --early` on the placed database |
| `make` | the flow through the final stage: routed database, GDS and netlist under `build/flow/results/asap7/derrick_mhx/base` |
| `make signoff` | the full `signoff run` on the routed design |
| `make views` | the hand-off views: GDS, LEF, Liberty for SS and FF, netlist, SPEF and SDC |
| `make scan-sim`, `make xcheck`, `make check-targets` | the scan shift simulation on the final netlist, the reset X check, the targets that sign-off does not measure |
| `make model` | both Murphi models and the reference model (outside CI, about eight minutes) |
| `make model-faults` | each model with a deliberate fault, each expected to fail |
| `make bench` | bench and mutants through `signoff` |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final` | flow stages |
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
| `tests/` | the CI script, the scan shift simulation and the reset X check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | the table of runs and a record of each run that decided something |

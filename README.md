# Derrick-MHX

Derrick-MHX is the multi-host exerciser and checker of a CXL memory-pool validation device. It emulates eight
hosts that drive the pooled memory device through the device's two-port CXL controller, and it checks every line
that comes back against a golden image of the writes it issued. It is one flat ASAP7 block at 1.125 GHz with 20
register-file macros (`fakeregfile_128x64`), abutting the controller along its south edge.

![placed design](doc/images/placed.png)

Placed design at `CONFLICT_DEPTH` 16 (run `ci_place`, commit a340a55): port 0 red, port 1 blue, golden image green, hosts
yellow, register block purple, conflict table cyan; macros dark with their pin edge in yellow.

**Status: not signed off.** The design is placed on its floorplan. One stock clock-tree attempt was stopped in hold
repair (`runs/cts_try.rst`); routing, GDS and the full `signoff run` have not been run. The figures below come from
the runs named, on the commits named.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock | 888.9 ps at SS with 5% OCV, 27 ps setup uncertainty | placed func WNS -5.1 ps, TNS -28.6 ps (goal before routing: -44 ps) | ci_place | a340a55 |
| AXI clock | 1,777.8 ps | placed worst setup +109.3 ps | ci_place | a340a55 |
| scan shift | 10 ns | placed worst setup +837.1 ps | ci_place | a340a55 |
| throughput | 500 lines per 1,000 cycles per port each way | 500 (bench FIGURE) | bench workload | 1632ec0 |
| outline | 2:1 at 52% starting utilization | 286.6 x 143.1 um, 2.003:1, 52.1% | ci_place | a340a55 |
| cells | about 50,000 (locked plan 100,000, at most 1.5 times) | 114,877 at depth 16 (119,102 at depth 32 in run synth_depth, 5045e58) | ci_place | a340a55 |
| pins | link channels south in transaction-layer order | 1,360 pins in the committed order | ci_place | a340a55 |
| scan | 32 chains of at most 450 | 32 chains, longest 793 (pending) | ci_place | a340a55 |
| Vt mix | SLVT at most 35% of instances | 7% at placement | trial_place | da2cf56 |
| bench | every run passes | 12 of 12 runs pass | CI function step | 5900f45 |
| coverage | 90% of lines and branches | passed | CI function step | 5900f45 |
| mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 20 of 20 | CI function step | 5900f45 |
| routing, DRC, LVS, IR drop, hold at FF | | not run | | |

## Closed and open

Closed: the specification and interface documents, the review table, the protocol and pipeline models, the full
RTL at full size with all 20 macros, the testbench with twelve runs, the constraints of both modes, and the flow
through placement on the designed floorplan with placed timing within 5% of the period.

Open, listed in `signoff/pending`: the scan chain length. Still to do: the planned clock
tree, routing, GDS, the full sign-off run in both modes, and RTL freeze. The cell count lies more than twice above the
estimate; the reasons are in the specification, section Cell count.

## Use

The project needs the installed `signoff` command (the sign-off), OpenROAD with OpenROAD-flow-scripts at
`$FLOW_HOME`, Yosys with `read_slang`, Verilator and Python 3; `make model` also needs rumur (Debian package).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | reference-model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check, and `signoff run --early` on the placed database |
| `make model` | both Murphi models and the reference model (outside CI, about eight minutes) |
| `make model-faults` | each model with a deliberate fault, each expected to fail |
| `make bench` | bench and mutants through `signoff` |
| `make flow-synth`, `flow-floorplan`, `flow-place` | flow stages; databases under `build/flow/results` |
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
| `flow/` | flow settings and scripts, the pin order and the CI floorplan check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | the table of runs and a record of each run that decided something |

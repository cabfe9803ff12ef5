Fourth routed run: key copies, kept queue flops, delay cells for hold, a tree that tracks across corners
=========================================================================================================

``make flow-final`` at commit adef7a5 (RTL of commit f9b6c69), variant ``base``, NUM_CORES 8, from synthesis, with
the stage stamps of commit 0744f51. Against run ``route3`` this run changes:

- the RTL: each checker and expander mixes with its own copy of the in-use key (``route3``'s worst setup path);
- synthesis: the crossbar's lane queues keep their constant op flops (queue bits 972 -> 1,008), so the RTL
  comparison has a partner for every register and ``[[retimed]]`` is gone;
- the scan stitch: chains of one clock branch differ by at most one register;
- the clock tree (``runs/clock_tracking.rst``): the AXI clock gate hung at the depth that gives ``aclk`` the clk
  registers' levels and cells, register-file taps two levels above their launching registers, clock wires
  estimated on M4;
- hold repair after the tree, at global route and after routing may use the HB delay cells;
- detailed routing reports its markers after every pass;
- the post-route repair swaps threshold-voltage flavours only (``flow/eco.tcl``), so that no router pass follows.

DETAILED_ROUTE_ARGS was given on make's command line with ``-droute_end_iter 4`` (five passes) as well. The
committed configuration routes without a bound; the bound was set because the run had to end, with sign-off, in the
time the session had left, and it is a weakness of this run.

Synthesis, floorplan, placement
-------------------------------

115,220 cells with 21,327.8 µm² of cell and macro area (``synth_stat.txt``), 3 min 32 s. Core 287.1 x 143.4 µm at
52%. The scan swap made 25,163 flops SDFH. Global placement took 7 min 12 s and the whole stage about 11 minutes.

Clock tree
----------

.. code-block:: text

   [INFO FLW-0951] tree as built: 23577 clk registers at 416.2 ps, 1586 aclk registers at 1071.1 ps
   [INFO FLW-0957] clk registers sit 11 levels below the clk port (median)
   [INFO FLW-0953] aclk gate hung on clk_regs at depth 4 (2959 clk registers exchange data with aclk, 11 levels
                   deep; aclk registers 6 levels below the gate's input), 42.7 um away; 16 delay buffers removed
   [INFO FLW-0956] u_golden.g_bank\[0\].u_bank.u_sram.u_macro hung on clknet_3_0_0_clk_regs at depth 8 (on the
                   paths of its 57 launching registers, 11 levels deep), 53.8 um away
   [INFO RSZ-0046] Found 4766 endpoints with hold violations.
       final |       0 |      21 |            0 |    +2.4% | -24.352 | -227.893 | g_port[0].u_arb.ct_line[21]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The tree stage's hold repair added 5,783 ``HB4xp67`` cells (``flow/report_cells.tcl``) where run ``route3``'s
added 17,208 ``BUFx2``. Its log again reports a smaller count (21) than the database holds. Timed at FF alone on
the tree stage's database (clock wires on M4), 16 hold violators remain, all ``g_port[0].u_arb.ct_line`` bits
(worst -24.3 ps): the host's ``request_line`` registers are clocked at 213.6 ps and the arbiter's ``ct_line``
registers at 279.4 ps, two gates apart. Global route's repair met hold (+10.0 ps) with 1,781 more buffers.

Local utilization in 10 µm bins (``flow/report_density.tcl``):

.. code-block:: text

                        3_place.odb              4_cts.odb                route3 4_cts.odb
   region           mean   p90   max  >0.9    mean   p90   max  >0.9    mean   p90   max  >0.9
   south band      0.582 0.714 0.743   0     0.659 0.836 0.940   3     0.688 0.903 0.967  12
   macro channels  0.524 0.618 0.676   0     0.578 0.707 0.810   0     0.585 0.740 0.864   0
   rest (north)    0.453 0.594 0.637   0     0.487 0.665 0.726   0     0.504 0.735 0.831   0

Global route
------------

No overflow. 1,157,713 µm of wire (``route3``: 1,179,499). M2 53.3%, M3 51.0%, M4 32.8% of their adjusted
capacity. The stage took 43 min 32 s, most of it in repair:

.. code-block:: text

   [INFO RSZ-0094] Found 1649 endpoints with setup violations.
       final |       5 |    2420 |      544 |     24 |   343 |    +0.2% |  -25.465 |    -1621.9 |      -92.6 |     27 | g_port\[1\].u_arb.lane_open\[0\]$_SDFF_PP1_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1171 endpoints with hold violations.
       final |       0 |    1781 |            0 |    +0.5% |  10.017 |   0.000 | g_host[7].u_host.request_line[14]$_DFF_P_/D

Setup at global route is worse than ``route3``'s (-13.5 ps on one endpoint there). The register files now clock
ahead of their launching registers, which costs setup at their inputs, and the free and gated clk registers sit
29 ps apart in the tree stage's estimate.

Detailed route
--------------

8 threads, alone on the machine. Pin access took about 6 minutes and found an access point for every pin. The first
pass met as many violations as run ``route3``'s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41220.
   [INFO DRT-0267] cpu time = 03:59:35, elapsed time = 00:31:19, memory = 38347.28 (MB), peak = 39719.55 (MB)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    443      0    328      0     32      0     14      0
   EOL                  0   1693      0    314      0    187      0     24      0      8      0      2
   Metal Spacing       54    869      0   1991      0    669      0    251      0     43      0      2
   Recheck             51   9210      0   5716      0   1298      0    211      0     41      0      4
   Short                0   2801    117    739     35    563     56    225     12    110      8      1
   eolKeepOut           0  10965      0   1083      0    906      0    108      0     30      0      6

So the clock stage's buffers were not what drove the first pass: with a third of ``route3``'s hold-buffer area and
the south band's fullest bins at 0.94 rather than 0.97, the count moved from 41,498 to 41,220, with M2 again holding
61% of it (25,538) and end-of-line keep-out and recheck again the largest rules. ``-drc_report_iter_step 1`` wrote
no marker report for the first pass in this version of the router, so the first pass could not be mapped by region;
only the final report is mapped below. The cause of the first pass's count is therefore still open: its spread over
every region at route3's final pass and its weak rise with utilization point at the pin access of ASAP7's cells on
M2 in general rather than at one crowded area.

The router wrote a marker report after passes 1 to 4 (``5_route_drc.rpt-N.rpt``) but none after the first pass.
Each pass, at 8 threads:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
     - peak memory (MB)
     - ``route3``
   * - first
     - 41,220
     - 31.3
     - 39,720
     - 41,498
   * - 1st optimization
     - 4,828
     - 46.7
     - 44,064
     - 5,030
   * - 2nd
     - 3,141
     - 32.7
     - 44,064
     - 3,381
   * - 3rd
     - 100
     - 14.9
     - 44,064
     - not run
   * - 4th
     - 10
     - 0.5
     - 44,064
     - not run

The stage took 2 h 13 min with pin access, and peaked at 44.1 GB of the machine's 47, so 8 threads leave about 3 GB.
The 3rd pass, which ``route3`` never ran, took the count from 3,141 to 100, so a bound of two more passes would
probably have reached none; the command-line bound stopped the router at 10.

Markers after the 1st optimization pass (``flow/report_markers.tcl`` on ``5_route_drc.rpt-1.rpt``) lie in every
region at about the same density: 13.0 per 100 µm² in the south band, 12.9 in the macro channels, 15.3 in the host
and register area, 1.6 at the macro pin edges. M2 holds 54% of them and end-of-line keep-out is the largest rule.
All 10 markers left after the 4th pass involve a supply net (7 metal spacing, 2 end-of-line, 1 end-of-line
keep-out), 4 in the south band, 1 in a channel and 5 in the host area.

Post-route repair
-----------------

.. code-block:: text

   ECO before: setup -25.4 ps, hold -31.2 ps, slew violations 4, capacitance violations 0
   [INFO RSZ-0051] Resized 36 instances: 0 up, 0 up match, 0 down, 36 VT
   ECO after setup swaps: setup -3.4 ps, hold -31.2 ps, slew violations 4, capacitance violations 0
   ECO after slew swaps: setup -3.4 ps, hold -31.2 ps, slew violations 2, capacitance violations 0
   ECO after hold swaps: setup -3.4 ps, hold -31.2 ps, slew violations 2, capacitance violations 0
   [INFO FLW-0971] ECO: 3 threshold-voltage swaps, no cell added or moved, no wire changed

The swaps need no router pass. The count in FLW-0971 leaves out the resizer's own 36 swaps, a fault of the script's
message. Setup came within 3.4 ps; the hold miss (-31.2 ps) found no cell on its paths that a slower flavour would
help, since the cells there are already R.

Final stage: 917,542 µm of wire, 288 mW (the flow's report), fill and GDS in about 5 minutes.

Sign-off
--------

``signoff run signoff/derrick_mhx.toml -j 10 --record`` on the final database, both modes. Its build folder was lost
with the machine before its report was copied, so only these results, read from its log during the session, stand:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, setup
     - passes at SS in both modes
   * - slack, hold
     - fails: -16.3 ps at FF on 9 endpoints, worst ``scan_in[0]`` to ``g_port[0].u_link.m2s_hdr_valid`` (SI);
       -8.6 ps at SS
   * - electrical, slew
     - fails: 2 pins at 0.3238 ns at SS
   * - lvs
     - fails: 122 open nets and 23 wires missing from the GDS, no short
   * - parasitics
     - fails on the same 122 nets
   * - lock, size, placement, structure, bench, grid, design, crossings, coverage, equiv, corners
     - pass

The results of the other checks (rtl, sdc, drc, routing and the rest) were not read. The 122 open nets are the
nets of the 38 cells that the repair stage swapped: ``swapMaster`` in a loaded design removed their wires, so the
repair stage now writes the swaps and ``flow/eco_apply.tcl`` applies them to the router's DEF. The hold miss sits on
a path that global route had repaired to +10.0 ps, so global route's hold margin is now 30 ps.

The project's own scripts on the final database: ``make check-pin-order`` passes; ``make check-targets`` passes
10 of 10 (worst link port skew 28.0 ps of 30, chains of 785 to 786 registers in the clk branch and 793 in the aclk
branch) once the chain tracer passed through the HB delay cells, where it had stopped before; ``make xcheck``
passes 13 of 13; ``make scan-sim`` passes on 32 chains of 785 to 793 registers.

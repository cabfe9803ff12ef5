Release run release1
====================

``make signoff`` on a clean clone of the repository with an empty build folder (a link to an empty cache folder),
NUM_CORES 8, started at 05:21 UTC. It was stopped once, in global route, and resumed as described below.

First start and the stop
------------------------

The first start (commit 627ea63, then 334fbf9, whose changes touch only the repair stage and the records) gave
global route's repair a hold margin of 30 ps on every endpoint:

.. code-block:: text

   [INFO RSZ-0046] Found 27276 endpoints with hold violations.
        1140 |       0 |     499 |            0 |    +0.8% |  -28.956 | -383.909 | g_port[0].u_checker.fail[25]$_DFF_P_/D

After 10 minutes and 1,140 repair moves, 27,276 endpoints were left under the margin, against 1,171 at 10 ps in run
``route4``: the tree stage repairs every path to 10 ps, so a wider margin at global route reopens most of them.
The run was stopped. Commit 482e2b5 keeps 10 ps everywhere and gives only the first register of each scan chain
20 ps more, as hold uncertainty on its clock pin (``flow/global_route_pre.tcl``), since run ``route4``'s worst
routed hold miss ran from ``scan_in[0]`` to its first register. At the tree stage's database, with placement
parasitics at FF, that path reads -14.2 ps and ``scan_in[5]``'s +35.3 ps; with the extra uncertainty, -34.2 and
+15.3 ps.

The same commit hashes ``flow/config.mk`` without its comments in the stage stamps. Stamps were then adopted for
synthesis to the clock tree (``make flow-stamp-adopt``): those stages' inputs and settings are the same at both
commits, since the settings file differs only in a comment. ``make signoff`` was started again at 482e2b5 and kept
them (``stamp synth: unchanged, results kept`` to ``stamp cts``), so from global route on the run is commit
482e2b5's.

A side effect found while checking the change: in OpenSTA a pin's hold uncertainty also replaces the clock's setup
uncertainty at that pin, so the flow sees setup at those 32 registers 27 ps optimistic (one of them,
``g_port[0].u_tracker.epoch[143]``, +156.1 ps with the clock's uncertainty and +183.1 ps with the pin's). Sign-off
reads the constraints alone.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - peak memory (GB)
     - result
   * - synthesis
     - 3.9
     - 0.7
     - 115,220 cells
   * - floorplan
     - 1.2
     - 1.0
     -
   * - placement
     - 9.2
     - 1.9
     -
   * - clock tree
     - 7.9
     - 2.9
     - as run ``route4``: 23,577 clk registers at 416.2 ps, 1,586 aclk registers at 1,071.1 ps, 11 levels
   * - global route
     - 49.4
     - 4.2
     - no overflow, 1,152,596 µm; setup -25.5 ps on 27 endpoints; hold +10.0 ps with 1,835 buffers
   * - detailed route
     - 116.3
     - 43.5
     - 41,630 / 4,859 / 3,075 / 132 / 0 violations after the first pass and four optimization passes
       (30.2, 38.3, 25.3, 13.4 and 2.0 minutes), unbounded, converged at zero
   * - post-route swaps
     - a few
     - 
     - setup -23.1 -> -6.5 ps, slew pins 5 -> 3, hold -3.7 ps unchanged (the repair's own estimate); 34 swaps
       applied on the router's database (FLW-0973)
   * - final
     - 5.9
     - 4.4
     - fill, report and GDS

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL derrick_mhx (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, record;
   not applicable: frozen, antenna, rebuilt, levels, faults
   fail setup/func/SS | -0.006529 ns, request_write to g_port[1].u_arb.lane_open[0]; 1 of 53102 endpoints
   fail hold/func/FF  | -0.000854 ns, g_port[0].u_checker.report[83] to fail[83]; 2 of 53100 endpoints
   fail port_skew/func/SS/clk | 0.062018 ns (at most 0.044444), u_golden.u_xbar.queue_bank[28]; 3 of 1411
   fail slew/func/SS | 3 pins over; worst _131289_/B1 0.332 ns (at most 0.32)
   fail registers | 32 of 26987 registers' next states differ from the RTL (banks' read_op)
   fail wire_length_um | 9.1779e+05, recorded as 9.3763e+05

Routing, drc and lvs pass for the first time: the router converged at zero violations, the deck finds no marker,
and LVS finds no short or open. The post-route swaps kept every wire. The scan-input hold miss of run ``route4``
is gone. Sign-off ran with an empty pending list, so every miss reads as a failure; the misses are now listed in
``signoff/pending``. The whole run was not repeated with that list.

The project's own scripts in the same ``make signoff``: pin order passes (1,360 link and 181 north pins),
``check-targets`` passes every target (link port register skew 26.6 ps over 1,344 registers, AXI 2.6 ps, chains
785 to 786 on clk and 793 on aclk, SLVT 7.8%), ``scan-sim`` passes (32 chains, 25,163 registers) and ``xcheck``
passes (13 outputs). ``make golden-loop`` and ``make views`` were not run on this database in the session.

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

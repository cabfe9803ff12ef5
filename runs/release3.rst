Release run release3
====================

A clean clone of commit 6125523 (the crossbar change of run ``lane_map``) with an empty build folder (a link to an
empty cache folder), NUM_CORES 8: ``make signoff SIGNOFF_FLAGS=--record``, started at 18:10 UTC, alone on the
machine apart from short bench and RTL-comparison runs during synthesis and placement. While it ran, the clone was
moved to commit 5c68252 (the pending list emptied) and to a354d68 (the post-route repair's clock-gate move below);
neither touches a stage before the repair, and the repair stage first ran at 21:41, after both. The sign-off and
the own scripts therefore ran at a354d68, on the flow of 6125523 with the repair script of a354d68.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - peak memory (GB)
     - result
   * - synthesis
     - 3.7
     - 0.7
     - 114,193 cells, 21,211.4 µm² (115,200 in run ``release2``: the queues no longer hold the lane's operation)
   * - floorplan
     - 1.1
     - 1.0
     -
   * - placement
     - 9.3
     - 1.9
     -
   * - clock tree
     - 9.7
     - 2.9
     - setup repair ended at -39.0 ps on 2 endpoints (``_195525_/ENA``); hold repair 2,308 buffers, to +10.0 ps
   * - global route
     - 42.3
     - 4.2
     - no overflow, 1,144,137 µm; setup repair ended at -36.4 ps on 11 endpoints (``_195525_/ENA``); hold
       repair 1,169 buffers
   * - detailed route
     - 145.2
     - 45.1
     - 39,688 / 4,841 / 3,157 / 87 / 5 / 5 / 0 violations after the first pass and six optimization passes,
       1,362,875 vias
   * - post-route swaps
     - 4.1
     -
     - setup -43.0 -> +0.7 ps, hold -5.4 -> +2.1 ps, slew pins 124 -> 121 (the repair's own estimate); 187 swaps
   * - final
     - 6.2
     - 4.4
     - fill, report and GDS

Detailed routing took 145 minutes against run ``release2``'s 113, and its peak of 45.1 GB (the router's own
figure 44.0 GB) left about 2 GB of the machine's 47; nothing else ran beside it.

The clock-tree stage differs from run ``release2``'s in one respect: there its hold repair gave up after 21
buffers (RSZ-0064) and global route's repair placed 1,835; here the tree stage placed 2,308 and global route 1,169.

The gate of host 0's request registers
--------------------------------------

The setup miss that the tree and global-route repairs left is the enable of the clock gate ``_195525_``, which
gates the 69 request registers of host 0. At the tree stage, in an OpenSTA session on ``4_cts.odb`` with
estimated wires: the enable comes from ``g_port[0].u_arb.p2_shared_write``, clocked at 502.5 ps at SS, through 17
cells to the gate, whose clock pin hangs on the ``clk`` tree's leaf 21 at 258.8 ps. The gate's enable therefore
has 243 ps less than a cycle, and its setup time is 65 ps (``ICGx1``, R flavour). The data cells were already
SL. Commit a354d68 lets the post-route clock-side round try the gate itself in a faster flavour before the
launch and capture clock buffers, and lets the rounds run until one changes nothing (at most 12, before 4). In
this run it swapped ``_195525_`` from R to L, and the round ended at +0.7 ps.

Sign-off
--------

SIGNOFF_BLOCK

Hand-off scripts
----------------

``make golden-loop`` (GOLDEN_RUN=release3) and ``make views`` ran in the same clone on the final database while
sign-off ran. The lookup loop's least setup slack is +12.4 ps at SS (port 1 completion to bank 3) and its least
hold slack +4.9 ps at FF (bank 5 to port 0's issue return register); the tables and the macro picture are in the
specification. ``make views`` passed its own checks.

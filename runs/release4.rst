Release run release4
====================

A clean clone of commit 01109a0 (the fanout limit and the scan-input hold margin) with an empty build folder (a
link to an empty cache folder), NUM_CORES 8: ``make signoff SIGNOFF_FLAGS=--record``, started at 23:34 UTC. A CI
run shared the machine from synthesis to placement, and a scratch session of the post-route repair (below) the
start of global route; detailed routing ran alone. While it ran, the clone was moved to commit 533da65 and then
58b4139 (the post-route repair's reading of the constraints and its port-register mean) and 922ffab (the
specification); none of them touches a stage before the repair, and the repair stage first ran at 02:37, after all
of them. The flow therefore ran to detailed routing at 01109a0, and the repair, the final stage, sign-off and the
own scripts at 58b4139.

That sign-off found nothing failing under the three rows of ``signoff/pending`` and failed each of their checks
for that reason alone ("nothing fails under the pending row ...: remove the row"). The rows were removed (commit
a6eb9a6), the clone moved to it, and ``make signoff SIGNOFF_FLAGS=--record`` ran again in the same folder: the
stage stamps kept every stage from synthesis to the final stage ("unchanged, results kept"), and sign-off and the
own scripts ran again on the same database.

What changed against run release3
---------------------------------

The three misses of run ``release3``, each at its cause (``runs/release3.rst``):

* slew: ``set_max_fanout 32`` in both modes' constraints. Placement's repair then found 502 fanout violations
  (``3_3_place_gp.log``: RSZ-0035) and split them; the tree's leaf nets carry at most 28 sinks (read from
  ``4_cts.odb``), so the limit binds no clock net.
* hold at the scan inputs: global route's hold margin at the first register of each scan chain is 70 ps instead of
  30 (``GRT_HOLD_SLACK_MARGIN``; FLW-0962 "hold uncertainty 68 ps at the first register of 32 scan chains").
* the post-route repair (``flow/eco.tcl``) no longer loads global route's saved constraints. It reads the
  committed constraints once the routed parasitics are in (and the parasitics again after them), so that the
  port budgets count from the routed tree's reference registers, and its port-register round takes the mean that
  the budgets count from: all of a clock's registers, each midway between early and late, at each loaded corner.
  In run ``release3`` it took the late arrival and the port registers' own mean (447.1 ps at SS against sign-off's
  398.0 ps), which is why it did not list the register that sign-off found 49.5 ps late.

A scratch session of the new repair script on this run's ``4_cts.odb`` (placement parasitics, setup rounds and
everything after the port round left out; not committed) checked its loading and its port round before the routed
database existed: it found 354 of 1,412 ``clk`` port registers more than 34.4 ps after the mean and brought all
of them within it, with setup and hold unchanged.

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
     - 0.8
     - 114,193 cells, 21,211.4 µm² (as run ``release3``: the same RTL)
   * - floorplan
     - 1.4
     - 1.0
     -
   * - placement
     - 11.4
     - 1.9
     - timing-driven repair: 1,213 slew, 502 fanout and 43 capacitance violations, 5,181 buffers
   * - clock tree
     - 9.8
     - 3.0
     - setup repair ended at -7.8 ps on 4 endpoints (``_195525_/ENA``); hold repair gave up after 81 buffers
       (RSZ-0064) at -59.4 ps
   * - global route
     - 28.0
     - 4.2
     - no overflow, 1,145,756 µm; setup repair ended at -7.4 ps on 11 endpoints; hold repair 958 buffers
   * - detailed route
     - 128.3
     - 45.1
     - violations 38,861 / 4,605 / 2,952 / 61 / 6 / 6 / 0
   * - post-route swaps
     - 5.2
     -
     - setup -19.4 -> +10.1 ps, hold -1.3 -> +3.9 ps, slew 0 -> 0 pins (the repair's own estimate); 190 port
       registers brought within 34.4 ps of the mean; 120 swaps
   * - final
     - 6.1
     - 4.4
     - fill, report and GDS

Detailed routing took 128 minutes (run ``release3``: 145) and its peak of 45.1 GB (the router's own figure
44.0 GB) left about 2 GB of the machine's 47. A 16 GB swap file had been added beforehand as a guard against
running out of memory; ``swapon --show`` read 0 B used during detailed routing (01:40 UTC) and after the run.

Sign-off
--------

The first sign-off ran from 02:49 to 03:19 UTC (30 minutes). Every check passed apart from the three rows of the
pending list, which it reported as holding nothing:

.. code-block:: text

   SIGNOFF FAIL derrick_mhx (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   FAIL  electrical   19 of 20 items passed, 432 s
           fail pending/*: nothing fails under the pending row derrick_mhx:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 436 s
           fail pending/*: nothing fails under the pending row derrick_mhx:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 1604 s
           fail pending/*: nothing fails under the pending row derrick_mhx:clocks: remove the row

The second sign-off, on commit a6eb9a6 with the pending list empty, ran from 03:23 to 03:51 UTC (28 minutes) on
the same database, and the own scripts followed in the same ``make``, which ended at 03:57 with exit status 0:

.. code-block:: text

   SIGNOFF PASS derrick_mhx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, 447 s
   PASS  slack        36 of 36 items passed, 451 s
   PASS  routing      5 of 5 items passed, 1311 s
   PASS  rtl          6 of 6 items passed, 1529 s
   PASS  drc          3 of 3 items passed, 1604 s
   PASS  clocks       16 of 16 items passed, 1656 s
   PASS  lvs          7 of 7 items passed, 420 s

The run wrote its 15 figures to ``runs/signoff.csv`` (``--record``). ``signoff run signoff/derrick_mhx.toml
--release -j 8 --out build/signoff_release`` then ran on the same database at commit 09269f5 (which holds those
figures), from 04:02 to 04:28 UTC, and ended ``SIGNOFF PASS derrick_mhx: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, the record check comparing the figures with the committed ones. Both sign-offs read the same database, and every figure in
their reports is the same but the RTL simulation's run time.

Figures of that database (sign-off, ``report.json``):

* setup: +10.1 ps at SS in ``func`` (``u_golden.u_xbar.head_request[18]`` to ``head_request[61]``), +175.2 ps at
  TT, +257.2 ps at FF; +642.6 ps at SS in ``shift``.
* hold: +3.9 ps at FF (``g_host[0].u_host.request_line[9]`` to ``g_port[0].u_arb.ct_line[9]``), +13.7 ps at TT,
  +18.7 ps at SS. The path from ``scan_in[0]`` that missed in run ``release3`` is no longer the worst.
* slew: worst 0.3031 ns at SS, 0.2646 ns at FF (limit 0.32 ns); capacitance worst 17.8 fF (limit 23.0 fF);
  fanout worst 32 (``place19798``, limit 32).
* port register skew: ``clk`` 34.3 ps at SS, 32.6 ps at TT, 33.5 ps at FF (limit 44.4 ps), 0 of 1,411 over;
  ``aclk`` 23.7 ps (limit 88.9 ps). Mean arrivals of ``clk`` 386.4 / 297.9 / 248.4 ps and of ``aclk`` 392.7 /
  296.5 / 243.5 ps at SS / TT / FF. Clock slew at TT 52.3 ps (limit 60).
* RTL comparison, routing (0 violations, 910,340 µm of wire), DRC (0 judged markers; 45,077 in the rules that
  stock blocks break), LVS, power 208.5 mW at TT (147.9 mW in the register files), IR drop 1.56% on VDD and
  1.67% on VSS, outline 290.391 x 147.196 µm (42,744 µm², inside the goal's 1% of 42,870 µm²), gatesim, bench,
  coverage, mutants, equiv, crossings, sdc, constrained, exceptions and goals pass.

The own scripts, in both ``make signoff`` runs with the same results: pin order passes (1,360 link pins on M5 at 0.192 µm, port 1 moved
by 145.200 µm, 181 north pins); ``check-targets`` passes 10 of 10 (utilization 52.1%, aspect 2.005:1, SLVT 7.3%,
chains 781 to 782 on ``clk`` and 793 on ``aclk``, link port register skew 21.0 ps over 1,344 registers at a mean
of 438.7 ps, AXI 4.3 ps); ``scan-sim`` passes (32 chains, 25,019 flops, 781 to 793, 857 cycles shifted);
``xcheck`` passes (13 control outputs known from 8 cycles after reset).

``check-targets`` measures its own target (the link port registers within 30 ps of their own mean) on late
arrivals, which is why its mean (438.7 ps) lies about 52 ps after sign-off's (386.4 ps, all registers, midway
between early and late). It is the specification's target, not sign-off's check, and was left as it is.

The layout picture of the final stage is ``runs/release4_routed.png`` (the flow's ``final_routing`` picture scaled
to 1,200 pixels).

Hand-off scripts
----------------

``make golden-loop GOLDEN_RUN=release4`` and ``make views`` ran in the same clone on the final database while the
first sign-off ran. The lookup loop's least setup slack is +20.4 ps at SS (port 1 completion to bank 0, its
farthest bank) and its least hold slack +9.1 ps at FF (port 1 completion to bank 12); the tables and the macro
picture are in the specification. ``make views`` passed its own checks (abstract read back, stand-alone
constraints equal to the committed ones, SS parasitics equal to the final stage's); at FF the stand-alone
constraints' reference registers lie 3.7 ps (``clk``) and 1.3 ps (``aclk``) ahead of the mean arrival.

Weaknesses left
---------------

* Setup holds +10.1 ps and hold +3.9 ps at FF; both rest on the register files' typical-only view where paths
  touch them.
* The clock tree's hold repair gave up after 81 buffers, and global route's repair placed 958; the tree stage's
  outcome varies from run to run (21, 2,308 and 81 buffers in runs ``release2``, ``release3`` and this one).
* Detailed routing needs 45.1 GB of the machine's 47.
* The worst fanout equals the limit (32), since repair works to it exactly.

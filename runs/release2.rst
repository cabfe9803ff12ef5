Release run release2
====================

A clean clone of commit 0033fdb with an empty build folder (a link to an empty cache folder), NUM_CORES 8.
``make flow-route`` ran at 11:38 UTC, from synthesis to detailed routing. The clone was then moved to the commits
that change the post-route repair and the sign-off files only, and ``make signoff SIGNOFF_FLAGS=--record`` was run
in the same folder: twice, at 3bc0baa and at 5955e1b. Each time the stamps kept synthesis to detailed routing
(``stamp route: unchanged, results kept``) and the repair, final stage and sign-off ran again, as the stage stamps
are meant to do when only a later stage's script changes.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - peak memory (GB)
     - result
   * - synthesis
     - 2.7
     - 0.7
     - 115,200 cells
   * - floorplan
     - 1.1
     - 1.0
     -
   * - placement
     - 7.2
     - 1.9
     -
   * - clock tree
     - 6.1
     - 2.8
     -
   * - global route
     - 33.0
     - 4.1
     - no overflow, 1,157,068 µm; hold repair 1,835 buffers
   * - detailed route
     - 113.0
     - 43.0
     - 41,630 / 4,859 / 3,075 / 132 / 0 violations after the first pass and four optimization passes, the same
       counts and wire length (917,790 µm) as run ``release1``: the router repeats at a fixed thread count
   * - post-route swaps
     - 3.3
     - 
     - setup -23.1 -> +0.7 ps, hold -0.9 -> +3.3 ps, slew pins 5 -> 0 (the repair's own estimate)
   * - final
     - 6.0
     - 4.3
     - fill, report and GDS

Global route's database differs from run ``release1``'s in its bytes but not in its routing guides, which are
identical; the synthesis to clock tree databases are identical.

First sign-off, at 3bc0baa
--------------------------

.. code-block:: text

   SIGNOFF FAIL derrick_mhx (not signed off): 26 passed; failed: clocks; open: rtl; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   FAIL  clocks       15 of 16 items passed, 1585 s
         fail port_skew/func/SS/clk: 0.044449 ns (at most 0.044444), g_port[1].u_checker.context_store[4][15]$_DFF_P_/CLK
         at 0.3358, mean 0.3802; 1 of 1411 port registers over
   OPEN  rtl          5 of 6 items passed, 1785 s

Setup at SS passed at +0.687 ps and hold at FF at +1.525 ps; slew, routing, drc and lvs passed. The one failure was
the first register of scan chain 29, 0.005 ps earlier than the limit allows. The post-route round then only moved
late port registers; it now slows the clock cells above an early one too (commit a0f1779), and counts flip-flops
alone (5955e1b), after a first try also slowed the ``aclk`` branch's root buffers for clock gates whose enable
comes from a port. On run ``release1``'s database the round then gave 60 swaps and moved that register from about
-46 to -23.8 ps of its clock's mean, in the flow's derated terms. The pin-order check and ``check-targets`` passed on
this database; the run was stopped before ``scan-sim`` and ``xcheck``.

Second sign-off, at 5955e1b
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` at 5955e1b, 15:38 to 16:28 UTC: repair 3.3 minutes (60 swaps, the same
figures as on run ``release1``'s database), final stage 10 minutes, sign-off 31 minutes, own scripts 6 minutes.

.. code-block:: text

   SIGNOFF OPEN derrick_mhx (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   PASS  slack        36 of 36 items passed, 528 s
   PASS  clocks       16 of 16 items passed, 1659 s
   PASS  electrical   13 of 13 items passed, 520 s
   OPEN  rtl          5 of 6 items passed, 1850 s
         fail registers: 32 of 26987 registers' next states differ from the RTL: u_golden.g_bank[0].u_bank.read_op[0], ...

* setup: +0.687 ps at SS in ``func`` (``g_port[1].u_arb.lane_open[0]``), +174.5 ps at TT, +254.0 ps at FF;
* hold: +1.5 ps at FF, +12.4 ps at TT, +20.5 ps at SS;
* port register skew: 37.9 ps at SS (``u_golden.u_xbar.queue[50]``, limit 44.4 ps), 35.0 ps at TT, 0 of 1,411
  registers over;
* slew: no pin over at any corner, worst 0.3167 ns at SS against 0.32 ns;
* routing, drc (0 markers judged; 45,416 in the 16 rules that stock blocks break), lvs, parasitics, power
  (209.2 mW at TT), ir (1.64% on VDD, 1.51% on VSS), gatesim, bench, coverage, mutants, equiv and goals pass;
* record: the run wrote its 15 figures to ``runs/signoff.csv`` (``--record``), so the check had nothing to compare;
* rtl: open and listed in ``signoff/pending``, as described in ``runs/eco_clock.rst``.

The project's own scripts in the same ``make signoff`` pass: pin order (1,360 link and 181 north pins),
``check-targets`` (10 of 10: link port register skew 26.6 ps over 1,344 registers, AXI 2.6 ps, chains 785 to 786 on
``clk`` and 793 on ``aclk``, SLVT 7.8%, utilization 52.1%, aspect 2.003:1), ``scan-sim`` (32 chains, 25,163 flops,
857 cycles shifted) and ``xcheck`` (13 control outputs known from 8 cycles after reset). ``make signoff`` exited 0.

The margins left are small: setup +0.7 ps at SS and hold +1.5 ps at FF.

Hand-off scripts on the first database
--------------------------------------

``make golden-loop`` and ``make views`` ran on the first sign-off's database (repair of 3bc0baa), from the main
checkout with ``GOLDEN_DB`` and ``VIEWS_RESULTS`` naming it: the lookup-loop tables and macro picture in the
specification, and the views and Liberty comparison in the integration notes, are from it. Its least lookup-loop
slack is +10.9 ps of setup at SS and +5.2 ps of hold at FF. ``make views`` passed its own checks (LEF read back,
stand-alone constraints, SPEF) in about 7 minutes. The second repair changes clock cells only on two gated
branches, so those figures may differ by a few picoseconds on the released database; they were not run again.

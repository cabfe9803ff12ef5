Release run release3
====================

A clean clone of commit 6125523 (the crossbar change of run ``lane_map``) with an empty build folder (a link to an
empty cache folder), NUM_CORES 8: ``make signoff SIGNOFF_FLAGS=--record``, started at 18:10 UTC, alone on the
machine during global and detailed routing; bench and RTL-comparison runs shared it from synthesis to the clock
tree, and ``make golden-loop``, ``make views`` and a CI run during sign-off. While it ran, the clone was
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

``make signoff SIGNOFF_FLAGS=--record``'s sign-off ran from 21:52 to 22:27 UTC (35 minutes); the own scripts
followed in the same ``make``.

.. code-block:: text

   SIGNOFF FAIL derrick_mhx (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   FAIL  electrical   7 of 13 items passed, 493 s
         fail slew/func/FF: 121 pins over; worst clone32128/A 0.5025 ns (at most 0.32), clone32131/A 0.5021 ns (at most 0.32)
         fail slew/func/SS: 97 pins over; worst clone32128/A 0.4481 ns (at most 0.32), clone32131/A 0.4477 ns (at most 0.32)
   FAIL  slack        30 of 36 items passed, 499 s
         fail hold/func/FF: -0.008385 ns (at least 0), scan_in[0] to g_port[0].u_link.m2s_hdr_valid$_SDFF_PP0_/SI; 2 of 52848 endpoints miss
         fail hold/func/SS: -0.002973 ns (at least 0), scan_in[0] to g_port[0].u_link.m2s_hdr_valid$_SDFF_PP0_/SI; 1 of 52848 endpoints miss
   FAIL  clocks       14 of 16 items passed, 2048 s
         fail port_skew/func/SS/clk: 0.049544 ns (at most 0.044444), g_host[5].u_host.remaining[19]$_SDFFE_PP0P_/CLK at 0.4475, mean 0.398; 4 of 1411 port registers over
   PASS  rtl          6 of 6 items passed, 1775 s
   PASS  routing      5 of 5 items passed, 1659 s
   PASS  drc          3 of 3 items passed, 1777 s
   PASS  lvs          7 of 7 items passed, 428 s

(The shift-mode lines of electrical and slack repeat the func ones; the TT lines lie between SS and FF.)

* RTL comparison: passes, 6 of 6 items (open on runs ``release1`` and ``release2``). The crossbar change closes it.
* setup: +0.723 ps at SS in ``func``, +183.6 ps at TT, +257.2 ps at FF; +642.1 ps at SS in ``shift``.
* hold: fails on one path, scan_in[0] to the first register of chain 0, -8.4 ps at FF and -3.0 ps at SS. The path
  is ``scan_in[0]``, its input buffer ``scan_in_buffer_0`` (BUFx2) and a long wire (77 ps of slew at the pin), with
  no hold buffer. The post-route repair timed the port from the reference register that global route's saved
  constraints name (``u_golden.g_bank[4].u_bank.read_slot[5]``) and saw +2.1 ps; sign-off takes the register
  nearest the mean arrival on the routed tree, ``g_port[0].u_expander.out_data[38]``, clocked at 238.5 ps at FF,
  41 ps before the capturing register.
* slew: fails on 121 pins at FF (97 at SS), the loads of two nets: ``net24705`` (BUFx24 ``place24710``, 124 loads)
  and ``net24660`` (BUFx10 ``place24665``, 102 loads), both made by placement's repair. In an OpenSTA session on
  ``5_2_route.odb`` with the repair's extraction, the driver's own slew is 32 ps while the far loads reach
  0.50 ns at FF. In that extraction ``net24705`` has 27.2 fF of wire and 12.1 kOhm summed over its 379 resistor
  segments, and its wires lie on M1 to M5 (read from the database's wire shapes; their lengths were not measured
  reliably). Global route's repair found 46 slew misses on its estimated wires, mended them with 94 buffers and
  reported none left, so the misses appear only on the routed wires. A
  threshold-voltage swap cannot mend a wire's RC, so the post-route slew round changed 3 of 124 pins. Neither
  Liberty nor the constraints limit fanout (sign-off's note).
* port register skew: 49.5 ps at SS (limit 44.4 ps), 4 of 1,411 registers over, worst
  ``g_host[5].u_host.remaining[19]`` at +49.5 ps from the mean; 45.3 ps at TT. The post-route port-register round
  reported 1,412 registers at a mean of 447.1 ps and swapped clock cells above five others; it did not list this
  one. The project's own figure (``make check-targets``) is 29.2 ps over the 1,344 link registers at a mean of
  447.7 ps, which passes its 30 ps limit. Why the round's set or arrivals differ from sign-off's for this register
  was not traced.
* slew on clocks 37.0 ps worst; power 208.8 mW at TT; IR drop 1.67% on VDD; 0 router violations, 911,560 µm of
  wire; DRC 0 judged markers (44,587 in the 16 rules that stock blocks break); outline 290.391 x 147.196 µm
  (42,744 µm², inside the goal's 1% of 42,870 µm²); gatesim, bench, coverage, mutants (the three known
  survivors), equiv, crossings, sdc, constrained, exceptions and goals pass.
* record: the run wrote its 15 figures to ``runs/signoff.csv`` (``--record``).

The three misses are listed in ``signoff/pending`` with these figures. The own scripts in the same ``make
signoff``: pin order passes (1,360 link pins, port 1 moved by 145.200 µm, 181 north pins); ``check-targets``
passes 10 of 10 (utilization 52.1%, aspect 2.005:1, SLVT 7.4%, chains 781 to 782 on ``clk`` and 793 on ``aclk``,
link port register skew 29.2 ps, AXI 3.3 ps); ``scan-sim`` passes (32 chains, 25,019 flops, 781 to 793, 857 cycles
shifted); ``xcheck`` passes (13 control outputs known from 8 cycles after reset). ``make signoff`` ended at
22:33 UTC with exit status 2, from the sign-off's failure; the make as a whole took 4 h 24 min.

The layout picture of the final stage is ``runs/release3_routed.png`` (the flow's ``final_routing`` picture scaled
to 1,200 pixels).

What follows
------------

* slew: a fanout limit in the constraints (``set_max_fanout``), so that placement's repair splits such nets; this
  changes the constraints, which every stage reads, so it needs a full new layout.
* hold at ``scan_in[0]``: the post-route repair should read the committed constraints on the routed tree, so that
  its reference registers are those that sign-off picks, and time each corner with its own reference.
* port register skew: compare the repair's port-register set and arrivals with sign-off's for
  ``g_host[5].u_host.remaining[19]`` before the next repair.

Hand-off scripts
----------------

``make golden-loop`` (GOLDEN_RUN=release3) and ``make views`` ran in the same clone on the final database while
sign-off ran. The lookup loop's least setup slack is +12.4 ps at SS (port 1 completion to bank 3) and its least
hold slack +4.9 ps at FF (bank 5 to port 0's issue return register); the tables and the macro picture are in the
specification. ``make views`` passed its own checks.

Third routed run: checker compare, scan port buffers, scan tail fix, layer capacity
==================================================================================

``make flow-final`` from an empty build folder at commit d4ac1e8, variant ``base``, NUM_CORES 8, on a new machine
(the build folder of run ``route2`` was gone). Against run ``route2`` this run changes:

- the RTL: beat 1 of the checker compares against a copy of beat 0's word 0 (the worst setup path of ``route2``);
- the scan stitch: a buffer at every scan port (``route2``'s electrical check found 16 bare scan ports);
- the clock-tree scan reorder: each chain's end is found from its scan output port back to the register, and the
  port buffer's input moves to the new last register (``route2``'s chain 13 forked);
- repair margins: 15% of slew, 10 ps of setup;
- global-route capacity: 0.5 on M2, 0.4 on M3, 0.2 on M4 to M7 in place of the platform's 0.25 everywhere.

Detailed routing is still bounded (``DETAILED_ROUTE_END_ITERATION = 2``: the first pass and two optimization
iterations).

Synthesis, floorplan, placement
-------------------------------

114,685 cells with 21,275.7 µm² of cell and macro area (``synth_stat.txt``), 3 min 07 s. Core 286.740 x 143.100
µm, die 290.822 x 147.411 µm. The scan swap made 25,063 flops SDFH; the stitch put them on 32 chains (2 on aclk).
A netlist written from ``3_place.odb`` passes ``make scan-sim`` (32 chains, lengths 770 to 793).

Clock tree
----------

.. code-block:: text

   [INFO FLW-0951] tree as built: 23477 clk registers at 452.1 ps, 1586 aclk registers at 1105.6 ps
   [INFO FLW-0953] aclk gate moved to net clknet_0_clk (target 104.6 ps), 17 delay buffers removed
   [INFO FLW-0955] clk registers: 23477 pins, 410.2 to 498.7 ps, mean 455.0
   [INFO FLW-0955] aclk registers: 1586 pins, 427.2 to 472.1 ps, mean 448.3
   [INFO FLW-0955] register files: 40 pins, 304.5 to 480.5 ps, mean 407.6
   [INFO FLW-0960] scan: 32 chains reordered over 3785 clock leaves, 16335 SI pins moved, 55 buffers removed
       final |       4 |     504 |       91 |      1 |    38 |    +0.0% |    0.078 |    -1620.8 |        0.0 |      0 | g_port\[0\].u_checker.b_accept_ok$_DFF_P_/D
   [INFO RSZ-0046] Found 6637 endpoints with hold violations.
       final |       0 |      35 |            0 |    +5.0% | -47.195 | -8585.472 | g_host[4].u_host.request_snp_type[0]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 35 hold buffers.

Setup repair after the tree met every endpoint. Hold repair reports 35 buffers, but the detailed placement after it
counted 136,439 cells against 119,198 before, so it inserted about 17,000; its own count was not understood. The
worst hold left after it, read on ``4_cts.odb`` at FF with placement parasitics in a scratch session, runs from an
``aclk`` configuration register to a ``clk`` host register: the ``aclk`` register's clock arrives at 215.6 ps and
the ``clk`` register's at 341.8 ps. The ``aclk`` branch is balanced with ``clk`` at SS (mean 448.3 against 455.0 ps)
but not at FF, where the gate and its short tree are relatively faster. This is a weakness of the clock structure
and is not fixed in this run; the repair at global route closed these paths.

Global route
------------

No overflow, 1,179,499 µm of wire (route2: 1,202,436 µm), 21 min 30 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              583465        312831           53.62%             0 /  0 /  0
   M3              980720        503177           51.31%             0 /  0 /  0
   M4              999590        332948           33.31%             0 /  0 /  0
   M5             1017199        243381           23.93%             0 /  0 /  0
   M6              792378        204954           25.87%             0 /  0 /  0
   M7              802256         27800            3.47%             0 /  0 /  0

Repair on the global-route parasitics, setup (10 ps margin) then hold:

.. code-block:: text

       final |       3 |     631 |      149 |      2 |    62 |    +0.1% |  -13.464 |    -1593.9 |      -13.5 |      1 | g_port\[1\].u_arb.prefer_read$_SDFFE_PP0P_/D
   [INFO RSZ-0046] Found 620 endpoints with hold violations.
       final |       0 |     669 |            0 |    +0.2% |  -3.992 |  -3.992 | u_regs.g_host[2].g_register[1].u_register.value[4]$_SDFFE_PN0P_/SI
   [INFO RSZ-0032] Inserted 669 hold buffers.

Detailed route
--------------

Three passes, 1 h 39 min 45 s of routing (the stage 6,463 s with pin access), peak 44,484 MB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41498.     (first pass, 30 min 01 s)
   [INFO DRT-0199]   Number of violations = 5030.      (1st optimization iteration, 39 min 26 s)
   [INFO DRT-0199]   Number of violations = 3381.      (2nd optimization iteration, 30 min 15 s)
   Total wire length = 937632 um.

``5_route_drc.rpt`` by type: 1,293 end-of-line keep-out, 751 recheck, 703 metal spacing, 239 end-of-line spacing,
232 shorts, 160 cut spacing, 3 cut shorts. Against run ``route2`` (5,498 after the same bound, 2 h 01 min 43 s) the
layer capacities took a third off the violations and 22 minutes off the router. Fill placed 144,156 filler and
decap cells. The layout picture is ``doc/images/routed.png`` (the flow's ``final_routing`` picture scaled to
1,200 pixels); the router's markers lie over the whole core, most densely along the south band.

Own checks on the final netlist
-------------------------------

.. code-block:: text

   scan-sim PASS: 32 chains, 25063 flops, lengths 770 to 793, 857 cycles shifted

Chain 13 no longer forks; the ``route2`` miss is closed.

``make check-targets`` on the final database (the final SPEF, SS): every target passes, among them link port
register skew 9.4 ps over 1,344 registers, AXI port register skew 4.2 ps over 98, SLVT 6.0% of logic cells, no
signal net above M7, and ``aclk_en`` timed at 444 ps from the ``clk`` pin with 237.1 ps of setup slack.

Sign-off
--------

``signoff run signoff/derrick_mhx.toml -j 12 --record`` on the final database, with ``make scan-sim`` and ``make check-targets`` beside it, about 30
minutes. Its figures are in ``runs/signoff.csv``. The lines of its output for the checks that did not pass:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 414 s
           fail shorts: 129 shorts: net22423 to p1_s2m_hdr[47], VDD to _002377_ to _002583_ to _004353_, ...
   FAIL  electrical   9 of 14 items passed, 510 s
           fail pending/port_buffers: nothing fails under the pending row derrick_mhx:electrical:port_buffers: remove the row
           fail slew/func/SS: 8 pins over; worst place22215/A 0.3306 ns (at most 0.32), ...
           fail slew/func/FF: 15 pins over; worst g_port[0].u_link.data[78]$_DFF_P_/SE 0.327 ns (at most 0.32), ...
   FAIL  slack        33 of 36 items passed, 517 s
           fail hold/func/FF: -0.007339 ns (at least 0), u_golden.g_bank[8].u_bank.result_entry[3]$_DFF_P_/QN
                to u_golden.g_bank[8].u_bank.u_sram.u_macro/wdata_in[3]; 4 of 52936 endpoints miss, by 0.01659 ns in all
           fail setup/func/SS: -0.004071 ns (at least 0), u_regs.key[50]$_DFF_P_/QN to
                g_port[0].u_checker.check_ok$_DFF_P_/D; 3 of 52938 endpoints miss, by 0.007011 ns in all
   OPEN  drc          3 of 9 items passed, 959 s
           (73 markers in M4.AUX.3, M4.S.1, M4.S.2, V3.S.1, V3.S.2, V4.S.1-2-3; the deck ran on 90 of 450 windows)
   ERROR rtl          0 of 1 items passed, 1562 s
           error run: nothing behind [[retimed]] changed in the random cycles (u_golden.g_bank[0].u_bank.read_op[0], ...)
   FAIL  sdc          18 of 20 items passed, 1624 s
           fail input_delay/func: aclk_en: [-0.3724, 0.0716] ns against the mean clock arrival at SS (min at most 0, max at least 0.444)
   OPEN  routing      3 of 27 items passed, 1680 s
           (2,543 router violations in 22 rules, 218 shorts)
   SIGNOFF FAIL derrick_mhx (not signed off): 21 passed; failed: rtl, slack, electrical, sdc; open: routing, drc, lvs;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, placement, structure, bench, grid, design, crossings, equiv, coverage, macros, parasitics,
corners, power (208.4 mW), gatesim (24 of 24), mutants, ir, exceptions, constrained, clocks, goals.

Against run ``route2``: setup from -42.6 ps on 110 endpoints to -4.1 ps on 3, slew misses at SS from 176 pins to
8, LVS shorts from 282 to 129, port buffers and the scan fork closed. Hold, which passed in ``route2``, now misses
by 7.3 ps at FF on four register-file inputs of bank 8 (its clock tap was hung 55.5 ps from its aim in the tree
step). The rtl and sdc results were not read in ``route2``.

Diagnosis, and what was done after the run
------------------------------------------

- rtl: the crossbar queue is listed under ``[[retimed]]`` because synthesis recodes 36 of its op bits; what they
  feed must then move in signoff's random cycles, but random inputs never configure and start a run, so the
  banks' ``read_op`` registers never move. The fix is in synthesis (keep the queue's encoding so that the proof
  covers it); it needs a new synthesis and a full flow, so it is listed in ``signoff/pending`` for now.
- sdc: the specification counts ``aclk_en``'s budget from the ``clk`` pin. signoff can count from the pin only
  with ``against = "pin"``, and its lock check refused that key in the project's configuration (tried with ``signoff
  run --only lock``; the key was taken out again). Listed with a ``tool:`` reason; ``make check-targets`` now times
  ``aclk_en`` at 444 ps from the pin in its stead, and fails with ``ACLK_EN_BUDGET=900`` (-218.9 ps).
- Setup, hold and slew: the post-route repair round ``flow/eco.tcl`` (``make flow-eco``) was run on this run's
  routed database. Its extraction read the same worst setup as signoff, and its repair closed everything it was
  given, against its margins:

  .. code-block:: text

     ECO: before repair
     worst slack max -4.07
     tns max -7.01
     [INFO RSZ-0034] Found 23 slew violations.
     [INFO RSZ-0038] Inserted 20 buffers in 23 nets.
         final |       0 |       7 |        0 |      0 |     5 |    +0.0% |   10.456 |    -1504.2 |        0.0 |      0 | ...
     [INFO RSZ-0046] Found 267 endpoints with hold violations.
         final |       0 |     221 |            0 |    +0.1% |  10.002 |   0.000 | ...
     [INFO FLW-0970] ECO: 248 cells new, resized or moved; wires of 501 nets removed

  Its detailed route was killed by the kernel for memory 6 min 30 s into its first pass (41.4 GB), while a
  ``make check-targets`` and a signoff sdc check ran beside it. Run again alone, it was killed at the same point
  (41.5 GB at 20% of the first pass). The round was then split so that the router runs in a session of its own,
  without the extraction (``flow/eco.tcl`` writes ``5_2_eco_repaired.odb``, ``flow/eco_route.tcl`` routes it);
  that session too grew to 47.4 GB at 30% of the first pass (8 min 39 s, 8 threads) and was killed, so the
  extraction was not the cause. The router's first pass over a die that is already routed, with 3,381 violations
  left, needs more memory than its first pass over the unrouted die (29.8 GB at 30% in the route stage); many
  "marker bloat" warnings come with it. ``flow/eco_route.tcl`` now runs at 4 threads (``ECO_ROUTE_THREADS``),
  which has not been tried. No repaired and routed database exists, its figures after routing are not known, and
  the round is not part of ``make``.
- Routing: three passes leave 3,381 violations; convergence needs more passes, run alone (peak 44.5 GB).

Checks after the pending list was brought to the run
----------------------------------------------------

On the same final database, with the list of commit 070c7fd:

.. code-block:: text

   signoff run signoff/derrick_mhx.toml --only sdc,rtl --out build/sig_sdc_rtl -j 8
   OPEN  sdc          18 of 20 items passed, 1591 s
   SIGNOFF PARTIAL derrick_mhx (not signed off): 0 passed; open: rtl, sdc; ...
   signoff run signoff/derrick_mhx.toml --only slack,electrical --out build/sig_se -j 4
   OPEN  electrical   9 of 13 items passed, 414 s
   OPEN  slack        33 of 36 items passed, 416 s

``make xcheck`` on this run's synthesized netlist: ``xcheck PASS: 13 control outputs known in all 592 cycles from
8 cycles after reset``.

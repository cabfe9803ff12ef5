Clock structure around the tree builder
=======================================

Scratch sessions on the placement of run ``cts_try2`` (the CI placement of commit a340a55), each running
``clock_tree_synthesis -sink_clustering_enable -repair_clock_nets`` at SS with estimated parasitics, then reading
the functional constraints again and measuring clock-pin arrivals by group. No timing repair was run in them. They
decided the scripts ``flow/clock_prepare.tcl`` and ``flow/clock_finish.tcl``.

Stock tree
----------

Gated and free ``clk`` registers came out balanced, since the builder's latency balancer pads the clock gates'
inputs. The ``aclk`` registers did not:

.. code-block:: text

   aclk_free    n   1488 min 1099.9 p5 1107.2 mean 1126.3 p95 1146.8 max 1150.4
   aclk_gated   n     98 min 1117.2 p5 1117.3 mean 1123.9 p95 1131.7 max 1132.2
   clk_free     n  11899 min  427.5 p5  435.2 mean  452.9 p95  472.3 max  489.9
   clk_gated    n  11450 min  383.7 p5  395.0 mean  440.9 p95  469.6 max  492.5
   icg          n    264 min  244.8 p5  276.7 mean  343.3 p95  367.0 max 1023.3

The AXI clock gate's clock input arrived at 779 ps behind 17 delay buffers (``delaybuf_48_clk`` to
``delaybuf_64_clk``) that the balancer had put in front of it, as if the gate were a register, and the ``aclk``
subtree (231 ps) and the gate (115 ps) came on top. This is the -718 ps of run ``cts_try2``: ``aclk`` registers
launched 670 ps after the ``clk`` registers that read them. The register files' clock pins were also the latest
sinks of the tree (495 ps against a register mean of 450 ps), which turns their 50 ps input hold into about 100 ps.

Gate at the root
----------------

Moving the gate's clock input to the earliest point of the ``clk`` tree that does not put its registers after the
``clk`` registers (the root net) brought ``aclk`` in line (mean 452 ps against 467 ps). The worst setup path then
became ``aclk_en`` itself:

.. code-block:: text

   444.0  920.3 ^ input external delay
   24.3 1002.8 ^ u_aclk_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   46.6  935.5 ^ u_aclk_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
   -102.7  805.8   library setup time
         -197.0   slack (VIOLATED)

The constraint counted the 444 ps budget from the registers' mean arrival (476 ps), while the gate sees ``clk`` at
47 ps. The specification intended the budget from the clock's source, where the clock controller sits, so the
constraint now counts it from the ``clk`` pin. With that, the worst setup before repair was -118.5 ps, at the
enables of the register clock gates, whose clock inputs arrive about 120 ps ahead of their registers by design.

Register files
--------------

A register file hung directly on a tree net near it slowed that net's other sinks (the ``clk`` register maximum
rose from 492 ps to 526 ps), and tree buffers near the macros rarely arrive early enough, so each register file got
a ``BUFx24`` of its own at a tap of the free-running tree. A first version chose the tap by an expected wire delay
and missed the aim by up to 200 ps, and once took a tap on the ``aclk`` tree, which would have clocked a golden bank
every second cycle; taps are now restricted to nets reached from the ``clk`` pin through buffers alone and judged by
the arrival measured at the macro, in up to four rounds.

Flow run with the structure (``run1``)
--------------------------------------

The flow (``make flow-grt``) with both scripts, from the same placement, at SS and FF (``CORNERS = WC BC``) with
10 ps of hold margin. The builder's balancer put 59 delay buffers into the ``clk`` tree; then:

.. code-block:: text

   [INFO FLW-0953] aclk gate moved to net clk (target 78.6 ps), 18 delay buffers removed
   [INFO FLW-0955] clk registers: 23349 pins, 406.0 to 521.6 ps, mean 466.6
   [INFO FLW-0955] aclk registers: 1586 pins, 415.8 to 474.1 ps, mean 448.0
   [INFO FLW-0955] register files: 40 pins, 361.7 to 433.6 ps, mean 391.6
   [INFO RSZ-0094] Found 779 endpoints with setup violations.
       final |       6 |     808 |      108 |      4 |    70 |    +0.1% |  -16.338 |    -1699.0 |      -16.3 |      1 | g_port\[1\].u_arb.prefer_read$_SDFFE_PP0P_/D
   [INFO RSZ-0046] Found 17383 endpoints with hold violations.
       final |       0 |   11904 |            0 |    +5.6% | -82.260 | -111988.953 | u_regs.private_window[409]$_DFF_P_/D

Setup repair took the enables of the register clock gates from -119.6 ps to within -16.3 ps. Global routing had no
overflow (M2 47.5%, M3 43.5%, M4 29.0%, M5 17.2%, M6 26.3%, M7 1.4%, 1,179,312 µm). Its repair found -55.3 ps of
setup and 5,404 hold endpoints on the global-route parasitics. The run was stopped there because a netlist written
from its placement shorts the 32 scan outputs (the tie cells that held them low before stitching were left on nets
named after the ports; ``flow/scan_stitch.tcl`` now removes them), so detailed routing would have been wasted.

The hold endpoints at FF, counted in a scratch session on the same tree before any repair, were 12,195 SI pins,
4,790 D pins and 779 register-file inputs. The SI misses come from chains that step between leaf nets. The D misses
are mostly ``aclk`` to ``clk`` paths into registers behind late clock gates, and the register-file misses come from
the long wire of a tap far from the macro, which is relatively slower at FF than the tree's buffers.

Scan order by leaf (``cts2``)
-----------------------------

Reordering each chain by clock leaf before repair (``flow/scan_reorder.tcl``) moved 16,557 SI pins over 3,737 leaf
groups. In the scratch session it cut the SI misses at FF from 12,195 to 2,554. In the flow, hold endpoints before
repair fell from 17,383 to 7,647 and the worst hold after repair from -82.3 ps to -45.2 ps, but the repair still
inserted 11,539 buffers (+5.1% area) against 11,904. Where they sit was not counted. The tap
reach for the register files was cut from 50 to 30 µm, with the buffer placed at the macro, to shorten the wire
that spreads between corners; the arrivals then spread from 324.8 to 483.1 ps (mean 400.6 ps). The run was stopped
with ``run1`` for the scan output fix.

First routed run
================

The whole flow (``make flow-final``, then ``signoff run``) from the placement on, at commit bb331e8 with the RTL of
commit 8b5b803, variant ``base``. Synthesis was the one of commit a340a55, whose RTL and synthesis script are the
same. NUM_CORES is 8 throughout.

Placement
---------

The scan stitch now removes the 32 tie cells left on the scan output nets. Placed timing at SS with ideal clocks:

.. code-block:: text

   [INFO FLW-0940] 1344 port registers held under their pins
   [INFO FLW-0932] scan: 24935 registers on 32 chains, 2 of them on aclk
   worst slack max -1.8
   tns max -5.4

Clock tree
----------

.. code-block:: text

   [INFO FLW-0951] tree as built: 23349 clk registers at 448.7 ps, 1586 aclk registers at 1119.2 ps
   [INFO FLW-0953] aclk gate moved to net clknet_0_clk (target 101.9 ps), 18 delay buffers removed
   [INFO FLW-0955] clk registers: 23349 pins, 385.4 to 504.8 ps, mean 452.1
   [INFO FLW-0955] aclk registers: 1586 pins, 423.1 to 474.4 ps, mean 450.4
   [INFO FLW-0955] register files: 40 pins, 330.2 to 468.5 ps, mean 401.7
   [INFO FLW-0960] scan: 32 chains reordered over 3731 clock leaves, 16598 SI pins moved, 2 buffers removed
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -152.409 |    -9671.2 |   -29724.3 |    809 | _196856_/ENA
       final |       6 |     845 |      107 |      4 |    63 |    +0.1% |  -26.800 |    -1704.2 |      -26.8 |      1 | g_port\[1\].u_arb.prefer_read$_SDFFE_PP0P_/D
   [INFO RSZ-0046] Found 6758 endpoints with hold violations.
       final |       0 |   11568 |            0 |    +5.6% | -13.937 | -63.917 | g_host[0].u_host.address_lfsr[13]$_SDFFE_PP0P_/SI

``aclk`` now lands within 2 ps of ``clk`` on average. Four register files missed their aim by 58 to 80 ps (taps
within 30 µm do not reach 60 ps ahead everywhere); the others came within 32 ps.

Global route
------------

No overflow, on 1,202,436 µm of wire:

.. code-block:: text

   M2              881247        410757           46.61%             0 /  0 /  0
   M3             1280695        591383           46.18%             0 /  0 /  0
   M4              989436        279281           28.23%             0 /  0 /  0
   M5             1008243        190284           18.87%             0 /  0 /  0
   M6              698477        177431           25.40%             0 /  0 /  0
   M7              702084         13905            1.98%             0 /  0 /  0

Repair on the global-route parasitics started at -81.8 ps and ended at -45.5 ps on 9 endpoints (end TNS
-183.9 ps), with 592 more hold buffers and hold at +6.7 ps against the 10 ps margin:

.. code-block:: text

       final |       8 |     476 |      189 |      7 |    85 |    +0.1% |  -45.519 |    -1668.7 |     -183.9 |      9 | u_regs.g_port\[1\].g_counter\[6\].u_counter.count\[31\]$_SDFFE_PP0P_/D
       final |       0 |     592 |            0 |    +0.2% |   6.727 |   0.000 | u_regs.g_host[4].g_register[4].u_register.value[5]$_SDFFE_PN0P_/SI

Read on the same database with placement parasitics, the worst setup path is a link credit input, which passes ten
gates between its pin and the credit counter:

.. code-block:: text

   356.0  840.3 ^ input external delay
   39.2  879.5 ^ p0_m2s_hdr_credit (in)
   ...
    0.0 1245.8 ^ g_port[0].u_link.hdr_credits[7]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
         -25.1   slack (VIOLATED)

followed by ``aclk`` to ``clk`` paths into the hosts' request lines (-18 ps). The targets script on this database:
link port-register skew 24.2 ps over 1,255 registers (mean 461.2 ps), AXI port registers 8.6 ps, SLVT share 6.2%
of 139,590 cells.

Checks on the global-route database
-----------------------------------

``signoff run --only structure,crossings,equiv,rtl,levels`` on a scratch copy of the configuration that named
``5_1_grt.odb`` as the database (not committed, and no sign-off):

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail constant_output: 6 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1], p0_m2s_hdr[23] and 1 more
         fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": p0_s2m_hdr[22], p1_s2m_hdr[22]
   PASS  equiv        6 of 6 items passed
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 2 crossings with no [[crossing]] entry: axi_aresetn (asynchronous) to u_axi_reset_sync.first_stage (clk), rst_n (asynchronous) to u_core_reset_sync.first_stage (clk)
   FAIL  rtl          5 of 6 items passed
         fail registers: 32 of 26567 registers' next states differ from the RTL: u_golden.g_bank[0].u_bank.read_op[0], u_golden.g_bank[0].u_bank.read_op[1], ...
         note: 36 registers of the RTL have no partner: u_golden.u_xbar.queue[1486], ...

The constant and unread ports are the specification's fixed response codes and reserved header bits, and the two
crossings are the reset synchronizers: each needs an entry with its reason in the configuration. The ``rtl``
miss follows 36 registers that synthesis merged or recoded (the banks' read operation and crossbar queue bits); it
was not analysed yet. Detailed routing had reached its first optimization iteration (52,745 violations after the
initial pass, 29,097 at 60% of the first iteration) when the session's time ran out, so no GDS, final netlist or
full sign-off run exists from this run.

First clock tree attempt (stopped)
==================================

An exploratory clock tree on the placed database of run ``place_depth16`` (variant ``cts_try``, stock
``clock_tree_synthesis`` with the flow's ``post_cts.tcl``), to see how far the tree and hold repair are from the
plan before the clock structure is written.

The tree itself took 18 s. The builder put the register-file clocks and the 264 clock gates on one macro tree
("Clock net "clk" for macros has 300 sinks") and 11,899 registers on the register tree. Hold repair then started
from:

.. code-block:: text

   [INFO RSZ-0046] Found 29318 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -1029.240 | -4081900.000 | u_axi_reset_sync.first_stage$_DFF_P_/SE

The run was stopped there, since repairing 29,318 endpoints by buffers would not converge in useful time.

Diagnosis: the flow reads the functional SDC with ``scan_en`` left free (``FLOW_SCAN_FREE``) and a zero input delay,
so that the resizer buffers the enable. Every SE pin then carries a hold check from that port, which the clock
insertion and, on aclk registers, the generated clock's edge pairing turn into a miss of up to one core cycle.
Sign-off holds ``scan_en`` at 0 in this mode and never sees these paths.

Fix for the next attempt: give ``scan_en`` an input delay that follows the shift mode's own budget and time the SE
hold in the shift mode alone (repair hold there), keep it out of the functional repair, take the register files'
clock pins off the macro tree as the closing notes describe, and build the plan's trunk and port-register spine
instead of the stock tree. Not run: routing, hold at FF, port-register skew.

Second attempt
--------------

With scan_en's hold left untimed in the flow's reading of the constraints (commit 6b6d9f2), the same stock tree on
the CI placement of commit a340a55 (variant ``cts_try2``) no longer met hold misses on the SE pins first. It built
separate macro and register trees for both clocks:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 300 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 11899 sinks.
   [INFO CTS-0011]  Clock net "aclk" for macros has 4 sinks.
   [INFO CTS-0011]  Clock net "aclk_regs" for registers has 1488 sinks.

Setup with the propagated tree then started far from the placed figure:

.. code-block:: text

   [INFO RSZ-0094] Found 2071 endpoints with setup violations.
          0* | ... | -718.068 |  -186593.3 | ... | 2071 | g_host\[2\].u_host.private_read_offset\[11\]$_SDFFE_PP0P_/D
       3000* | ... | -545.192 |  -177308.4 | ... | 2071 | g_host\[5\].u_host.request_index\[11\]$_DFF_P_/D

The repair gained 173 ps in 3,000 moves and was stopped as not converging. The worst endpoints are host registers
that read the configuration registers, which sit on aclk behind the clock gate, and the 264 clock gates of the
register enables hang on the macro tree with the register files. The gap between those branches and the register
tree, not logic depth, sets these paths (placed slack was -5.1 ps with ideal clocks).

Next: build the plan's clock structure instead of the stock tree (trunk to the band, the aclk gate near the root,
clock gates and register files off the macro tree and balanced with the registers they feed), then judge the tree by
the latency spread at the host and port registers before any repair.

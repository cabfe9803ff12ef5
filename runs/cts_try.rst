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

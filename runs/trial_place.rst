Trial placement
===============

The first designed floorplan was taken through placement to judge the floorplan and the placed timing before the
area work on the RTL. It used the RTL of 23:15 with ``CONFLICT_DEPTH`` at 32, while the S2M beat FIFO of 32 beats a
port was still in the link port.

Synthesis gave 113,121 cells (23,567 flops, 20,924 um2 of which 15,420 um2 standard cells). The outline came out
at 284.4 x 142.0 um (2.002:1) at a starting utilization of 52.1%. Placement reached 57% utilization and 7% SLVT.

.. code-block:: text

   mode func, stage 3_place, slow corner
   setup wns -2.7 ps, tns -6.6 ps
   hold wns -9.2 ps (ideal clocks, no hold repair yet)
   clk worst setup -2.7 ps
   aclk worst setup 157.1 ps

Timing repair at placement took the worst slack from -61 ps to -3 ps, inside the -44 ps that routing may start
from. Before the port registers were held under their pins during global placement, 104 of them lay more than
30 um from their pin in x (the R9 hazard in another form); with the hold, none did.

What this run decided: the floorplan stands as built (bands, bank columns facing the crossbar, translated port 1
band). The cell count, more than twice the estimate, sent the next work to the RTL's storage, where every held
register costs a flop and a multiplexer in ASAP7.

Not checked here: clock tree, routing, hold with propagated clocks.

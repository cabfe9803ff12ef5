Placement at CONFLICT_DEPTH 16
==============================

The full flow through placement (``make flow-place``) on the RTL of commit 5045e58 at ``CONFLICT_DEPTH`` 16. The
pick-balancing change of commit 8b5b803 was being written in the working tree while synthesis read it, so this
run does not match one commit exactly; CI repeats the flow on each landing.

.. code-block:: text

   mode func, stage 3_place, slow corner
   setup wns -5.1 ps, tns -28.6 ps
   hold wns -8.9 ps (ideal clocks, no hold repair yet)
   clk worst setup -5.1 ps
   aclk worst setup 109.3 ps
   mode shift, stage 3_place, slow corner
   setup wns 837.1 ps, tns 0.0 ps

The floorplan check passed every item but one:

.. code-block:: text

   ok:   starting utilization 52.1% of the synthesized netlist
   ok:   core 286.6 x 143.1 um, 2.003:1
   ok:   20 register files, fixed, R0 or MY, facing inwards
   ok:   1360 link pins west to east in the order of flow/link_pin_order.txt
   ok:   1348 port registers, 0 more than 30.0 um from their pin in x
   ok:   24935 of 24935 registers are scan flops, all with SE on scan_en
   ok:   32 chains hold all 24935 registers
   FAIL: longest chain 793 registers, at most 450

The placed slack is within 5% of the period (the -44 ps bar), so the RTL needs no timing change before the clock
tree. The chain length follows from the register count and stands in ``signoff/pending``.

``signoff run --early`` on this database failed only on the budget of ``aclk_en`` in the shift mode, which the
configuration gave for the functional mode alone; the entry now covers both modes.

.. image:: ../doc/images/placed.png
   :width: 600

CI repeated the flow on a clean checkout of commit a340a55, after the supplies of repair cells were connected:
114,877 cells at synthesis, the same placed timing (func WNS -5.1 ps, TNS -28.6 ps; shift +837.1 ps), the floorplan
check passed with the chain length pending, and ``signoff run --early`` passed lock, placement, exceptions,
constrained and sdc.

Not run: clock tree, routing, hold repair.

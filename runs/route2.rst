Second routed run: routed database, GDS and sign-off
=====================================================

``make flow-grt`` then ``make flow-final`` from a clean build folder, at commit d61089b (RTL of commit 8b5b803),
variant ``base``, NUM_CORES 8. Synthesis, placement, tree and global route repeat run route1 exactly (global
route again 1,202,436 µm of wire with no overflow). Detailed routing is bounded at two iterations
(``DETAILED_ROUTE_END_ITERATION = 2``), since run route1's first iteration alone took about 50 minutes.

Detailed route
--------------

.. code-block:: text

   Completing 30% with 39756 violations.            (iteration 1)
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 964225 um.
   [INFO DRT-0267] cpu time = 15:35:35, elapsed time = 02:01:43, memory = 40013.18 (MB), peak = 44766.32 (MB)
   [INFO ANT-0002] Found 0 net violations.

The stage's log table (``5_2_route`` 7,793 s, peak 44,766 MB; the whole flow 10,994 s). The router's report
(``5_route_drc.rpt``) lists 5,498 violations after the second iteration:

.. code-block:: text

   2236 violation type: Lef58EolKeepOut
   1159 violation type: Metal Spacing
    902 violation type: Recheck
    511 violation type: Short
    490 violation type: Lef58SpacingEndOfLine
    191 violation type: Lef58CutSpacingTable
      9 violation type: Cut Short

Peak memory of 44.8 GB is close to the machine's 48 GB: the next routing run must run alone.

Final database: 290,417 instances with 143,762 fill cells, 29,787 repair buffers, 2,810 clock buffers, 24,935
registers, 39,561.6 µm² of instance area. The layout picture is ``doc/images/routed.png`` (the flow's own
routing picture of the final stage, scaled to 1,200 pixels).

Sign-off
--------

``signoff run signoff/derrick_mhx.toml -j 8 --record`` on this database, started when the GDS was written. Lines
read from its output while it was still running (the checks not shown had not ended):

.. code-block:: text

   PASS  lock, size, placement, structure, bench, grid, design, macros, crossings, coverage, equiv, parasitics, corners
   FAIL  lvs          6 of 7 items passed, 516 s
         fail shorts: 282 shorts: net44872 to p1_s2m_hdr[50], VDD to VSS to _000345_ to _002848_, ...
   FAIL  electrical   6 of 13 items passed, 565 s
         fail slew/func/SS: 176 pins over; worst _187854_/A 0.3964 ns (at most 0.32)
         fail slew/func/FF: 89 pins over; worst _187854_/A 0.4029 ns (at most 0.32)
         fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[14], scan_out[0], ...
   FAIL  slack        35 of 36 items passed, 572 s
         fail setup/func/SS: -0.042565 ns (at least 0), g_port[0].u_checker.line_write_ptr[0]$_SDFFE_PP0P_/QN
              to g_port[0].u_checker.check_ok$_DFF_P_/D; 110 of 52680 endpoints miss, by 0.8612 ns in all

Later in the same run: ``PASS power 3 of 3``, ``PASS gatesim 24 of 24``, ``PASS ir 2 of 2``.

Hold passes in both modes at every corner (35 of 36 slack items pass; only setup in ``func`` at SS fails).
Structure and crossings pass with the fixed ports, the reset synchronizers and the recoded crossbar queue listed
in the configuration.

Diagnosis and next fixes
------------------------

- The shorts, the LVS shorts and the deck's findings come from the bounded router: the next run routes to
  convergence, alone on the machine.
- Slew: repair_design is not run after detailed routing; an ECO stage (repair_design and repair_timing on the
  extracted parasitics, incremental routing) is the next flow stage to write.
- Setup: -42.6 ps on 110 endpoints at SS, against -45.5 ps estimated at global route.
- Port buffers: the scan stitch joins the scan ports straight to the chains' end flops; it must insert a buffer
  at each scan port.

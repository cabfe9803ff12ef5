RTL comparison: the crossbar takes the lane's constants from the lane (run lane_map)
====================================================================================

The RTL comparison was the one open check of run ``release2``: 32 of 26,987 registers (the banks' ``read_op``)
differed from the RTL, behind 36 queue flops of the crossbar's completion lanes that load a constant 1 and that
synthesis removes. Listing them under ``[[retimed]]`` had failed (``runs/eco_clock.rst``), and the earlier
synthesis line that gave the queue a start value of 1 kept nothing, since a flop that loads its own start value is
a constant as well.

The cause is in the RTL. The lane map (lane 4 x port + 2 x completion + read) fixes each lane's operation: the
checkers send done writes and done reads on lanes of their own, and the issue arbiter also splits its writes and
reads over its two lanes (``lk_valid[0]`` only with ``p2_write``, ``lk_valid[1]`` only without). The queue stored
the operation all the same.

Changes
-------

* commit 6d10ebb: the completion lanes' operation from the lane, an issue lane's read bit still queued. Withdrawn
  before any run (its synthesis was stopped) once the issue arbiter's split was read: every lane's operation is
  fixed.
* commit a0b43ae: ``rtl/mhx_golden_xbar.sv`` takes the whole operation from the lane and queues only the slot and
  the operand (``stored_t``); ``rtl/derrick_mhx.sv`` asserts for every lane that a valid lookup's operation is the
  lane's. ``flow/synth.tcl`` loses the start-value line.
* commit 6125523: the first comparison below showed a second lane constant, the port bit of an issue write's writer
  (``{PORT[0], host}``, a 1 on port 1's write lane). That bit now comes from the lane as well, and the top level
  asserts it.

Comparison on the floorplan's netlist
-------------------------------------

Before the full layout, ``signoff run --only rtl`` was run on the synthesised netlist of each commit, through a
scratch copy of the sign-off configuration (not committed) whose ``odb`` was the release run's
``2_1_floorplan.odb``. Scan is not yet stitched there; the configuration's ``[[inserted]]`` holds ``scan_en`` at 0
as in sign-off.

At a0b43ae (897 s):

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 897 s
         fail registers: 16 of 26831 registers' next states differ from the RTL: u_golden.g_bank[0].u_bank.read_operand[2], ...
         note: 6 registers of the RTL have no partner: u_golden.u_xbar.queue[843], u_golden.u_xbar.queue[814], ...

``queue[843]`` is lane 4 (port 1's write lane), entry 5, operand bit 2: the writer's port bit, a constant 1 on
that lane.

At 6125523 (525 s):

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 525 s
         fail pending/*: nothing fails under the pending row derrick_mhx:rtl: remove the row

Every register compared; the one failure is the pending row itself, which commit 5c68252 removes. The check on the
final netlist is part of run ``release3``'s sign-off.

The lane-map assertions on a bad input
--------------------------------------

Both assertions were run once on a scratch clone of 6125523 with a fault in ``rtl/mhx_issue_arb.sv``, through
``signoff run --only bench`` (not committed):

* the writer's port bit tied to 0 (``assign lookup.writer = {1'b0, p2_host};``): 11 of 15 bench items failed, each
  first at ``derrick_mhx.sv:348: Assertion failed in derrick_mhx_tb.dut.g_lane_map[4]``. The crossbar now takes that
  bit from the lane, so without the assertion the fault would not show in the golden image.
* reads on the write lane (``lk_valid[0]`` and ``lk_valid[1]`` swapped): 11 of 15 failed, each first at
  ``derrick_mhx.sv:347: Assertion failed in derrick_mhx_tb.dut.g_lane_map[1]``.

The bench, coverage and mutants on the RTL of 6125523 (``make bench``) pass: 15 of 15 bench items, the three
survivors that run ``release2``'s sign-off listed (survivors 9, 14 and 17: the issue arbiter's mask, bit 27 of an event counter, ``init_word[3]``) and no other.

Conflict-table depth at the first synthesis
===========================================

The specification sets ``CONFLICT_DEPTH`` within 16 to 48 to come nearest 50,000 cells after the first synthesis of
the full RTL. Both depths were synthesized from RTL commit 5045e58 with ``make flow-synth`` (variants ``depth32``
and ``depth16``, the second with ``VERILOG_TOP_PARAMS="CONFLICT_DEPTH 16"``).

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - registers
     - clock gates
     - area (um2, with macros)
   * - 32
     - 119,102
     - 25,553
     - 280
     - 21,864
   * - 16
     - 114,976
     - 24,855
     - 264
     - 21,242

Both lie far above the estimate, so the smallest legal depth, 16, is the default of ``derrick_mhx``. The shared-write
bound falls with it to 16 / (R + 20) writes per cycle for both ports together; the bench's conflict run compares
its measurement with that bound (0.249 against 0.267 at R = 40).

The estimate was missed because the plan counted logic, while most cells here hold state: every register that
keeps its value costs a flop and a multiplexer, and only registers without a reset could be clock-gated.

Scan shift and reset X checks
=============================

Two gate-level checks run in Icarus Verilog 13.0 with the ASAP7 cell models of ``$FLOW_HOME``, the register-file
model and the clock-gate model of ``models/``. The cell models are copied into the build folder for each run, with
the RVT models renamed for the LVT and SLVT cells. In that copy every kit flop output lags its clock edge by 50 ps,
because zero-delay gates with an ideal clock tree would otherwise race at each flop. Neither check covers timing.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Check
   * - ``make scan-sim``
     - traces the 32 chains from ``scan_in[i]`` to ``scan_out[i]`` through buffers and inverters, checks that every
       SE pin of a scan flop or clock gate is fed from ``scan_en`` without inversion and that no net has two
       drivers, then shifts a random pattern of the longest length plus 64 bits through all chains with
       ``scan_en`` high and compares every ``scan_out`` bit with the pattern delayed by the chain length and the
       chain's inversion parity. Default netlist ``base/6_final.v``.
   * - ``make xcheck``
     - holds ``rst_n`` and ``axi_aresetn`` low for 32 core cycles with ``aclk_en`` high in every second cycle and
       every other input low, releases both, runs 600 cycles and fails if any of the 13 link valid, credit and AXI
       handshake outputs is X or Z from 8 cycles after the release. Default netlist ``base/1_2_yosys.v``.

Both take another netlist with ``NETLIST=``. Either one fails on a miss, a missing tool, model or netlist, a
simulator crash, a time-out (600 s per step), Icarus older than 13 (version 12 leaves the kit flops at X) or a line
of simulator output it cannot read.


Scan shift
----------

The routed netlist does not exist yet, so the netlist was written from the placed database of variant
``cts_try2`` (the placement of commit a340a55, with chains stitched):

.. code-block:: text

   openroad -exit -no_init write_place.tcl
     read_db build/flow/results/asap7/derrick_mhx/cts_try2/3_place.odb
     write_verilog -remove_cells {} build/own_sim/place.v
   make scan-sim NETLIST=build/own_sim/place.v

That netlist fails. Each of the 32 ``TIELOx1`` cells that held ``scan_out`` low before stitching still drives a
net of its own, and the database names that net ``scan_out[i]`` although the port has moved to the chain end. In
Verilog that name is the port bit, so every scan output has two drivers and reads X whenever the chain drives 1:

.. code-block:: text

   nets with more than one driver: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13], scan_out[14], scan_out[15], scan_out[16] ...
       0  clk          779       1  FAIL 40 of 78 samples wrong, no delay matches
   (chains 1 to 31 fail alike)
   scan-sim FAIL: 32 nets with more than one driver, first scan_out[0], 32 of 32 chains failed the shift of 857 cycles

The placed database of variant ``base`` holds the same 32 cells. In the database the tie cells do not touch the
ports, but every netlist written from it, the routed one included, will carry the short until the stitching removes
them. With each tie cell whose output net has no port and no other pin deleted before ``write_verilog``
(``build/own_sim/place_clean.v``), the check passes in 313 s (trace 6 s, compile 14 s, simulation 293 s):

.. list-table:: Chains of ``cts_try2/3_place.odb``
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Chains
     - Clock
     - Length
     - Parity
     - Shift
   * - 0 to 28
     - ``clk``
     - 779
     - inverting
     - pass
   * - 29
     - ``clk``
     - 758
     - non-inverting
     - pass
   * - 30, 31
     - ``aclk``
     - 793
     - inverting
     - pass

The chains hold all 24,935 scan flops, and 264 clock gates (``u_aclk_gate.u_icg`` and 263 others) take SE from
``scan_en``. Every chain is longer than the specification's 450, which the check reports without failing.

To show a miss in the shift itself, the clock pin of one flop of chain 5
(``g_port[0].u_checker.context_store[9][73]``) was tied low in a copy of the cleaned netlist:

.. code-block:: text

   cd build/own_sim && sed "435672s/(.CLK(_106857_),/(.CLK(1'b0),/" place_clean.v > place_broken.v
   make scan-sim NETLIST=build/own_sim/place_broken.v
       5  clk+other     779       1  FAIL 78 of 78 samples wrong, no delay matches
   scan-sim FAIL: chain 5 holds a flop whose clock is not clk through buffers and clock gates, 1 of 32 chains
   failed the shift of 857 cycles

The other 31 chains passed in that run.


Reset X check
-------------

Icarus cannot elaborate the RTL. ``iverilog -g2012 -gno-assertions`` on ``rtl/`` stops with an internal assertion
(``netmisc.cc:382``) after rejecting the loop index in ``rtl/mhx_checker.sv`` line 432 as a constant. The check
therefore runs on the synthesized netlist ``base/1_2_yosys.v`` (114,877 cells, MD5 3f9b3e24e29b61bb3e9b9ca75556d9fe),
in about 30 s:

.. list-table:: Control outputs of ``base/1_2_yosys.v``, resets released after cycle 31
   :header-rows: 1
   :widths: 40 20 20 20

   * - Output
     - Known from cycle
     - High in cycles 40 to 631
     - Result
   * - ``p0_m2s_hdr_valid``, ``p0_m2s_data_valid``, ``p1_m2s_hdr_valid``, ``p1_m2s_data_valid``
     - 4
     - 0
     - pass
   * - ``p0_s2m_hdr_credit``, ``p0_s2m_data_credit``, ``p1_s2m_hdr_credit``, ``p1_s2m_data_credit``
     - 3
     - 8 each
     - pass
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - 4
     - 592
     - pass
   * - ``axi_bvalid``, ``axi_rvalid``
     - 4
     - 0
     - pass

The eight credit pulses per lane are the initial S2M credits that follow the golden initialization. With the
driver of ``p0_m2s_hdr_valid`` left unconnected in a copy of the netlist, the check fails:

.. code-block:: text

   sed '128816s/\.Y(p0_m2s_hdr_valid)/.Y()/' build/flow/results/asap7/derrick_mhx/base/1_2_yosys.v \
     > build/own_sim/yosys_broken.v
   make xcheck NETLIST=build/own_sim/yosys_broken.v
   p0_m2s_hdr_valid          never            0  FAIL 592 cycles unknown, first cycle 40 (z)
   xcheck FAIL: 1 of 13 control outputs unknown after reset


Not run
-------

The routed netlist (``base/6_final.v``) has not been written, so ``make scan-sim`` without ``NETLIST`` fails on
the missing file. Verilator was not tried, since a two-state simulation would hide the X both checks look for, and
Icarus shifts the whole netlist within the time-out. Not covered: scan capture, the reset check under traffic or with one reset at a time,
and any timing.

Derrick-MHX integration notes
=============================

Derrick-MHX is placed beside the device's two-port CXL controller and abuts it along its south edge, where all four
link channels leave in the controller's transaction-layer order. The AXI4-Lite port, the clock, both resets, the
AXI clock phase and scan are on the north edge. The block is flat, with 20 ``fakeregfile_128x64`` macros inside,
and its signal routing stays on M1 to M7.


Placement and pins
------------------

The outline is a rectangle about twice as wide as it is tall. The 1,360 link pins follow the order given in the
interface document, port 0 M2S, port 0 S2M, port 1 M2S and port 1 S2M from west to east, on M5 at a pitch of four
M5 tracks (0.192 µm in the trial placement run). Port 1's pins repeat port 0's pattern, translated by half the die
width. The controller's pins must follow the same order so that every link net runs straight across the
abutment. The 181 north-edge pins carry AXI, ``clk``, ``rst_n``, ``aclk_en``, ``axi_aresetn`` and scan.


Clock
-----

``clk`` is the only clock input, at 1.125 GHz in ``func`` and 100 MHz in ``shift``. The block builds its own tree from
that pin. The link port delays count from the mean clock arrival at the block's port registers, so the device's
clock tree must deliver ``clk`` to the block's pin early enough that these registers are clocked together with the
controller's registers across the abutment. The block's Liberty view gives that insertion delay.

``aclk_en`` sets the phase of the AXI clock. The device's clock controller must drive it high in every core cycle
that ends on a rising edge of the management processor's 562.5 MHz clock, and low in every other cycle, so that it
is high in exactly every second core cycle. It must keep toggling whenever ``clk`` runs, during both resets too,
because the AXI reset synchronizer runs on the gated clock. A high ``aclk_en`` in two successive cycles would clock
the AXI logic at the core rate, which its 980 ps port budget does not allow. In ``shift`` ``scan_en`` opens the gate
and ``aclk_en`` has no effect.


Reset
-----

``rst_n`` must also reset the controller's transaction layer. Both sides then start with no credit and each
returns its initial credits after its own reset, so that a reset of the block alone can never leave a credit count
that the controller does not share. The block's M2S credit counters count from at most 3 core cycles after
``rst_n`` rises at its pin (one cycle to sample and two synchronizer stages). Two rules follow, and together they
ensure that no initial M2S credit is lost:

* the controller must wait at least 16 core cycles after its reset ends before it returns its first credit to the
  block, and
* ``rst_n`` must rise at the block's pin less than 13 core cycles (11.5 ns) after it rises at the controller, which
  is the 16 cycles less the block's 3.

A block that leaves reset before the controller only waits longer for its credits. ``rst_n`` may fall at any time
and must stay low for at least two core cycles with ``clk`` running. ``axi_aresetn`` may fall at any time and must
stay low for at least two AXI clock cycles with ``aclk_en`` toggling. The management processor must not start an
AXI transfer before ``axi_aresetn`` has risen.

After ``rst_n`` rises the block initializes its golden image for 128 cycles and then drains for ``DRAIN`` cycles
(1,024 by default). During the drain it returns its initial S2M credits and discards every response, which removes
responses to requests sent before the reset, because the memory device behind the controller is not reset by
``rst_n``. ``DRAIN`` must exceed the device's longest round trip, and 2 x ``TIMEOUT`` must exceed it as well, or a
slow response is reported as a time-out. ``TIMEOUT`` must not exceed 698,965 cycles, the bound of the read check.

A core reset clears the key-written flag, so the initialization at its end never has a fresh key. After every core
reset the management processor must write the key, issue ``COMMAND.init`` and wait for it to finish before the run
starts. The memory device keeps data of the run before the reset, and only a new key keeps that data from passing
as new.


Credits and round trip
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Rule
   * - S2M credits of the block, per port
     - 8 header credits and 8 beat credits, returned one pulse per cycle from the end of the initialization
   * - S2M credit loop
     - when its checker is not stalled, the block returns a header credit two cycles after the header reaches its
       pins and a beat credit about three cycles after the beat. For full rate the controller's part of the loop
       (from a credit pulse at the pin to the transfer that uses it) must stay within about 6 cycles for headers
       and 5 cycles for beats.
   * - M2S credits of the controller, per port
     - at most 255 header credits and 255 beat credits outstanding. Full rate (one header and one beat per cycle)
       needs at least as many of each as there are cycles in the controller's credit loop.
   * - device round trip ``R``
     - up to 100 cycles (89 ns) for the throughput target, up to about 120 cycles (107 ns) before the 128 tags of a
       port run out
   * - ordering
     - the device keeps the ordering rules of the specification, Ordering the device must keep


Timing at the boundary
----------------------

The block assumes the boundary below. The device's side of each path must fit in the delay outside, counted from
the mean clock arrival at the block's registers on that path. The drivers and loads that go with these delays are
listed in the specification, Timing budget.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Delay outside
     - Clock
   * - link channels (all ``p0_*`` and ``p1_*``)
     - 356 ps
     - ``clk``
   * - AXI4-Lite (``axi_*`` except ``axi_aresetn``)
     - 980 ps
     - ``aclk``, period 1,777.8 ps
   * - ``aclk_en``
     - 444 ps
     - ``clk``, into the clock gate near the root
   * - ``rst_n``, ``axi_aresetn``
     - asynchronous
     - one core cycle from the pin to the first synchronizer stage
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 5 ns
     - ``clk`` at 100 MHz in ``shift``

The hold margin at every port uses a minimum delay outside of 0 ps.


Power
-----

The supply pins are ``VDD`` (0.7 V nominal, 0.63 V at the slow corner) and ``VSS``, on the M7 straps at 10.8 µm
pitch. The grid uses the ASAP7 M1 and M2 rails with M5 and M6 straps at 5.4 µm pitch. The block's static IR drop is
held to 3% per rail from its own pins, with 1.2 mW for each macro. The device's grid adds its own drop ahead of
those pins, so the device must hold the drop at the block's pins within its own share of the device's limit.


Scan
----

The block has 32 scan chains between ``scan_in[i]`` and ``scan_out[i]``. ``scan_en`` high selects shift and opens
every clock gate. The chains are stitched by location after global placement, with the ``clk`` and ``aclk``
registers on chains of their own, so the RTL ties ``scan_out`` low, and the delivered netlist holds the stitched
chains. The chain length follows from the register count. The trial placement run had 23,567 registers, about 740
a chain, against the 450 planned, so one load takes about 7.4 µs at 100 MHz.


Hand-off views
--------------

The Makefile builds these views from the routed database. Figures that rest on the SRAM's typical-only view,
derated by 10%, are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - layout of the block, with the macros placed as references, since the kit gives only their abstract and
       timing views
   * - LEF
     - abstract with the outline, pins on their edges and layers, and routing obstructions
   * - Liberty
     - timing model of the block's ports at the slow and fast corners, with the insertion delay to the port
       registers
   * - netlist
     - routed Verilog netlist with the stitched scan chains
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - the block's constraints for ``func`` and ``shift``

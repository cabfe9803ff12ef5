Derrick-MHX integration notes
=============================

Derrick-MHX is placed beside the device's two-port CXL controller and abuts it along its south edge, where all four
link channels leave in the controller's transaction-layer order. The AXI4-Lite port, the clock, both resets, the
AXI clock phase and scan are on the north edge. The block is flat, with 20 ``fakeregfile_128x64`` macros inside,
and it uses the metal layers M1 to M7. Every figure below is measured on run ``release5``, the routed database of
release 1.3 (flow of commit 01dfa0a), and each table or sentence names the script that measured it. The block's
sign-off status is in the README.


Changes from release 1.2
------------------------

* The die is 303.303 x 153.652 µm (290.391 x 147.196 µm in release 1.2). The link pins keep their order, edge,
  layer and pitch, but port 0 now starts at x = 10.620 µm and port 1 repeats it 151.632 µm further east (7.404 µm
  and 145.200 µm in release 1.2). Each supply rail has 28 M7 straps (27 in release 1.2).
* ``scan_en`` is timed in ``shift`` against its 5 ns budget with a minimum delay of 0, for setup and hold, so the
  tester may switch between shift and capture with the tester clock running.
* ``SHARED_BASE_LO`` resets to 0x00080000, the shared-line hand-over between hosts is bounded, and
  ``COMMAND.init`` is carried out when a port's tags are all quarantined (interface document, Register map and
  Where requests meet). No port or register changes.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value (``make outline``, run ``release5``)
   * - die
     - 303.303 x 153.652 µm, origin at the lower left corner
   * - core
     - 299.214 x 149.310 µm, from (2.052, 2.160) to (301.266, 151.470) µm
   * - signal pins
     - 1,541 on M5, each 0.024 x 0.192 µm on an M5 track, touching the die edge
   * - south edge
     - 1,360 link pins at a pitch of 0.192 µm (four M5 tracks)
   * - north edge
     - 181 pins: AXI4-Lite, ``clk``, ``rst_n``, ``aclk_en`` and ``axi_aresetn`` in the middle at 0.192 µm pitch,
       ``scan_en`` beside them, and the 32 pairs of ``scan_in`` and ``scan_out`` spread over the rest of the edge
   * - supply pins
     - ``VDD`` and ``VSS``, 28 vertical M7 straps each

The link pins follow the order given in the interface document, section Pin order: port 0 M2S, port 0 S2M, port 1
M2S and port 1 S2M from west to east. Port 0's pins run from x = 10.620 µm to 140.988 µm (pin centres), and port
1's pins repeat port 0's pattern translated by 151.632 µm, from 162.252 µm to 292.620 µm (``make outline``; the
pin-order check passes on the same database). The hand-off views include the order as a list of pin names, west to
east. The controller's pins must follow the same order and the same pitch so that every link net runs straight
across the abutment on M5.


Routing over the block
----------------------

The block's signal routing uses M2 to M7 and its supply grid M1, M2 and M5 to M7. The abstract therefore
obstructs M1 to M7 over the whole core, so the parent may route across the block only on M8 and M9. The abstract
has no shape on M8 or M9. The parent's supply grid reaches the block from above on the M7 straps, which are the
block's supply pins (next section).


Clock
-----

``clk`` is the only clock input, at 1.125 GHz (888.9 ps) in ``func`` and 100 MHz in ``shift``. The block builds
its own tree from that pin. The link and AXI port budgets count from the mean clock arrival at the block's
registers, so the device's clock tree must deliver ``clk`` to the block's pin early enough that the block's port
registers are clocked together with the controller's registers across the abutment.

.. list-table:: Mean clock arrival at the block's registers, from the ``clk`` pin (sign-off ``clocks``, run ``release5``)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 379.1 ps
     - 292.8 ps
     - 244.6 ps
   * - ``aclk``
     - 370.3 ps
     - 279.4 ps
     - 229.0 ps

These arrivals include the delay of the ``BUFx8`` that the constraints assume drives ``clk``. The Liberty views
give the insertion delay without that driver, as the minimum and maximum clock tree path of the ``clk`` pin.

``aclk_en`` sets the phase of the AXI clock. The device's clock controller must drive it high in every core cycle
that ends on a rising edge of the management processor's 562.5 MHz clock, and low in every other cycle, so that it
is high in exactly every second core cycle. It must keep toggling whenever ``clk`` runs, during both resets too,
because the AXI reset synchronizer runs on the gated clock. A high ``aclk_en`` in two successive cycles would clock
the AXI logic at the core rate, which its 980 ps port budget does not allow. While ``scan_en`` is high the gate is
open and ``aclk_en`` has no effect.


Timing at the boundary
----------------------

The block assumes the budgets below, as given in the specification, section Timing budget, and set in the
constraints of both modes. The device's side of each path must fit in the delay outside. Link and AXI delays count
from the mean clock arrival at the block's registers of that clock, at each corner, so that the block's insertion
delay cancels. ``aclk_en`` counts from the ``clk`` pin, because the clock controller's flop sits at the clock's
source and ``aclk_en`` feeds only the gate at the root of the block's tree.

.. list-table::
   :header-rows: 1
   :widths: 30 16 24 30

   * - Ports
     - Delay outside
     - Counted from
     - Driver or load assumed
   * - link inputs (S2M lanes, M2S credits)
     - 356 ps, min 0
     - mean arrival of ``clk``
     - ``BUFx4_ASAP7_75t_R``
   * - link outputs (M2S lanes, S2M credits)
     - 356 ps, min 0
     - mean arrival of ``clk``
     - 3 fF
   * - AXI4-Lite inputs
     - 980 ps, min 0
     - mean arrival of ``aclk``, period 1,777.8 ps
     - ``BUFx8_ASAP7_75t_R``
   * - AXI4-Lite outputs
     - 980 ps, min 0
     - mean arrival of ``aclk``
     - 10 fF
   * - ``aclk_en``
     - 444 ps, min 0
     - the ``clk`` pin
     - ``BUFx4_ASAP7_75t_R``
   * - ``rst_n``, ``axi_aresetn``
     - asynchronous
     - at most 888 ps from the pin to the first synchronizer stage, no hold check
     - ``BUFx4``, ``BUFx8``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 5 ns, min 0
     - mean arrival of ``clk`` at 100 MHz in ``shift``, where ``scan_en`` is timed to every SE pin and clock gate
       for setup and hold (``func`` holds it low)
     - ``BUFx4_ASAP7_75t_R``, 5 fF

The hold margin at every port uses a minimum delay outside of 0 ps. In the constraints a delay that counts from the
mean arrival is a delay relative to one register's clock pin (``-reference_pin``), the register whose arrival lies
nearest the mean. The stand-alone constraints of the hand-off views name the register that sign-off picks at SS.
At FF sign-off picks other registers: the ``clk`` register named lies 0.7 ps after the mean arrival there and the
``aclk`` register 1.5 ps ahead of it (``make views``, run ``release5``), so at FF the stand-alone constraints
differ from sign-off's by that much.

With its 444 ps counted from the ``clk`` pin, ``aclk_en`` has 144.5 ps of setup slack at SS to the AXI clock gate
(``make views``, run ``release5``; table in section Hand-off views).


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


Power
-----

The supply pins are ``VDD`` (0.7 V nominal, 0.63 V at SS) and ``VSS``, 28 straps each on M7, 0.544 µm wide at a
pitch of 10.8 µm, running from y = 2.151 to 151.479 µm over the core. The first ``VSS`` strap's left edge lies at
x = 3.780 µm and the first ``VDD`` strap's at 4.644 µm (``make outline``). Below them the grid has M5 and M6
straps at 5.4 µm pitch and the M1 and M2 rails. The register files take their M4 supply pins from the M5 straps.

The specification limits the static IR drop to 3% of the supply on each rail. Sign-off of run ``release5`` measured
the drop inside the block with every M7 strap held at its ideal voltage:

.. list-table:: Static IR drop inside the block (sign-off ``power`` and ``ir`` checks, run ``release5``)
   :header-rows: 1
   :widths: 22 26 52

   * - Rail
     - Worst drop
     - Where
   * - ``VDD``
     - 1.58% (11.1 mV)
     - register file of golden bank 3, at (73.8, 90.4) µm
   * - ``VSS``
     - 1.69% (11.9 mV)
     - register file of golden bank 3, at (73.8, 90.0) µm

The power behind these drops is 209.2 mW at TT with the activity of the bench's workload run, 148.0 mW of it in the
register files. The drop in the parent's grid up to the block's M7 straps adds to the drop inside the block, so the
parent must hold its own drop at the straps within what is left of the 3%: 1.42% (9.9 mV) on ``VDD`` and 1.31% (9.1
mV) on ``VSS``. The block's figures hold only if the parent feeds all 28 straps of each rail. Feeding fewer raises
the drop inside the block.


Scan
----

The block has 32 scan chains between ``scan_in[i]`` and ``scan_out[i]``. ``scan_en`` high selects shift and opens
every clock gate. ``scan_en`` is timed in ``shift`` against its 5 ns budget with a minimum delay of 0, so the tester
can switch between shift and capture with the tester clock running. The chains are stitched by location after global
placement and reordered by clock leaf after the tree is built, with the ``clk`` and ``aclk`` registers on chains of
their own (two chains on ``aclk``). The RTL ties ``scan_out`` low, and the delivered netlist holds the stitched
chains: 25,169 scan registers on chains of 786 to 793, above the 450 first planned, so one load takes about 7.9 µs
at 100 MHz (``make scan-sim``, run ``release5``).


Hand-off views
--------------

``make views`` builds the views from the routed database into ``build/views`` (``VIEWS_DB``, ``VIEWS_GDS``,
``VIEWS_NETLIST``, ``VIEWS_DEF`` and ``VIEWS_SPEF`` name other inputs). It needs the final stage's files (``make``)
and runs five OpenROAD sessions on the full database, one at a time, 13 minutes in all for run ``release5`` beside a
sign-off run. The timing views are written in a session of their own for each corner, since with several corners
loaded the fast view takes the slow corner's clock-to-output. The table gives the files as written for run
``release5``. ``manifest.txt`` lists every view with its size and SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - File
     - Size
     - Content
   * - ``derrick_mhx.gds``
     - 177.7 MB
     - layout of the block. The register files are references to empty cells, since the kit gives only their
       abstract and timing views.
   * - ``derrick_mhx.lef``
     - 0.25 MB
     - abstract: the outline, every pin on its edge and layer, and obstructions on M1 to M7 over the core
   * - ``derrick_mhx_SS.lib``, ``derrick_mhx_FF.lib``
     - 1.28 MB each
     - timing view of the ports in ``func`` at SS (0.63 V, 100 °C) and FF (0.77 V, 25 °C)
   * - ``derrick_mhx.v``
     - 16.7 MB
     - routed netlist with the stitched scan chains, without fill cells
   * - ``derrick_mhx_SS.spef``, ``derrick_mhx_FF.spef``
     - 223.6 MB each
     - parasitics extracted from the routed block with the platform's extraction rules. ASAP7 has one set of
       rules, so both files hold the same values.
   * - ``derrick_mhx_func.sdc``, ``derrick_mhx_shift.sdc``
     - 6.3 kB, 5.5 kB
     - the block's constraints of each mode, standing alone, with every delay a number and each register that a
       budget counts from named
   * - ``link_pin_order.txt``
     - 22 kB
     - the south pins, west to east
   * - ``derrick_mhx.odb``
     - 242.0 MB
     - the routed OpenROAD database

``make views`` also checks the views, and fails on a difference:

* the abstract is read back: its size must equal the die, every signal pin must lie on M5 at its edge (south for
  ``p0_`` and ``p1_``, north for the rest), the south pins must follow the pin-order file, the supply pins must lie
  on M7, and every layer that the block's wiring uses up to M7 must carry an obstruction over the core, with none
  above M7;
* the stand-alone ``func`` constraints, read back by OpenSTA, must give exactly what the committed constraints give;
* the SS parasitics must equal the final stage's own extraction.

The timing views need care in three points. First, ``write_timing_model`` leaves the derates out, so the views
hold nominal delays at each corner, without the block's 5% on-chip variation and the register files' 10%. Second,
the view cannot name the AXI clock, which is made inside the block, so its AXI arcs refer to ``clk``: the AXI
registers launch and capture on the ``clk`` edges that ``aclk_en`` lets through, and the parent times the AXI ports
as two-cycle paths of ``clk``. Third, the reset inputs carry setup arcs to their synchronizers, which the parent
should treat as asynchronous inputs as the block does. The views are written in ``func``, where ``scan_en`` is held
low, so ``scan_en`` has no arc, and ``axi_bresp`` and ``axi_rresp``, which are constant, have none either.

.. list-table:: Setup slack at SS through the SS view against the block's own timing (``make views``, run ``release5``)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Port path
     - Block
     - Block without derates
     - View
     - View less block
   * - ``p0_s2m_hdr[0]`` to its port register
     - 180.8 ps
     - 230.3 ps
     - 230.1 ps
     - +49.2 ps
   * - ``p0_m2s_hdr_credit`` to the credit counter
     - 62.4 ps
     - 117.3 ps
     - 120.2 ps
     - +57.8 ps
   * - port register to ``p0_m2s_hdr[0]``
     - 380.1 ps
     - 386.1 ps
     - 391.5 ps
     - +11.4 ps
   * - credit register to ``p0_s2m_hdr_credit``
     - 361.5 ps
     - 368.4 ps
     - 373.9 ps
     - +12.4 ps
   * - ``aclk_en`` to the clock gate
     - 144.5 ps
     - 166.7 ps
     - 166.3 ps
     - +21.8 ps
   * - ``axi_wdata[0]`` to its register
     - 565.4 ps
     - 591.4 ps
     - 582.3 ps
     - +16.9 ps
   * - register to ``axi_rdata[0]``
     - 649.8 ps
     - 655.6 ps
     - 661.6 ps
     - +11.8 ps

The view's slack lies 0.4 ps below to 6.0 ps above the block's slack without derates on the link, ``aclk_en``
and AXI output paths, and 9.1 ps below it on the AXI input. Against the block's own slack the view is 11.4 to
57.8 ps optimistic, which is the derates' share. The share is largest on the link inputs, whose paths run through
chains of hold buffers. A parent that times the block through its views must leave that margin, or add it as a
derate on the views' arcs. ``liberty_compare.txt`` in the views gives the figures and the paths.


Estimates
---------

The register file ``fakeregfile_128x64`` has only a typical timing view, which the constraints derate by 10% at SS
and at FF, and its power comes from that view. The following figures rest on it and are estimates:

* the setup and hold timing of every path into and out of the register files; run ``release5``'s sign-off passes
  hold at FF by +3.8 ps and setup at SS by +10.7 ps;
* the register files' power of 148.0 mW and with it the total of 209.2 mW and the IR drop figures above;
* the clock arrivals and insertion delays, where they include the register files' taps, and the timing views'
  arcs through them;
* the GDS, which has no layout of the register files, so drawn design rules and layout against schematic cannot be
  checked inside them.

Release run release5
====================

A clean clone of commit 01dfa0a with an empty build folder (a link to an empty cache folder), NUM_CORES 8:
``make signoff SIGNOFF_FLAGS=--record``, started at 23:27 UTC. It carries every change of release 1.3 into one
layout, which needs a new run because the outline grows with the scan flops counted. Two earlier starts of the
same run were stopped: one at the floorplan, whose die came out above the die-area band (below), and one in
placement, where the claim registers of the new conflict-table rule were the worst endpoints behind the 40-bit
compare (-86.5 ps before repair). Both causes were mended in the RTL and the settings, not in the flow.

While the run went on, the clone was moved to later commits that touch only the bench, the models, the documents,
the run records and the floorplan check (``flow/check_floorplan.tcl``, which no stage reads). No stage's inputs
changed, so the stage stamps held. A CI run on a clean clone shared the machine from the tree stage to global
route.

Sign-off
--------

The sign-off inside ``make signoff`` (commit befc68f) failed ``crossings``, the only failure among the 11 checks
that had ended when it was stopped::

  fail unlisted/shift: 2 crossings with no [[crossing]] entry: axi_aresetn (asynchronous) to
  u_axi_reset_sync.first_stage (clk), rst_n (asynchronous) to u_core_reset_sync.first_stage (clk)

With ``scan_en`` no longer a constant in ``shift``, capture cycles use the reset synchronizers as ``func`` does.
The two ``[[crossing]]`` entries now name both modes (commit 649dcdc); ``signoff run --only crossings`` then passed
6 of 6 on the same database. That sign-off was stopped, and ``signoff run signoff/derrick_mhx.toml -j 10 --record``
ran at 649dcdc on the same database, beside the own scripts, ``make golden-loop`` and ``make views``::

  SIGNOFF PASS derrick_mhx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: synth_cells=1.1658e+05 die_area_um2=46603 core_area_um2=44676 cell_area_um2=20071
  wire_length_um=9.1432e+05 power_mw=209.19 setup_slack_ns=0.010671 hold_slack_ns=0.003771

.. list-table:: Sign-off timing, worst slack (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +10.7
     - +189.5
     - +263.2
     - +15.9
     - +8.2
     - +3.8
   * - ``shift``
     - +662.4
     - +723.1
     - +755.6
     - +15.9
     - +8.2
     - +3.8

``scan_en`` in ``shift``: setup +4,145.8 ps at SS (the AXI clock gate's SE pin), hold +76.1 ps at SS and +18.1 ps
at FF. IR drop 1.58% on VDD and 1.69% on VSS. Own scripts on the final database: pin order passes, ``check-targets``
10 of 10 (utilization 52.5% of the floorplan's netlist, link port skew 18.3 ps, AXI 4.8 ps, scan chains 786 to
793), ``scan-sim`` and ``xcheck`` pass. ``make views`` first stopped on the new ``scan_en`` lines of the
constraints (``views_sdc: no stand-alone form``); with ``flow/views_sdc.tcl`` taught them (commit 78b3299) it built and checked the views. ``make golden-loop``: least +27.4 ps setup at SS and +5.7 ps hold
at FF, both on the shared return path into port 1's arbiter.

.. image:: release5_routed.png
   :width: 100%

Release bars
------------

``signoff run signoff/derrick_mhx.toml --release -j 10 --out build/signoff_release`` ran on the same database in
a clean clone of commit ab559bf, whose build folder links to this run's, from 05:18 to 05:55 UTC on 2026-12-25
(36.8 minutes, the machine otherwise idle). The ``record`` check compared the run's figures with
``runs/signoff.csv`` as recorded above. Of the 93 figures in the two reports, only the RTL simulation's run time
differs (10.5 s and 11.1 s)::

  N/A   antenna      the kit has no antenna rules
  PASS  record       17 of 17 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  SIGNOFF PASS derrick_mhx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The integration notes' figures (outline, pin centres and supply straps from ``make outline``, clock arrivals, IR
drop and power from the sign-off above, scan from ``make scan-sim``, the views' files and timing table from ``make
views``) are this database's.

What changed against run release4
---------------------------------

* RTL: ``SHARED_BASE_LO`` resets to 0x00080000; the conflict table hands a released line to the waiting host
  that comes first after the owner; a port whose tags are all quarantined no longer holds ``COMMAND.init`` off
  (``runs/rtl_mends.rst``).
* Constraints: ``scan_en`` is timed in ``shift`` with its 5 ns budget and a minimum delay of 0 from the mean
  arrival of ``clk``, and the flow's reading gives it the same minimum delay, so that hold repair sees its paths
  to every SE pin and clock gate. The hold false path from ``scan_en`` is gone.
* Floorplan: the scan swap runs ahead of the floorplan's sizing (``PRE_FLOORPLAN_TCL``), so the utilization holds
  for the netlist that placement starts from. At 52.0 the die came out at 303.970 x 153.985 µm, 46,807 µm², above
  the die-area band of 45,750 to 46,680 µm², which was derived before this release's RTL added 238 µm² to the
  synthesized netlist (at commit 3277d9b; 255 µm² at 01dfa0a). ``CORE_UTILIZATION`` is 52.3, within the target's tolerance of one point, and the die is
  303.303 x 153.652 µm, 46,603 µm² (floorplan log).
* Sign-off configuration: ``axi_aresetn`` has its own port entry with ``BUFx8_ASAP7_75t_R``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - peak memory (GB)
     - result
   * - synthesis
     - 4.3
     - 0.8
     - 116,603 cells, 21,466.0 µm² (release 1.2: 114,193 cells, 21,211.4 µm²)
   * - floorplan
     - 1.0
     - 1.0
     - 25,135 flops swapped to SDFH ahead of the sizing; 23,412.2 µm² at 52.3%; core 299.214 x 149.310 µm, die
       303.303 x 153.652 µm (46,603 µm²); the floorplan check reads 52.5% after the stage's repair
   * - placement
     - 9.6
     - 2.0
     - 465 fanout, 50 capacitance and 112 long-wire violations repaired with 5,553 buffers; timing repair from
       -102.3 ps (crossbar ``head_request``) to +0.1 ps
   * - clock tree
     - 52.0
     - 3.1
     - setup repair from -161.6 ps to -22.3 ps on 10 endpoints (clock-gate enable ``_200141_/ENA``); hold repair
       found 4,536 endpoints (-86.3 ps, TNS -87.4 ns) and placed 2,146 hold buffers (+2.3% area), ending at +4.9 ps
   * - global route
     - 43.0
     - 4.4
     - no overflow, 1,150,892 µm; setup repair from -43.7 ps to -5.5 ps on 10 endpoints; hold repair 191 buffers
   * - detailed route
     - 145.8
     - 45.8
     - violations 40,406 / 4,610 / 3,110 / 66 / 10 / 8 / 8 / 0
   * - post-route swaps
     - 5
     -
     - setup +1.1 -> +10.7 ps, hold -1.8 -> +3.8 ps, slew 3 -> 0 pins (the repair's own estimate); 17 swaps; 1,412
       clk port registers at most 28.2 ps from the mean (WC 379.1 ps), 109 aclk port registers at most 20.8 ps

The tree stage took 52 minutes against 9.8 in run ``release4``. Its hold repair found 4,536 endpoints and placed
2,146 buffers (81 in run ``release4``). The new minimum delay of ``scan_en`` in the flow's reading is the one
change of this release that adds hold endpoints, but the repair's endpoints were not sorted by kind, so that cause
is not confirmed. Global route's repair took 43 minutes against 28, from -43.7 ps (port 1's free-tag register) to
-5.5 ps. Its hold row ends at -23.1 ps on the first register of a chain, where global route adds 60 ps of hold
uncertainty (FLW-0962), so the path itself had about +37 ps.

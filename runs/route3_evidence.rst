Run route3: why detailed routing met 41,498 violations
=====================================================

Run ``route3`` (commit d4ac1e8) met 41,498 router violations in its first detailed-route pass and kept 3,381
after the third, although global route reported no overflow. The figures below come from that run's databases,
logs and router report, read with three scripts that are new in ``flow/``. Each runs in a short OpenROAD
session (``openroad -exit -no_init -threads 4 flow/SCRIPT.tcl``, under 10 s and 0.7 GB each):

.. code-block:: text

   MARKERS_DB=5_2_route_pre_eco.odb MARKERS_REPORT=5_route_drc.rpt MARKERS_OUT=markers_pass3.txt  report_markers.tcl
   DENSITY_DB=3_place.odb (4_cts.odb, 5_1_grt.odb) DENSITY_OUT=density_*.txt                       report_density.tcl
   CELLS_DBS="3_place.odb 4_cts.odb 5_1_grt.odb" CELLS_OUT=cells.txt                                report_cells.tcl

``5_2_route_pre_eco.odb`` is the router's output (the same file as ``5_2_route.odb``), and ``5_route_drc.rpt``
holds the markers left after the third pass. The router did not write a report of its first pass, so the map of
the 41,498 first-pass markers is not known. The first pass is known only from the layer and rule table in
``5_2_route.log``.

Cause
-----

Global route measures wire demand against track capacity per gcell edge. It saw 53.6% of M2 and 51.3% of M3 in
use and no edge over capacity. The detailed router's violations lie below that view, at the cell rows. In the
first pass 25,418 of the 41,498 markers (61%) were on M2, where the cell pins are reached and the supply rails
run. End-of-line keep-out and recheck markers made 72% of the pass. After the third pass, markers grow with the
local utilization of their 10 µm bin, from 4.1 a bin below 0.5 to 33.3 a bin at 0.9 and above. Of the 3,381 final
markers, 739 involve a supply net.

The utilization that the router met was set in the clock-tree stage. Placement left no 10 µm bin above 0.744 at
``PLACE_DENSITY`` 0.62. The clock stage added 21,329 cells (1,253.5 µm² of clock cells and 1,247.6 µm² of hold
buffers in the bins counted), and after it the bottom row of the south band, where the link pins and their
registers are, stands at 0.92 to 0.97 in ten bins. The six bottom-row bins among the 20 with the most final
markers are among those ten.

The 17,208 hold buffers all come from ``repair_timing -hold`` in ``flow/post_cts.tcl``, although its log line
reads ``Inserted 35 hold buffers``. The detailed placement after it counted 136,439 cells against 119,198
before, which is 17,208 hold buffers plus 91 setup buffers and one clone, less 55 scan buffers and 4 setup
buffers removed. Its progress table reports +5.0% area, which fits 17,208 buffers and not 35. Every one is a
``BUFx2_ASAP7_75t_R``. The platform's delay cells ``HB1xp67`` to ``HB4xp67`` fall under the don't-use pattern
``*xp*_ASAP7*`` that the flow keeps, so the repair builds its delay from chains of up to seven BUFx2.

Pin access is not the cause. The router's pin-access step found an access point for every pin, and no more than
8 markers lie within 1 µm of any macro or port pin.

Figures
-------

Router markers by layer, from the tables in ``5_2_route.log`` (8 threads, peak 44,484 MB):

.. code-block:: text

   pass                 M1     M2     M3     M4     M5    M6    V2    V3    V4   other    total
   first               85  25418  10120   3756    855   219   131   478   360     76    41498
   1st optimization    48   2675   1449    569     66     4     3   135    70     11     5030
   2nd optimization    35   1750   1042    349     41     1     2   101    53      7     3381

First pass by rule: recheck 16,455, end-of-line keep-out 13,223, short 4,775, metal spacing 4,021,
end-of-line spacing 2,224, cut spacing 800.

Final markers by region (``markers_pass3.txt``). The south band runs from the die's south edge to the lowest
macro (38.11 µm), and the channels fill the macro rows up to 105.46 µm. A pin edge is the box of a register
file's signal pins widened by 3 µm.

.. code-block:: text

   region                      markers   share   area um2  per 100 um2
   south band                     1287   38.1%      10878        11.83
   macro pin edges                  19    0.6%       4290         0.44
   channels between macros         895   26.5%      11704         7.65
   over macros                       3    0.1%       3618         0.08
   host and register area         1177   34.8%      11994         9.81
   rest (die margin)                 0    0.0%        438         0.00

   utilization    bins  markers    per bin
   0.0 to 0.5       78      323        4.1
   0.5 to 0.6       78      512        6.6
   0.6 to 0.7      117      955        8.2
   0.7 to 0.8       86      989       11.5
   0.8 to 0.9       16      197       12.3
   0.9 and up       12      400       33.3

The 20 worst of the 450 bins hold 796 markers. Six lie on the south edge (x = 70 to 260 µm, y = 0 to 10 µm, 31
to 65 markers, utilization 0.93 to 0.97 on the routed database, 52 link pins and 193 to 355 hold buffers each),
four deeper in the south band (three under the port 1 arbiter), seven north of the macros between x = 120 and 210 µm,
and three in the channels. The northern group carries mostly M2 end-of-line keep-out markers at utilization 0.49
to 0.74, and its cause was not found.

Local utilization, cell area over row sites less fixed cells in 10 µm bins (``density_*.txt``, 387 bins, 36
bins with less than a quarter of their area in sites left out):

.. code-block:: text

                          3_place.odb                       4_cts.odb
   region            total  mean   p90   max >0.8 >0.9   total  mean   p90   max >0.8 >0.9
   south band        0.591 0.587 0.716 0.744    0    0   0.692 0.688 0.903 0.967   20   12
   macro channels    0.532 0.518 0.615 0.667    0    0   0.600 0.585 0.740 0.864    4    0
   rest (north)      0.467 0.448 0.607 0.648    0    0   0.523 0.504 0.735 0.831    3    0
   whole core        0.531 0.518 0.636 0.744    0    0   0.606 0.591 0.762 0.967   27   12

``5_1_grt.odb`` differs from ``4_cts.odb`` by at most 0.003 in utilization and one bin in the counts. Of the hold buffers' area, 585.5 µm²
(47%) lies in the south band, which holds 32% of the counted sites.

Cells by group (``cells.txt``):

.. code-block:: text

   group                          3_place   4_cts   5_1_grt
   clock buffers and inverters          0    4029      4029
   hold buffers (named hold*)           0   17208     17875
   other buffers                     9447    9479      9695
   other inverters                  13864   13865     13865
   clock gates                        266     266       266
   logic                            66529   66529     66531
   flops                            25063   25063     25063
   macros                              20      20        20
   tap cells                         7045    7045      7045
   all                             122234  143504    144389

The clock-tree command itself added 2,395 BUFx24 buffers, 67 delay buffers and 1,562 dummy loads (the sums of
its CTS-0018, CTS-0036 and CTS-0207 lines). ``flow/clock_finish.tcl`` added 20 register-file tap buffers and
removed 17 delay buffers. Two ``clkbuf`` cells were not traced to a message. ``flow/scan_reorder.tcl`` removed 55
buffers and added none.

The hold buffers form 9,415 chains of one to seven buffers (5,112 of one, 934 of two, 3,305 of three). By the
net that feeds each chain:

.. code-block:: text

   driver of the chain                  chains   buffers
   register output (SDFH QN)              4967      8812
   inverter                               1367      2389
   input port, directly                    742      2102
   input port, through its input buffer    715      1992
   other logic and flow buffers           1624      1913

The chains end on 2,501 scan inputs, 2,224 data inputs, the register files' write address and enable pins (at
least 80 chains), and on logic. The global-route stage added 669 more hold buffers, 559 of them behind register outputs.

Pin access (``5_2_route.log`` and ``markers_pass3.txt``):

.. code-block:: text

   #stdCellPinNoAp        = 0        (of 472,579 cell pins)
   #macroGenAp            = 1260
   #macroValidPlanarAp    = 1260
   #macroNoAp             = 0

.. code-block:: text

   pins                     count   no access point   pins with a marker within 1 um   distinct markers
   register-file signal      4200   not readable                  72                    6 (V3 cut spacing)
   south-edge ports          1360   0                             84                    8 (V4 cut spacing)

The log holds no pin-access warning. Its only router warnings are eight DRT-0120 lines for nets of 102 to 121
pins.

Fix for the next run
--------------------

The evidence points at the clock stage's hold repair and at the bottom rows of the south band, not at layer
capacity. The next run should take the hold buffers out of the band and off the register outputs where the
clock structure causes the violation. The FF imbalance of the ``aclk`` branch that the ``route3`` record names is
one such cause. The 4,094 buffers on link input nets should be checked against the ports' minimum input delay
before the band is padded with them. A delay cell in place of BUFx2 chains would need ``HB*xp67`` taken off the
don't-use list, and their pin access checked first. The band's register rows can be given room by a lower
local density or cell padding there.

The router should write a report after each pass (``DETAILED_ROUTE_ARGS`` with ``-drc_report_iter_step 1``
beside the end iteration), so that ``flow/report_markers.tcl`` can map the first pass. The script takes any
router report of this format and stops on a line it cannot read.

Not checked
-----------

- The first pass's marker map, for want of a report. The final markers are a filtered remainder of it.
- Why the hold repair prints 35 while the database holds 17,208 of its buffers. The tool source was not read.
- The hold requirement of the input-port chains. The constraint that sets the ports' minimum input delay was not
  read, and no hold report was run.
- What drives the marker group north of the macros at x = 120 to 210 µm.
- The register files' access points per pin. They are stored by pin shape, which Tcl cannot read, so only the
  router log's totals stand for them.
- Where the router's 44.5 GB went. Its memory rose from 14.0 GB at 10% of the first pass to 39.0 GB at its end,
  but no measure per region or per marker exists.
- Utilization counts the whole area of fixed cells and takes a bin's region from its centre, so bins across a
  region edge count for one region only.

What run route4 takes from this
-------------------------------

Run ``route4`` frees the HB delay cells for hold repair at global route and after routing, and gets a clock tree
built to track across corners (``runs/route4.rst``). The router runs without a pass bound and reports its markers
after every pass. The south band's density and padding are left as in ``route3``, since placement left no bin above
0.744 and the band's crowding came with the clock stage's buffers.

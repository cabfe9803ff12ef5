Own targets check
=================

``flow/check_targets.tcl`` (``make -f flow/flow.mk -f flow/targets.mk check-targets``) holds a database to the
targets that sign-off does not measure: utilization at the floorplan, core aspect ratio, SLVT share, pin edges and
south pin order, signal layers, and the clock skew at the port registers. No routed database exists yet, so it was
run on the placed database of variant ``cts_try2`` and on a database with a stock clock tree built on a placement
of the same floorplan (``build/ctsx/t1.odb``), with ``FLOORPLAN_DB`` set to ``cts_try2/2_floorplan.odb``. A run
takes 22 s on the placed database and 49 s with the clock tree, most of it in timing.

.. code-block:: text

   TARGET_DB=build/flow/results/asap7/derrick_mhx/cts_try2/3_place.odb openroad -exit -no_init flow/check_targets.tcl
   TARGET_DB=build/ctsx/t1.odb FLOORPLAN_DB=build/flow/results/asap7/derrick_mhx/cts_try2/2_floorplan.odb \
     openroad -exit -no_init flow/check_targets.tcl

.. list-table:: Figures
   :header-rows: 1
   :widths: 30 20 25 25

   * - Target
     - Limit
     - Placed (``cts_try2``)
     - Clock tree (``t1``)
   * - utilization at the floorplan
     - 52% +-1
     - 56.6%, miss
     - 56.6%, miss
   * - core aspect ratio
     - 2:1 +-0.05
     - 2.003:1
     - 2.003:1
   * - SLVT share of logic cells
     - at most 35%
     - 6.2% (7,151 of 115,654)
     - 6.7% (7,977 of 119,770)
   * - pins off their edge
     - 0
     - 0
     - 0
   * - south pin order
     - ``flow/link_pin_order.txt``
     - 1,360 pins as listed
     - 1,360 pins as listed
   * - highest signal layer
     - M7
     - not computed (not routed)
     - not computed (not routed)
   * - link port register skew
     - 30 ps
     - not computed (ideal clocks, 1,344 registers)
     - 22.0 ps, mean 462.3 ps
   * - AXI port register skew (report only)
     - 30 ps
     - not computed (ideal clocks, 98 registers)
     - 8.3 ps, mean 1,123.9 ps

The utilization is taken as in the floorplan check, logic cells and macros over the core, but on
``2_floorplan.odb``. That database already holds the scan flops, which are larger than the flops of the synthesized
netlist, so it reads 56.6% where the synthesized netlist gave 52.1%. Logic cells over the core less the macros are
49.7%. Fill, decap and tap cells are left out of both the utilization and the SLVT share, and tie cells are counted.
Skew is the largest distance of a register's late clock arrival from the group mean, at the slow corner with
parasitics estimated from placement. Twelve link pins reach no register through buffers and inverters alone (the
credit inputs, the S2M valid inputs, ``p?_s2m_hdr[22]`` and ``p?_m2s_hdr[23]``) and are not part of the figure.

Failing inputs
--------------

Each check was made to fail once. A doctored copy of the placed database (``build/targets/doctored.odb``) has
``p0_m2s_hdr[0]`` and ``p0_m2s_hdr[1]`` swapped, ``axi_wdata[0]`` moved to the south edge and an M8 wire on the net
of ``p0_m2s_hdr[3]``:

.. code-block:: text

   pins on their edges            1 off edge {axi_wdata[0]}          limit 0                        MISS
   south pin order                pin 1 is p0_m2s_hdr[1]             limit flow/link_pin_order.txt  MISS
   highest signal layer           M8, 1 nets above M7                limit M7                       MISS

Limits overridden on the placed database (``UTILIZATION_LIMIT=56.6 ASPECT_LIMIT=1.5 SLVT_LIMIT=5``):

.. code-block:: text

   utilization at the floorplan   56.6% (49.7% of free core)         limit 56.6% +-1                PASS
   core aspect ratio              2.003:1 (286.6 x 143.1 um)         limit 1.5:1 +-0.05             MISS
   SLVT share of logic cells      6.2% (7151 of 115654)              limit at most 5%               MISS

``SKEW_LIMIT=5`` on the clock-tree database, without ``FLOORPLAN_DB``:

.. code-block:: text

   utilization at the floorplan   build/ctsx/2_floorplan.odb missing limit 52% +-1                  MISS (not computed)
   link port register skew        22.0 ps, 1344 at mean 462.3 ps     limit 5 ps                     MISS
   AXI port register skew         8.3 ps, 98 at mean 1123.9 ps       limit 5 ps                     MISS (report only)
   targets: 4 passed, 1 missed, 0 pending, 2 not computed

With a scratch copy of ``signoff/pending`` that lists ``utilization`` and ``slvt_share``, both misses were reported
as pending, and the run still exited 1 on the three figures that could not be computed:

.. code-block:: text

   utilization at the floorplan   56.6% (49.7% of free core)         limit 52% +-1                  MISS (pending utilization)
   SLVT share of logic cells      6.2% (7151 of 115654)              limit at most 5%               MISS (pending slvt_share)
   targets: 3 passed, 0 missed, 2 pending, 3 not computed

Not checked here: the layer check on a routed database and the skew with extracted parasitics, since neither
exists yet.


Final database of run ``route3`` and the ``aclk_en`` budget
------------------------------------------------------------

``make check-targets`` on run ``route3``'s final database (commit d4ac1e8, the final SPEF) passed all eight
targets of the time. A ninth was then added: signoff's sdc check counts every port budget from the registers' mean
clock arrival, while the specification counts ``aclk_en``'s from the ``clk`` pin, so the script times the enable
into the AXI clock gate at SS with ``set_input_delay -clock clk -max 444`` (``ACLK_EN_BUDGET``) and requires
non-negative slack. On a copy of the same database (``TARGET_DB=build/route3_final/6_final.odb``, the floorplan
database of the run as ``FLOORPLAN_DB``):

.. code-block:: text

   link port register skew        9.4 ps, 1344 at mean 401.6 ps      limit 30 ps                    PASS
   AXI port register skew         4.2 ps, 98 at mean 391.7 ps        limit 30 ps                    PASS
   aclk_en budget from the clk pin 237.1 ps slack at 444 ps           limit slack at least 0         PASS
   targets: 9 passed, 0 missed, 0 pending, 0 not computed

With ``ACLK_EN_BUDGET=900`` on the same database the line fails, and the script exits 1:

.. code-block:: text

   aclk_en budget from the clk pin -218.9 ps slack at 900 ps          limit slack at least 0         MISS
   targets: 8 passed, 1 missed, 0 pending, 0 not computed

signoff's own timing of that path in the same run reads the same slack (0.237074 ns, setup at SS).

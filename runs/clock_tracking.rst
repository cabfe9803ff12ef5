Clock tree across corners (trial clktry)
========================================

Runs
----

- ``route3``: the tree stage of run ``route3`` (commit d4ac1e8, ``4_1_cts.odb``), and its routed database with
  signoff's extracted parasitics (``route3 routed``).
- ``clktry``: the tree stage alone (``make ... FLOW_VARIANT=clktry NUM_CORES=4 CORNERS='WC BC' cts``) on route3's
  placement, with the working tree's ``flow/clock_prepare.tcl`` and ``flow/clock_finish.tcl``. Three trials were
  run. The figures below are from the third, which used the scripts as they stand now, apart from comments.

Arrivals come from ``flow/report_clock.tcl``, one openroad session for each corner, rise arrival at the clock pins,
with placement parasitics. Two clock-wire estimates are shown: the platform's (51 ohm/um, used by route3's tree
stage) and M4's (20 ohm/um, now used by the tree stage). Logs are in this folder (``*_SS.log``, ``*_FF.log``;
``m4/`` for M4's estimate).

Insertion delay (ps)
--------------------

.. list-table::
   :header-rows: 1

   * - group, corner
     - route3, platform est.
     - route3 routed, signoff SPEF
     - clktry, platform est.
     - clktry, M4 est.
   * - clk registers SS: mean (min to max, spread)
     - 455.0 (410.2 to 498.7, 88.5)
     - 400.4 (360.1 to 443.7, 83.6)
     - 458.4 (399.1 to 517.0, 117.9)
     - 415.0 (361.4 to 450.5, 89.1)
   * - clk registers FF
     - 313.9 (277.8 to 351.6, 73.8)
     - 257.8 (229.0 to 291.8, 62.8)
     - 318.0 (270.7 to 375.0, 104.3)
     - 266.0 (227.5 to 298.6, 71.1)
   * - aclk registers SS
     - 448.3 (427.2 to 472.1)
     - 420.1 (388.3 to 445.5)
     - 435.5 (411.8 to 470.3)
     - 415.9 (403.0 to 429.2)
   * - aclk registers FF
     - 266.3 (248.1 to 291.2)
     - 240.8 (210.3 to 267.6)
     - 284.4 (262.1 to 320.5)
     - 255.1 (241.7 to 270.2)
   * - aclk minus clk, SS / FF
     - -6.7 / -47.6
     - +19.7 / -17.0
     - -22.9 / -33.6
     - +0.9 / -10.9
   * - aclk minus clk host registers, SS / FF
     - -12.7 / -52.8
     - +11.0 / -23.7
     - -29.2 / -39.1
     - -4.4 / -15.5
   * - register files SS
     - 407.6 (304.5 to 480.5)
     - 362.6 (281.1 to 446.1)
     - 383.4 (347.5 to 410.7)
     - 347.6 (309.6 to 364.7)
   * - register files FF
     - 282.2 (202.8 to 336.9)
     - 235.4 (176.7 to 300.4)
     - 267.6 (243.6 to 291.8)
     - 224.2 (201.6 to 237.7)
   * - register-file lead over the clk mean, SS / FF (least)
     - -25.5 / -22.9
     - -45.6 / not read
     - +47.9 / +26.2
     - not read

The swing of aclk against clk between SS and FF was 41 ps in route3's estimate and 37 ps after routing; clktry's is
11 to 12 ps under either estimate.

Clock-wire estimate against routing
-----------------------------------

Route3's tree, three ways (clk register mean, SS / FF; aclk register mean, SS / FF):

.. list-table::
   :header-rows: 1

   * - parasitics
     - clk
     - aclk
   * - platform estimate (tree stage)
     - 455.0 / 313.9
     - 448.3 / 266.3
   * - M4 estimate (final database)
     - 414.2 / 264.7
     - 452.2 / 246.8
   * - signoff SPEF (final database)
     - 400.4 / 257.8
     - 420.1 / 240.8

The clock routes on M4 to M7 (the block's clock layer range is M4 to M7). M4's estimate comes within 14 ps of the
routed clk insertion, the platform's is 55 ps over it; most of the 455 ps of route3's record is the estimate.

Register-file taps
------------------

Route3's script chose each tap among free-running nets within 30 um by the arrival measured at SS, aiming 60 ps
ahead of the clk register mean, and kept the best of four rounds whatever its error. No net within 30 um of bank 8
arrived near the aim; the best was ``clknet_6_49_0_clk_regs``, at the depth of the registers themselves, 55.5 ps
from the aim, late. Banks 10, 12, 14 and tracker 1's low memory missed by 61 to 84 ps in the same way. After routing
bank 8's clock came 43.7 ps after its launching registers at SS (bank 14 21.2 ps, bank 10 10.1 ps, tracker 1 low
6.0 ps after them), and only bank 8 was left with a hold miss.

Clktry hangs each macro two levels above its launching registers, on the net of their own clock path (fallback:
the nearest free net at that depth when none lies within 90 um). All 20 macros came ahead of their launching
registers' mean at both corners (platform estimate): SS 50.2 to 134.2 ps, FF 22.6 to 108.6 ps. Hold at the macro
inputs after repair, FF alone: at least 6.7 ps (route3: at least 10.0 ps after its repair, -7.3 ps at signoff).
Per macro, both corners: ``clktry_SS.log``, ``clktry_FF.log``, ``route3_final_SS.log``, ``route3_final_FF.log``.

Depth (buffer levels from the clk port, clock gates counted)
------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - group
     - route3
     - clktry
   * - free clk registers
     - 11
     - 11
   * - gated clk registers
     - 9 to 13 (mean 10.4)
     - 9 to 11 (mean 9.9)
   * - aclk registers
     - 7 (root, ICGx1 driving the aclk tree, 5 BUFx24)
     - 11 (4 BUFx24, ICGx1, BUFx24, 5 BUFx24)
   * - register files
     - 8 to 11
     - 7 to 9 (two levels above their launching registers)
   * - register clock gates
     - 4 to 10
     - 5 to 8

Every tree cell is BUFx24 apart from the clock gates. The free registers' 11 levels hold about five delay buffers
at the top (about 150 ps at SS) that the builder's balancer adds to match the gated branches (the builder's macro
tree of 5 levels, the gate and 2 to 3 levels below it). The depth was not reduced: the M4 estimate changed the
builder's delay buffers from 59 to 50 and its insertion as built from 452.1 to 406.2 ps, not its levels.

Hold repair in the tree stage
-----------------------------

.. list-table::
   :header-rows: 1

   * - 
     - route3
     - clktry
   * - hold endpoints before repair (flow, SS and FF together)
     - 6,637, worst -133.4 ps, total -139,193 ps
     - 4,649, worst -84.1 ps, total -74,847 ps
   * - after repair
     - -47.2 ps (not met)
     - +10.0 ps (met, margin 10 ps)
   * - hold buffers in the database (``hold*`` cells)
     - 17,208 (the log said 35)
     - 11,824 (the log says 11,824)
   * - area added by hold repair
     - +5.0%
     - +3.5%
   * - setup after repair (flow)
     - +0.078 ps
     - +0.027 ps

After repair, timed at FF alone: with M4's estimate no hold violator (worst +3.0 ps clk, +9.9 ps aclk); with the
platform's 2,724 violators, worst -49.3 ps, from aclk configuration registers to ``u_regs`` window registers on the
clk tree (aclk at 226.6 ps, clk at 339.2 ps). Which estimate the routed tree follows was not measured for clktry.

Weaknesses
----------

- The aclk gate now sees its clock four levels down, so ``aclk_en`` (minimum input delay 0) needs hold padding at
  the gate (the first trial started hold repair at -82 ps on ``u_aclk_gate.u_icg/ENA``); its setup gains as much.
- With both corners in one session, aclk takes the SS latency up to the gate at FF as well. With the gate four
  levels down that share is larger, and the flow's repair sees aclk launch later at FF than FF alone does.
- Golden-bank taps are level-3 nets of the register tree, 8 to 82 um from the macro; that wire's delay does not
  scale with the corner, and its effect after routing was not measured.
- The clk spread was not reduced (89.1 ps with M4's estimate, 88.5 in route3); free and gated registers are 29 ps
  apart with M4's estimate, where route3's tree was balanced.
- The depth was not reduced.
- Clktry was not routed; all its figures use placement parasitics.

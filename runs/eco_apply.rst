Applying the post-route swaps without losing wires
===================================================

In run ``route4`` the repair stage swapped 38 cells between threshold-voltage flavours inside the session that had
started the incremental global router, and the final database had 122 open nets: every net on a swapped cell had
lost its wires. The repair stage (``flow/eco.tcl``) now only finds the swaps and writes them to
``5_2_eco_swaps.txt``, and ``flow/eco_apply.tcl`` reads the router's database in a session of its own, with no
global router, and swaps each listed cell after checking its name and old master.

Both ways of applying the list were tried on the platform's small ``gcd`` design, routed by ORFS with the three
flavours loaded (416 cells, 417 routed nets, names such as ``ctrl.state.out\[0\]$_DFF_P_``, clock nets with a
non-default rule). Thirty cells of 13 types were swapped, among them six registers with bracketed names, three
clock buffers and three tap cells.

.. list-table::
   :header-rows: 1

   * - check
     - edited DEF read into a new database
     - ``swapMaster`` on the router's database
   * - NETS, SPECIALNETS, VIAS, PINS of the written DEF against the router's
     - identical
     - identical
   * - wires decoded net by net (28,884 entries)
     - identical
     - identical
   * - COMPONENTS
     - only the 30 masters differ
     - only the 30 masters differ
   * - global connection rules
     - 5 lost, so the final stage left 330 fill and repair cells without supply (ODB-0378)
     - kept

The DEF route also turned locked tap cells into firm ones and dropped the block's layer settings, so the second
way was taken. Each error path of the DEF version was seen to stop it (a listed instance missing from the
DEF, a wrong old master, a line of two fields, each with exit code 1). The version committed was tried only on the
good list. It has not yet run on a full database; the release run is its first.

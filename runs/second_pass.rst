Top grid and review cases
=========================

This pass took the cases of the second design review through faulty copies of
the RTL, added the checks that were missing, and rebuilt the top's power grid
after its IR drop over the tiles missed the top's share. The RTL did not
change. Slacks are in ps.

Review cases
------------

Each case S1 to S6 was brought back into a copy of the RTL by the smallest edit
that shows it, and its testbench run was run on the copy. Every case failed a
run on its copy, three only after a directed check was added, and the real RTL
passed every run. ``runs/bench.rst`` (Review cases against faulty copies) lists
each edit, run and failing line. The same work gave the tile's surviving mutant
a test of its own, which now runs inside ``stores`` because sign-off takes at
most 12 runs, and settled the link words of rows 254 and 255 after a core
reset in the specification and the model.

Top grid: cause
---------------

The whole cluster sign-off on 312907e measured 2.47% of VDD at peak, against
the top's share of 1.92%, at the tiles' supply nodes. To find where the drop
arose, the top's grid was built again in variants on that run's layout and
solved by OpenROAD's grid analysis with the same per-instance power, bump feed
points and layer resistances as the sign-off run. The study is not a sign-off
check and was run only to choose the grid; its base case came within 0.02
points of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - Grid variant
     - VDD
     - VSS
     - Worst tile, VDD
   * - as built on 312907e (M7 over tiles 5 um, M8 and M9 1.6 um at 10 um)
     - 2.49%
     - not run
     - u_tile_5, 2.49%
   * - M7 over the tiles at 2.5 um
     - 2.02%
     - not run
     - u_tile_5, 2.02%
   * - M7 at 2.5 um, M8 and M9 at 5 um (1.6 um wide)
     - 1.04%
     - not run
     - u_tile_5, 1.04%
   * - M7 at 2.5 um, M8 and M9 at 5 um (1.4 um wide)
     - 1.14%
     - 1.23%
     - not split

Most of the drop lay in the spreading from the bumps over M8 and M9, not in
the cuts down to the tiles. The M8 and M9 straps of each rail are now 5 um
apart, and M7 over the tiles 2.5 um. The kit wants 1.0 um between wide straps
on M8 and M9, so they narrowed from 1.6 to 1.4 um.

Top grid: router markers
------------------------

The first layout of the new grid (bcbcfd4) routed with 480 markers left by the
router's final check, all on VSS, at y = 190.1 and 260.9 um, the edges of the
south tiles' grids::

    Violations left: 328 Cut Spacing on V7, 94 Cut Short on V7, 36 Rect Only on M7, 22 Metal Spacing on M7.

An M8 VSS strap (189.44 to 190.84 um) lay across the tile grid's edge at
190.516 um, so it took the top's stacked vias from M5 outside the edge and the
tile grid's V7 cuts inside it, too close together. The north tiles' straps
crossed their edges only by 0.16 um on the top's side, too little for a stack,
and the earlier grid crossed no edge at all. The grid stage now picks the M8
offset that leaves the tile grid edges the most room, with M8 narrowed to
1.2 um (0.126 um of room), and checks the built straps; with the earlier offset
and width the check stopped the stage::

    Error: pdn_bad.tcl, 116 pdn: an M8 strap of VSS lies across the tile grid edge at 260.636 um

Layout on 1bd9851
-----------------

The cluster was built again from the grid stage on 1bd9851, in about 25 minutes
at four threads, and routed with no router marker. Global routing left an
overflow of 3 (2 on M4, 1 on M6), which detailed routing resolved.

=====================  ==========  ========  ========  ========  ==========
stage                  cells       WNS SS    TNS SS    hold FF   router
=====================  ==========  ========  ========  ========  ==========
placement              57,280      +25.7     0         -13.3     n/a
clock tree             65,816      -48.8     -1,499.7  +5.0      n/a
global route           65,779      +28.2     0         +0.6      overflow 3
detailed route         65,779      +17.4     0         -7.3      0
hold ECO               65,809      +17.4     0         +3.1      0
=====================  ==========  ========  ========  ========  ==========

Flat timing (``make flat-timing``) passes all six runs: func setup +57.8 at SS,
hold +3.1 at FF, core clock skew 55.8 ps and insertion delay 654.8 ps at SS;
shift hold +3.1 at FF. The scan shift simulation passes through all 64 chains
of the final netlist (67,928 flops, 1,061 or 1,062 a chain).

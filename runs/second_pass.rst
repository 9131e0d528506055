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

.. image:: epc_cluster_route.png
   :alt: Routed cluster on 1bd9851: the eight tiles in the middle rows, the SRAM
         banks above and below, and the spine between the tile columns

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

Whole sign-off runs
-------------------

The tile's whole run on af7fc8d (``build/signoff_tile``, 56 minutes at six
cores) gives SIGNOFF PASS, the first for the tile. Its figures equal those of
the run on fb10eab, so ``runs/signoff.csv`` did not change::

    SIGNOFF PASS epc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

An earlier start of that run on e99c08c was stopped, because the testbench
changed under it, and one on 923efad failed ``design`` on 13 runs, where
sign-off takes at most 12; ``state_hold`` then moved into ``stores``.

The cluster's whole run on 1bd9851 (``build/signoff_cluster``, at twelve
cores) passed lock, rebuilt, size, structure, design, equiv, bench, rtl,
coverage, gatesim, mutants, lvs, drc, placement, crossings, power, parasitics,
corners, grid, exceptions, constrained, clocks, sdc, macros, routing, levels
and goals, in 3 hours 32 minutes, with setup at +11.3 ps. DRC passed on
the denser grid. The IR check measured 1.27% of VDD and 1.36% of VSS at peak,
and failed only on the pending row for the old drop, which is now removed. Two
checks failed::

    FAIL  electrical   11 of 13 items passed, 6646 s
        fail slew/func/SS: 23 pins over; worst u_core_clock_mux.u_mux/A2 0.3837 ns (at most 0.32), load_slew34523/A 0.3348 ns (at most 0.32)
    FAIL  slack        46 of 48 items passed, 6660 s
        fail hold/func/FF: -0.002004 ns (at least 0), u_sequencer_4.fetch_run$_DFF_P_/QN to u_bank_command_4.cmd_ce$_DFF_P_/D; 1 of 59575 endpoints miss, by 0.002004 ns in all
    SIGNOFF FAIL epc_cluster (not signed off): 27 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, faults, record

The slew misses lie on nets that both modes hold constant: the select of the
core clock mux, whose inverter was placed 170 um from the multiplexer, and a
branch of the scan enable tree into bank 1's write data register. The flow's
repairs and its limit report ran with the modes' constants, under which these
nets carry no transition, so they never saw them. The hold miss is one end
that the flow's ECO had left at +3.1 ps on the router's extraction. Both
misses show in both modes, slew at SS and hold at FF, and setup passed
everywhere. The run wrote the cluster's figures to ``runs/signoff.csv``, its first record
there (448 mW, 46,437 synthesized cells, 119,444 timed ends).

The ECO stage now repairs slew and load with the constants lifted, keeping 10%
of each limit in hand, and pads hold with an 8 ps margin in both modes. Run on
the routed 1bd9851 layout in a separate build folder, it resized 11 cells,
added 10 slew buffers and 2,535 hold buffers, routed 5,110 nets again with no
router marker, and left setup at +17.4 and hold at +7.9 at FF on the router's
extraction (68,324 cells).

A partial sign-off of that ECO layout (``--only electrical,slack``, out
``/var/cache/epc-build-eco/signoff_eco``, with the ECO stage as committed in
4101344) passed both checks::

    PASS  electrical   13 of 13 items passed, 3186 s
    PASS  slack        48 of 48 items passed, 3189 s
    figures: period_ns=0.9 setup_slack_ns=0.013568 hold_slack_ns=0.002832

Built again in ``build/`` on 4101344, the ECO gives the same netlist byte for
byte. Flat timing of it passes all six runs: func setup +57.8 at SS, hold +5.4
at FF in both modes, core clock skew 55.9 ps and insertion delay 654.9 ps at
SS.

So sign-off reads setup +13.6 and hold +2.8 where the flow reads +17.4 and +7.9:
the 8 ps hold margin leaves about 3 ps at sign-off. The ECO layout has not had a
whole run, so its DRC, LVS, equivalence, IR and routing checks are still to be
judged on it. ``signoff/pending`` lists no row, since every miss of the whole
run on 1bd9851 either passed there (IR) or passed on the ECO layout.

=====================================  =============  ==============
figure                                 1bd9851        ECO layout
=====================================  =============  ==============
worst slew at SS                       0.384 ns       within 0.32 ns
hold at FF, sign-off                   -2.0 ps        +2.8 ps
setup at SS, sign-off                  +11.3 ps       +13.6 ps
hold at FF, flow                       +3.1 ps        +7.9 ps
hold buffers                           6,758          9,293
cells                                  65,809         68,324
=====================================  =============  ==============

Still open
----------

- A whole run of both levels on the ECO layout, for SIGNOFF PASS at the top.
- The 2,535 extra hold buffers. Most hold ends are scan links in the
  crossbar; stitching the chains by clock-gate branch would shorten them.
- The study's per-instance power came from the 312907e run, and its figures
  are not sign-off's.

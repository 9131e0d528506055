==========
Power grid
==========

The cluster has one always-on rail pair, VDD and VSS, at 0.7 V. Supply enters
only at flip-chip bumps over the whole die and runs down the top's grid to the
tiles and SRAMs, whose own grids carry it to the cells. Static IR drop is judged
for each level by sign-off, at the peak power of one workload, and the drops of
the two levels add.


Bumps
=====

The bumps form a 50 um checkerboard of VDD and VSS, centred on the die. A bump
carries VDD where its column and row numbers add up to an even number, and VSS
elsewhere. On the current floorplan (614.3 x 530.3 um) this gives 12 columns
and 11 rows from (32.15, 15.14) um, 132 bumps, 66 of each rail (grid stage on
1bd9851).

Each bump has a 20 um pad over the M9 straps. The M9 straps of the two rails
alternate 2.5 um apart, and four straps of the bump's rail lie under each pad,
wherever it falls. Each bump is fed on these four straps at five points 4 um
apart along them, twenty feed points a bump and 1,320 a rail. The grid stage
of the cluster writes the points to ``build/epc_cluster/bumps.toml``, and
``make epc_cluster-bumps`` copies them to ``signoff/epc_cluster.bumps.toml``,
where sign-off reads them as the supply sources. Run it again after you change
the die or the grid.


Layers and straps
=================

Widths and pitches are in um. The pitch is that of one rail, and VDD and VSS
straps alternate within it.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 10 54

   * - Level
     - Layer
     - Width
     - Pitch
     - Use
   * - tile
     - M1, M2
     - 0.018
     - row
     - rails under every row, joined by vias
   * - tile
     - M5
     - 0.12
     - 2.7
     - straps over the rails
   * - tile
     - M6
     - 0.288
     - 5.4
     - straps, and the tile's supply pins
   * - top
     - M1, M2
     - 0.018
     - row
     - rails under every row of the top's own cells
   * - top
     - M5
     - 0.12
     - 2.16
     - straps over the top's rows
   * - top
     - M5
     - 0.12
     - 4.32
     - straps over each SRAM, across its M4 supply pins
   * - top
     - M7
     - 0.544
     - 2.5
     - straps over each tile, landing on its M6 straps
   * - top
     - M8
     - 1.2
     - 5
     - wide straps, power only
   * - top
     - M9
     - 1.4
     - 5
     - wide straps, power only, fed by the bumps

The vias between M6 and M7 and between M5 and M8 have a cut pitch of
0.078 um, and those between M8 and M9 0.114 um, because the default via arrays
break the kit's cut spacing. Where an M5 strap meets an M8 strap, one row of
cuts joins them, since a full array stacked through M6 and M7 breaks the kit's
M6 width and V7 enclosure rules. Neighbouring M8 or M9 straps stand 1.1 um or
more apart, over the kit's 1.0 um spacing for wide metal.

No M8 strap may lie across the edge of a tile's grid (the tile plus a 0.5 um
halo). Such a strap carries both the top's stacked vias from M5 outside the
edge and the tile grid's V7 cuts inside it, and the two break the cut spacing
(480 router markers on V7 and M7 in the first layout of the denser grid, on
bcbcfd4). The grid stage therefore picks the M8 offset that leaves the tile
edges the most room, 0.126 um on the current floorplan (1bd9851). It stops when
no offset leaves 0.1 um, and it checks the built straps against the edges. The
M8 straps are narrower than those on M9 to make that room.

The tile's grid is built by ``flow/tile/pdn.tcl`` and the top's by
``flow/cluster/pdn.tcl``.


IR budget and peak load
=======================

The specification (Power grid) limits the static drop on each rail to 3% of
the supply at 1.25 times peak power and shares it out: 0.6% to the tile and
2.4% to the top. Because static drop is linear in current, a drop at 1.25
times peak is 1.25 times the drop at peak. The maps and figures at 1.25 x peak
below are the peak results scaled by 1.25. Sign-off measures at peak, and its
limits (``ir_drop_pct``) are therefore 0.48% for the tile and 1.92% for the
top.

Sign-off does not add the levels. The sum is taken by ``make ir-maps``
(``scripts/ir_maps.py``), which adds the worst drops of both levels on each
rail at 1.25 times peak and fails when the sum is over 3%, or when a level or
rail has no results. The sum takes the worst point of each level, wherever it
lies, so it bounds the drop that any cell sees.

Peak power comes from the testbench's sustained workload (test ``workload``).
In it, all lanes of all tiles are busy in each step for ten emulated clocks,
all guards read true, and the truth tables and link words are random. Sign-off
takes the power between ``workload_start_ns`` and ``workload_end_ns``, the
figures that the run prints once its pipeline is full and before it drains (the
``[power]`` window of each sign-off configuration), at the typical corner.

Each of the 96 instruction SRAMs counts 2.0 mW at full read rate, which sign-off
adds on top of the SRAM's Liberty view. Because the kit's view already
carries clock energy and leakage, the build gives sign-off a copy of it
without power groups (``build/epc_cluster/fakeram_256x128.lib``). The 2.0 mW
is an estimate, since the abstract SRAMs carry no power data. Any IR figure of
the top, which carries the SRAMs' current, is therefore an estimate too.


Measuring the drop
==================

Each level's drop comes from sign-off's ir check, which solves the grid with
the power of each cell and writes, for each rail, the voltage at every cell's
supply terminal (``ir/NET.voltage.csv``) and the current in every grid branch
(``ir/NET.current.csv``). The tile is measured alone, fed over its M6 supply
pins. The top is measured from the bumps, with each tile drawing the power of
the tile's run at its pins.

The tile's figures come from its whole sign-off (``make epc_tile-signoff``,
out ``build/signoff_tile``), whose ``[power]`` window is the workload's peak,
and the top's from the cluster's (``make epc_cluster-signoff``, out
``build/signoff_cluster``). Then::

    make ir-maps

writes the maps of both levels to ``build/ir_maps`` and prints the worst drop
of each rail at both loads, the largest branch current, and the sum of the
levels. ``IR_TILE`` and ``IR_CLUSTER`` name other runs' ``ir`` folders.
``make test-ir-maps`` shows that the check passes on the tile alone and fails
on the test case ``tests/cases/ir_cluster_over_budget``, a top whose VDD drops
2.45% at peak.

Each map shows one rail of one level, drawn from its terminals at about
0.34 um a pixel for the tile, from black (no drop) to white (the top of the
scale), with the scale in a bar at the right edge. Both maps of a rail share
one scale, which ends just above the worst drop at 1.25 times peak, so that
the higher load shows brighter.


Measured figures
================

Drops are in percent of 0.7 V, worst point of the rail, at the peak power of
the workload window at TT. The top's drops and the sums are estimates, because
they rest on the 2.0 mW counted for each SRAM.

.. list-table::
   :header-rows: 1
   :widths: 10 8 14 14 12 42

   * - Level
     - Rail
     - At peak
     - At 1.25 x peak
     - Share
     - Run
   * - tile
     - VDD
     - 0.195% (1.36 mV)
     - 0.243% (1.70 mV)
     - 0.6%
     - tile whole sign-off in the release run on ffd649c, 25.52 mW
   * - tile
     - VSS
     - 0.189% (1.32 mV)
     - 0.236% (1.65 mV)
     - 0.6%
     - as above
   * - top
     - VDD
     - 1.266% (8.86 mV)
     - 1.582% (11.08 mV)
     - 2.4%
     - cluster whole sign-off in the release run on ffd649c, 447.7 mW
   * - top
     - VSS
     - 1.359% (9.51 mV)
     - 1.698% (11.89 mV)
     - 2.4%
     - as above
   * - sum
     - VDD
     -
     - 1.826%
     - 3.0%
     - ``make ir-maps`` in the release run on ffd649c
   * - sum
     - VSS
     -
     - 1.935%
     - 3.0%
     - as above

Both levels meet their shares, and the sums stay under 3% on both rails. The
top's worst points are still tile supply nodes, u_tile_5 for VDD at
(395.23, 304.47) um and u_tile_6 for VSS at (541.30, 226.14) um. The largest
branch current is 7.1 mA, on an M9 strap next to a VDD bump (``make ir-maps``
in the release run on ffd649c, whose figures and maps repeat those of the run
on 7357e48 byte for byte, and those of the runs on 1bd9851 and af7fc8d to the
last digit given).

The earlier grid (M7 over the tiles at 5 um, M8 and M9 at 10 um) dropped 2.47%
of VDD at the tiles' supply nodes in the whole run on 312907e. A study on that
layout, in which the grid was rebuilt in variants and solved with the same
per-instance power and feed points, showed that most of that drop lay in the
spreading from the bumps over M8 and M9 (run record *Top grid and review
cases*).

The tile's worst points lie in the top rows along the north edge, where the
instruction word's input and hold buffers are packed (VDD at (30.00, 67.77) um,
VSS at (29.67, 67.50) um). These points were read from the tile's whole
sign-off in the release run on ffd649c.

Maps of the top
---------------

Each tile is drawn as one grey box, because the top's solve sees a tile as one
load at its supply pins. The maps of the tile below show what lies inside. The
maps of the top are estimates, like the top's drops above.

.. figure:: images/cluster_VDD_peak.png

   Top, VDD at peak (cluster whole sign-off in the release
   run on ffd649c, ``build/signoff_cluster``), 0 to 20 mV. North is up.

.. figure:: images/cluster_VDD_125.png

   Top, VDD at 1.25 x peak, the peak map scaled by 1.25, 0 to 20 mV.

.. figure:: images/cluster_VSS_peak.png

   Top, VSS at peak (cluster whole sign-off in the release
   run on ffd649c, ``build/signoff_cluster``), 0 to 20 mV.

.. figure:: images/cluster_VSS_125.png

   Top, VSS at 1.25 x peak, the peak map scaled by 1.25, 0 to 20 mV.

The drop of the top is highest at the tiles' supply nodes and in the channel
between the two rows of tiles, where the densest load lies farthest from the
bumps, and lowest over the SRAM banks.

Maps of the tile
----------------

.. figure:: images/tile_VDD_peak.png

   Tile, VDD at peak (tile whole sign-off in the release run on
   ffd649c, ``build/signoff_tile``),
   0 to 2 mV. North is up.

.. figure:: images/tile_VDD_125.png

   Tile, VDD at 1.25 x peak, the peak map scaled by 1.25, 0 to 2 mV.

.. figure:: images/tile_VSS_peak.png

   Tile, VSS at peak (tile whole sign-off in the release run on
   ffd649c, ``build/signoff_tile``),
   0 to 2 mV.

.. figure:: images/tile_VSS_125.png

   Tile, VSS at 1.25 x peak, the peak map scaled by 1.25, 0 to 2 mV.

The drop is spread thinly over the rails between the M5 straps, with its
highest values along the north edge. The worst cell sees 1.7 mV at 1.25 times
peak.

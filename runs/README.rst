Runs
====

Every run that decided something is listed here, newest last, with the commit
that it ran on. Slacks are in ps at SS for setup (WNS, TNS) and at FF for hold,
from the flow's own timing unless the stage says sign-off. Overflow is the
global router's, and DRC the detailed router's violation count. Area is the
standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 9 13 14 8 8 8 8 6 10 16

   * - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - c0449a8
     - tile
     - synthesis, 20 to 28 lanes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,294 at 24
     - Trial synthesis in the specification
   * - a9b0be2
     - tile
     - placement, ideal clocks
     - +106.2
     - 0
     - -1.7
     - n/a
     - n/a
     - 6,027
     - Tile routing and sign-off
   * - 0fbc70c
     - tile
     - clock tree
     - +72.9
     - 0
     - +5.6
     - n/a
     - n/a
     - 6,432
     - Tile routing and sign-off
   * - 0fbc70c
     - tile
     - global route
     - +57.9
     - 0
     - +4.6
     - 0
     - n/a
     - 6,432
     - Tile routing and sign-off
   * - 0fbc70c
     - tile
     - detailed route, extracted
     - +55.6
     - 0
     - +5.0
     - 0
     - 0
     - 6,432
     - Tile routing and sign-off
   * - 0fbc70c
     - tile
     - whole sign-off (FAIL: testbench, record)
     - +66.6
     - 0
     - +4.9
     - 0
     - 0
     - 6,432
     - Tile routing and sign-off
   * - 20defdb
     - tile
     - detailed route, extracted, M5 instruction pins
     - +57.8
     - 0
     - +5.2
     - 0
     - 0
     - n/a
     - Cluster routing and sign-off
   * - 8fef18f
     - cluster
     - placement, scan outputs at the spine
     - -46.9
     - -183.1
     - n/a
     - 115,135
     - n/a
     - n/a
     - Cluster placement
   * - 8fef18f
     - cluster
     - placement, schedule fence
     - +29.6
     - 0
     - n/a
     - 8.1x estimate
     - n/a
     - n/a
     - Cluster placement
   * - 8fef18f
     - cluster
     - placement, routability driven
     - -6.1
     - -12.2
     - n/a
     - 760
     - n/a
     - n/a
     - Cluster placement
   * - 8fef18f
     - cluster
     - placement, reset synchronizers fixed
     - +9.0
     - 0
     - -11.5
     - 231
     - n/a
     - 10,470
     - Cluster placement
   * - 6b4471f
     - tile
     - detailed route, M5 instruction pins
     - +57.8
     - 0
     - +5.2
     - 0
     - 0
     - 6,385
     - Cluster routing and sign-off
   * - 6b4471f
     - cluster
     - placement, channels within 10 um
     - +12.2
     - 0
     - -10.9
     - n/a
     - n/a
     - 10,376
     - Cluster routing and sign-off
   * - 6b4471f
     - cluster
     - clock tree, skew unbounded
     - -25.7
     - -51.5
     - +9.9
     - n/a
     - n/a
     - 12,090
     - Cluster routing and sign-off
   * - 6b4471f
     - cluster
     - clock tree, SRAMs buffered, 40 ps skew
     - -37.3
     - -163.8
     - +10.0
     - n/a
     - n/a
     - 12,220
     - Cluster routing and sign-off
   * - 6b4471f
     - cluster
     - global route
     - +0.9
     - 0
     - +0.3
     - 0
     - n/a
     - 13,592
     - Cluster routing and sign-off
   * - 6b4471f
     - cluster
     - detailed route, extracted
     - -10.1
     - -10.1
     - -1.3
     - 0
     - 0
     - 13,592
     - Cluster routing and sign-off
   * - 6b4471f
     - cluster
     - whole sign-off, stopped in DRC (FAIL: equiv, rtl, crossings, lvs)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,592
     - Cluster routing and sign-off

The first three cluster rows ran on working copies of the floorplan and placement scripts, which 8fef18f then committed in their last form. The rows on 6b4471f ran on the working copy of the floorplan and back-end scripts that the next commit holds. The cluster's placement runs used the views of the placed tile. The overflow
figures of the cluster come from a separate global route with a 0.3 layer
adjustment, as its record explains.

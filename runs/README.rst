Runs
====

Every run that decided something is listed here, newest last, with the commit
that it ran on. Slacks are in ps at SS for setup (WNS, TNS) and at FF for hold,
from the flow's own timing unless the stage says sign-off or flat timing.
Overflow is the global router's on the real tracks, and DRC the detailed
router's violation count. Area is the standard-cell area in um2.

Every result was built from an empty build folder by ``make`` on the commits
named. The records ``epc_cluster_place.rst``, ``epc_tile_route.rst`` and
``epc_cluster_route.rst`` tell how the floorplans, the tile's pins and the first
routed cluster were reached; the commits that they name belong to an earlier
history of this repository that was not kept, and their figures are superseded
by the rows below, which the records ``first_pass.rst``, ``second_pass.rst``
and ``closure.rst`` explain.

.. list-table::
   :header-rows: 1
   :widths: 9 9 22 8 8 8 8 6 9 13

   * - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - ae1d4ec
     - tile
     - synthesis, 24 lanes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,294
     - First full pass
   * - ae1d4ec
     - tile
     - placement, ideal clocks
     - +105.2
     - 0
     - -1.6
     - n/a
     - n/a
     - 6,035
     - First full pass
   * - ae1d4ec
     - tile
     - clock tree
     - +75.8
     - 0
     - +5.9
     - n/a
     - n/a
     - 6,385
     - First full pass
   * - ae1d4ec
     - tile
     - global route
     - +58.2
     - 0
     - +3.0
     - 0
     - n/a
     - 6,385
     - First full pass
   * - ae1d4ec
     - tile
     - detailed route, extracted
     - +57.8
     - 0
     - +5.2
     - 0
     - 0
     - 6,385
     - First full pass
   * - fb10eab
     - tile
     - whole sign-off (FAIL: record only)
     - +69.9
     - 0
     - +5.0
     - 0
     - 0
     - 6,385
     - First full pass
   * - fb10eab
     - cluster
     - placement
     - +20.4
     - 0
     - -12.8
     - n/a
     - n/a
     - 10,528
     - First full pass
   * - fb10eab
     - cluster
     - clock tree, misses only padded
     - -15.3
     - -27.0
     - +5.0
     - n/a
     - n/a
     - 11,427
     - First full pass
   * - fb10eab
     - cluster
     - global route
     - +20.7
     - 0
     - +0.8
     - 0
     - n/a
     - 11,502
     - First full pass
   * - fb10eab
     - cluster
     - detailed route, extracted
     - +41.7
     - 0
     - -4.3
     - 0
     - 0
     - 11,502
     - First full pass
   * - fb10eab
     - cluster
     - hold ECO, extracted
     - +41.7
     - 0
     - +3.2
     - n/a
     - 0
     - 11,503
     - First full pass
   * - fb10eab
     - cluster
     - flat timing (FAIL: shift hold -286.2)
     - +57.8
     - 0
     - +3.2
     - n/a
     - n/a
     - n/a
     - First full pass
   * - 9531dbd
     - cluster
     - clock tree, ring tree balanced
     - -133.5
     - -5,925.3
     - +5.0
     - n/a
     - n/a
     - 11,579
     - First full pass
   * - 9531dbd
     - cluster
     - global route
     - +18.8
     - 0
     - +0.9
     - 0
     - n/a
     - 11,652
     - First full pass
   * - 9531dbd
     - cluster
     - detailed route, extracted
     - +17.0
     - 0
     - -0.2
     - 0
     - 0
     - 11,652
     - First full pass
   * - 9531dbd
     - cluster
     - hold ECO, extracted
     - +17.0
     - 0
     - +3.2
     - n/a
     - 0
     - 11,652
     - First full pass
   * - 9531dbd
     - cluster
     - flat timing, func and shift, SS TT FF
     - +57.8
     - 0
     - +3.2
     - n/a
     - n/a
     - n/a
     - First full pass

   * - 312907e
     - cluster
     - whole sign-off, stopped after 122 min (FAIL: drc)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,652
     - First full pass
   * - c0b9fda
     - cluster
     - placement, one-cut M5-M8 stacks
     - +30.1
     - 0
     - -13.8
     - n/a
     - n/a
     - 10,484
     - First full pass
   * - c0b9fda
     - cluster
     - clock tree
     - -157.7
     - -5,792.7
     - +5.0
     - n/a
     - n/a
     - 11,321
     - First full pass
   * - c0b9fda
     - cluster
     - global route
     - +21.6
     - 0
     - +0.5
     - 0
     - n/a
     - 11,323
     - First full pass
   * - c0b9fda
     - cluster
     - detailed route, extracted
     - +37.4
     - 0
     - -11.1
     - 0
     - 0
     - 11,323
     - First full pass
   * - c0b9fda
     - cluster
     - hold ECO, extracted
     - +37.4
     - 0
     - +3.1
     - n/a
     - 0
     - 11,325
     - First full pass
   * - c0b9fda
     - cluster
     - flat timing, func and shift, SS TT FF
     - +57.8
     - 0
     - +2.8
     - n/a
     - n/a
     - n/a
     - First full pass
   * - a82e06f
     - cluster
     - partial sign-off of the c0b9fda layout: drc, lvs, crossings and 7 more pass; timing and IR not reached
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,325
     - First full pass
   * - af7fc8d
     - tile
     - whole sign-off: SIGNOFF PASS
     - +69.9
     - 0
     - +5.0
     - n/a
     - 0
     - 6,385
     - Top grid and review cases
   * - bcbcfd4
     - cluster
     - detailed route, denser top grid
     - +28.8
     - 0
     - 0.0
     - 4
     - 480
     - 11,484
     - Top grid and review cases
   * - 1bd9851
     - cluster
     - placement
     - +25.7
     - 0
     - -13.3
     - n/a
     - n/a
     - 10,399
     - Top grid and review cases
   * - 1bd9851
     - cluster
     - clock tree
     - -48.8
     - -1,499.7
     - +5.0
     - n/a
     - n/a
     - 11,324
     - Top grid and review cases
   * - 1bd9851
     - cluster
     - global route
     - +28.2
     - 0
     - +0.6
     - 3
     - n/a
     - 11,316
     - Top grid and review cases
   * - 1bd9851
     - cluster
     - detailed route, extracted
     - +17.4
     - 0
     - -7.3
     - 3
     - 0
     - 11,316
     - Top grid and review cases
   * - 1bd9851
     - cluster
     - hold ECO on the routed database
     - +17.4
     - 0
     - +3.1
     - n/a
     - 0
     - 11,318
     - Top grid and review cases
   * - 1bd9851
     - cluster
     - flat timing, func and shift, SS TT FF
     - +57.8
     - 0
     - +3.1
     - n/a
     - n/a
     - n/a
     - Top grid and review cases
   * - 1bd9851
     - cluster
     - whole sign-off: slew at SS and one hold end at FF fail, IR 1.27% and 1.36% passes
     - +11.3
     - 0
     - -2.0
     - n/a
     - 0
     - 11,318
     - Top grid and review cases
   * - 4101344
     - cluster
     - ECO stage on the 1bd9851 layout: slew repair, 8 ps hold margin
     - +17.4
     - 0
     - +7.9
     - n/a
     - 0
     - 11,503
     - Top grid and review cases
   * - 4101344
     - cluster
     - partial sign-off of that ECO layout: electrical and slack pass
     - +13.6
     - 0
     - +2.8
     - n/a
     - n/a
     - 11,503
     - Top grid and review cases
   * - 4101344
     - cluster
     - flat timing of the ECO layout, func and shift, SS TT FF
     - +57.8
     - 0
     - +5.4
     - n/a
     - n/a
     - n/a
     - Top grid and review cases
   * - dc16e82
     - tile
     - whole sign-off: SIGNOFF PASS, outline goal 9,405.8 um2
     - +69.9
     - 0
     - +5.0
     - n/a
     - 0
     - 6,385
     - Closure
   * - f176f40
     - cluster
     - whole sign-off of the 4101344 layout: stopped by the out-of-memory killer after 15 checks had passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,503
     - Closure
   * - f176f40
     - cluster
     - own checks on the 4101344 layout: flat timing, scan shift, reset, floorplan, Vt, BIST on the final netlists pass
     - +57.8
     - 0
     - +5.4
     - n/a
     - n/a
     - n/a
     - Closure
   * - 02c72fc
     - cluster
     - ECO stage, chains in clock tree order, SRAM clocks moved up the tree, 8 ps margin: 1,358 hold buffers
     - +25.3
     - 0
     - +8.1
     - n/a
     - 0
     - 10,780
     - Closure
   * - 5b3bb4d
     - cluster
     - ECO stage with the 12 ps hold margin: 1,597 hold buffers
     - +25.2
     - 0
     - +12.1
     - n/a
     - 0
     - 10,798
     - Closure
   * - 1e585fd
     - both
     - CI from a fresh clone: passed, 5b3bb4d layout rebuilt byte for byte, flat timing 6 of 6 (cluster)
     - +57.8
     - 0
     - +5.4
     - n/a
     - 0
     - 10,798
     - Closure
   * - 7357e48
     - both
     - release run, make signoff from a fresh clone: tile SIGNOFF PASS, cluster SIGNOFF FAIL on the record check only, own checks 9 of 9 pass
     - +22.5
     - 0
     - +6.7
     - n/a
     - 0
     - 10,798
     - Release run
   * - a844b07
     - cluster
     - flow with the scan clock repeaters switched on (not committed on), to the hold ECO: 1,047 hold buffers (1,597 off); not signed off
     - +9.6
     - 0
     - +12.1
     - n/a
     - 0
     - 10,752
     - Closure
   * - ffd649c
     - both
     - release 1.0, make signoff from a fresh clone: SIGNOFF PASS at both levels, own checks 9 of 9 pass (cluster sign-off slacks)
     - +22.5
     - 0
     - +6.7
     - n/a
     - 0
     - 10,798
     - Release run
   * - 8706f49
     - tile
     - routed, store clock gates, hold budget 0.10 ns, no port buffers on the instruction inputs; whole sign-off stopped after electrical failed (port buffers), so the measure was dropped
     - +55.0
     - 0
     - +5.3
     - n/a
     - 0
     - 6,110
     - Power and area recovery
   * - 20d8b79
     - tile
     - whole sign-off: 27 passed, record failed on the 1.0 figures; 16.86 mW, 43,290 cells, 281 hold buffers (sign-off slacks)
     - +93.9
     - 0
     - +3.7
     - n/a
     - 0
     - 6,230
     - Power and area recovery
   * - 20d8b79
     - cluster
     - to the hold ECO with the tree as in 1.0: flat skew 143.2 ps, insertion 689.3 ps; 1,524 hold buffers
     - +33.1
     - 0
     - +12.1
     - n/a
     - 0
     - 10,789
     - Power and area recovery
   * - 084429e
     - cluster
     - to the hold ECO, trunks on M6 and M7 and balanced ends: flat skew 61.6 ps, insertion 615.2 ps, 60,164 cells, 1,430 hold buffers (flow slacks)
     - +37.7
     - 0
     - +12.0
     - n/a
     - 0
     - 10,771
     - Power and area recovery
   * - 0e3e53e
     - tile
     - routed, stores in groups of 32 bits, synthesis at high effort: 66.64% placed, 39,950 cells, 434 hold buffers, 17.60 mW, sign-off setup +51.1 ps, hold +5.7 ps (flow slacks)
     - +40.5
     - 0
     - +5.8
     - n/a
     - 0
     - 6,077
     - Power and area recovery
   * - cc11370
     - cluster
     - to the hold ECO, SRAM clocks through taps after the balance, tiles trimmed: flat skew 65.8 ps, insertion 567.6 ps, 59,638 cells, 1,229 hold buffers; sign-off setup +34.5 ps, hold +7.3 ps, 243.8 mW (flow slacks); built again by CI on 71e670c, byte for byte
     - +40.9
     - 0
     - +12.0
     - n/a
     - 0
     - 10,722
     - Power and area recovery
   * - 282e30f
     - tile
     - whole sign-off of the layout of 0e3e53e: SIGNOFF PASS, setup +51.1 ps at SS, hold +5.7 ps at FF, 17.60 mW, IR 0.152% VDD and 0.144% VSS, 39,950 cells, 434 hold buffers
     - +51.1
     - 0
     - +5.7
     - n/a
     - 0
     - 6,077
     - Ring bridge across a core reset
   * - 1778abf
     - cluster
     - to the hold ECO, ring bridge holds its acknowledge payload after a core reset: 59,403 cells, 994 hold buffers, flat skew 71.7 ps, insertion 602.4 ps, flat setup +27.0 ps, hold +5.8 ps; whole sign-off stopped after crossings failed (``request_q`` last in a scan segment before ``u_tile_2``)
     - +27.0
     - 0
     - +12.1
     - 0
     - 0
     - 10,698
     - Ring bridge across a core reset
   * - 282e30f
     - cluster
     - to the hold ECO, no scan segment ends on a flop that feeds a synchronizer: 59,667 cells, 1,069 hold buffers, flat skew 74.6 ps, insertion 604.5 ps, flat setup +40.5 ps, hold +5.8 ps; whole sign-off killed by the out-of-memory killer after 29 checks, all passed but electrical (no buffer at ``ring_in_valid``)
     - +38.7
     - 0
     - +12.1
     - 0
     - 0
     - 10,750
     - Ring bridge across a core reset
   * - 548126b
     - cluster
     - hold ECO again, four input port buffers put back: 59,671 cells, 1,069 hold buffers, flat setup +40.5 ps, hold +5.8 ps, skew 74.6 ps; sign-off ``--only``: equivalence, LVS and DRC pass, electrical, slack, routing and clocks not reported at this commit
     - +38.7
     - 0
     - +12.1
     - 0
     - 0
     - 10,750
     - Ring bridge across a core reset
   * - 5c159f5
     - both
     - release 1.1, make signoff from a fresh clone: SIGNOFF PASS at both levels, own checks 9 of 9 pass, layouts of 548126b byte for byte; cluster sign-off setup +72.2 ps, hold +1.1 ps, 386.85 mW, IR 0.881% / 0.946%
     - +72.2
     - 0
     - +1.1
     - 0
     - 0
     - 10,750
     - Release run
   * - eb86612
     - both
     - testbench only (``counter_carry`` in run ``ring``), layouts rebuilt by ``make``; sign-off ``--only lock,design,bench,coverage,mutants`` passed at both levels (cluster mutants 29 of 30 and 19 of 20, survivors 22 and 96; tile 29 of 30 and 20 of 20, survivor 3), ``--only gatesim`` 24 of 24 at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Testbench runs

The tile rows ran again at ab7c0a1, whose tool layer changed every stage's
stamp, with the same figures. The hold ECO row on fb10eab ran the working copy
of ``flow/cluster/eco.tcl`` before 9531dbd added its shift-mode step. Flat
timing gives the worst setup at SS and the worst hold over both modes and all
corners. The c0b9fda rows were built in a second build folder
(``/var/cache/epc-build-next``), with the tile taken from the same commits and
byte for byte the same as the tile in ``build/``.

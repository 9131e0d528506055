Power and area recovery
=======================

This record covers the work from release 1.0 (ffd649c) toward release 1.1:
power and cells taken out of both levels on the 1.0 outline, with the pins,
the grid and the function unchanged. Each measure was judged by a layout and
a sign-off run of the checks that it touches, then kept or dropped with its
figures. Release 1.1 is not yet made: its release run (``make signoff`` from a
fresh clone of the release commit) has not been run.

Where the power goes in 1.0
---------------------------

``scripts/power_classes.py`` sorts the instance table of a sign-off power run
(``power/instances.tsv``) into classes by cell and instance name and holds
their sum to the run's ``power_mw``. On the release run of ffd649c:

==============================  ==========  ==========
Tile class                      Cells       mW
==============================  ==========  ==========
Logic                           32,404      5.12
Instruction register flops      1,536       4.35
Net store flops                 3,072       4.17
Clock buffers                   366         3.67
State store flops               1,536       2.13
Hold buffers                    3,692       1.71
Repair buffers                  1,551       1.67
Port buffers                    1,623       1.46
Other flops                     264         0.70
Clock gates                     48          0.54
Total                           46,092      25.52
==============================  ==========  ==========

The store flops took 6.30 mW, nearly all of it their clock pins (4,608 flops
at 1.36 uW each): one gate per lane clocked all 192 store bits on every
executed step, and a step writes at most three of them. ``make
hold-classes-tile`` put 3,470 of the 3,692 hold buffers on the instruction
words' paths from ``instr_word`` to the instruction registers, whose hold
budget was 0 ns (bare slack -26.7 ps at FF).

The cluster's 447.7 mW are 192 mW of SRAM estimate, 204.2 mW of tiles
(8 x 25.52) and 51.5 mW of the top's own instances: 31.6 mW switched on the
SRAMs' output nets, 8.0 mW in 1,877 clock buffers, 6.4 mW in 16,670 flops,
2.7 mW in repair buffers, 2.3 mW of logic, 0.4 mW in 385 clock gates and
0.2 mW in 1,597 hold buffers. Most of what can be recovered is therefore in
the tile, where each milliwatt counts eight times.

Tile
----

Store clock gates (412445e). Each lane's stores are clocked in twelve groups
of 16 bits, eight of the net store and four of the state store, each behind a
clock gate that opens only when the executed step writes an address of the
group. The output flops keep the ``exec`` gate. A closed group holds what the
write would have left, so the function is unchanged, and the locked testbench
passed unchanged (``signoff run --only lock,design,bench`` on the tile). The
tile takes 336 clock gates in place of 48, and 939 more synthesized cells
(39,869).

Instruction words' hold budget (ea152b0). The SRAM's word changes no earlier
than its clock-to-output, 0.196 ns at the typical-only view's early derate, so
the tile's hold budget on ``instr_word`` is 0.10 ns in both modes, in the SDC
and in the sign-off port budget. The rest covers the spread between the bank's
clock and the tile's registers, which the cluster's sign-off times with the
tile's view and flat timing times cell by cell: in ``make flat-timing`` on
084429e the worst of these paths holds +58.7 ps at SS, and none is among the
five worst crossing paths at FF, which start at +12.3 ps.

Outline (8706f49). The tile flow sized its core from the netlist, and the
added gates grew the die to 137.70 x 69.93 um. The core is now fixed at the
frozen 2,480 sites by 248 rows, which gives the 1.0 die of 136.08 x 69.12 um;
the 1,625 signal pins of the abstract came out at the same places as in 1.0.

Dropped: port buffers off the instruction inputs (8706f49, taken back in
20d8b79). Each bit loads one register below its pin, so the buffers seemed
idle, and without them the tile read 15.75 mW and 41,826 cells. The whole run
of that tile failed ``electrical``::

    FAIL  electrical   12 of 13 items passed, 570 s
            fail port_buffers: 1536 ports meet logic with no buffer or pad between: instr_word[0], ...

since sign-off asks for a buffer at each port that switches. The buffers are
back.

The chains were not ordered by clock branch in the tile: with the hold budget
above, the scan links keep 248 of the 281 hold buffers, under the target.

The whole sign-off run of the tile of 20d8b79 (``signoff run
signoff/epc_tile.toml -j 6``, 2026-12-23, 63 minutes) passed 27 checks and
failed only ``record``, whose figures are those of 1.0 until a run with
``--record`` renews them::

    figures: ... synth_cells=39869 die_area_um2=9405.8 core_area_um2=8967.3 cell_area_um2=6230.4 wire_length_um=2.5856e+05 power_mw=16.862 period_ns=0.9 setup_slack_ns=0.093909 hold_slack_ns=0.003739 timed_endpoints=26390 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL epc_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

==============================  ==================  ==================
Tile class                      1.0 cells, mW       20d8b79 cells, mW
==============================  ==================  ==================
Logic                           32,404   5.12       33,097   5.52
Instruction register flops      1,536    4.35       1,536    4.28
Net store flops                 3,072    4.17       3,072    0.64
State store flops               1,536    2.13       1,536    0.09
Other flops                     264      0.70       264      0.70
Clock buffers                   366      3.67       176      1.85
Clock gates                     48       0.54       336      0.94
Repair buffers                  1,551    1.67       1,368    1.48
Port buffers                    1,623    1.46       1,624    1.31
Hold buffers                    3,692    1.71       281      0.05
Total                           46,092   25.52      43,290   16.86
==============================  ==================  ==================

``make hold-classes-tile`` on that tile: 21 hold buffers on the instruction
registers' scan links, 129 on the net stores', 76 on the state stores', 22 on
other flops' and 33 on other functional ends; none on the instruction words.

Cluster
-------

Scan clock buffers (9a52cc8). ``scan_clock_repeaters`` is 1, so the tree
stage's shift-mode hold repair no longer pads against the bare ``scan_clk``
wire (record *Closure*, Scan clock to the muxes). Its guard is seen to fail on
a placed cluster whose core mux has its scan input on another net (``make
test-scan-clock``, 0d2764b). Its nets had the names of its cells
(``scan_clock_core_0``), which the simulator passed with a warning after the
scan shift's PASS line, so that ``make scan-sim-cluster`` failed, and which
stopped sign-off's netlist reader; they are renamed (084429e).

Tree builder (8c543fa, b703401). With the new tile's views the builder copied
the ring clock mux five times (CTS-0908) and moved the core mux's scan input
off the port net, where the guard above stopped the stage: it now makes no
copies. At a skew bound of 40 ps it kept back 63 ps for routing and said that
about 74 ps leaves it room (CTS-0911); at 75 ps the tree came 40 ps earlier.

The tree's ends. With the new tile the same flow gave trees whose flat skew
was 143 ps at SS (the bound is 90): the schedule table's rows and a bank strip
reached their flops up to 100 ps after the median of the top's registers, and
the tiles' registers came 40 to 90 ps before it. The crossing stages were small
buffers driving long wires into the bank strips, loaded further by the SRAM
clocks' moves. ``flow/cluster/clock_balance.tcl`` (94e80e2), after those
moves, feeds branches late by more than 15 ps from a level higher up, puts
BUFx4 chains in front of early branches, and puts a chain at each tile's clock
pin that brings the pin's arrival plus the view's insertion delay (189 ps at
SS) to the median. The clock trunks go on M6 and M7. Trials, each the flow to
the hold ECO and then ``make flat-timing`` (func, SS):

==================================================  ===========  ===========  =======
Trial (the new tile in every one)                   Skew, ps     Insertion    Cells
==================================================  ===========  ===========  =======
1.0 release run (1.0 tile)                          69.6         659.4        60,385
Tree as in 1.0                                      143.2        689.3        59,735
Leaf slew aim 45 ps (judged at the tree stage)      n/a          733.2 mean   n/a
Tree built without timing (at the tree stage)       n/a          755.5 mean   n/a
Trunks on M6 and M7                                 155.8        634.9        60,233
Trunks on M6 and M7, skew bound 75 ps               118.0        572.1        60,268
The same with late branches pulled up and tiles     84.8         616.3        60,231
delayed
The same with early branches delayed too          61.6         615.2        60,164
==================================================  ===========  ===========  =======

At TT and FF the last trial's skew is 54.4 and 51.7 ps (bounds 70 and 60). A
second pass that upsized the highest buffer of every late subtree made the
latest register later (726.8 to 740.6 ps at the tree stage) and was dropped.

Hold buffers at the top (``make hold-classes`` on the 084429e layout): 1,430
against the target of 1,100, down from 1,597 in 1.0:

=========================  =====  =====
Class                      1.0    1.1
=========================  =====  =====
Scan, crossbar schedule    477    426
Scan, block tables         45     42
Scan, write data           30     30
Scan, other top flops      97     79
Scan into tiles            3      6
SRAM address               4      27
SRAM write data            4      286
SRAM controls              15     70
Tile inputs                0      12
Other functional           922    452
Total                      1,597  1,430
=========================  =====  =====

The scan clock buffers took the "other functional" class from 922 to 452.
The SRAM input classes grew from 23 to 383: the balancing pulls late bank
strip branches up after the SRAM clocks have been set against their input
registers, so those registers launch earlier and the SRAMs' 50 ps input hold
needs buffers. Balancing first and moving the SRAM clocks after it is the
next attempt; it has not been run.

Own checks on 084429e
---------------------

.. image:: epc_cluster_084429e.png
   :alt: Routed cluster of 084429e, drawn by OpenROAD from its final DEF

.. image:: epc_tile_084429e.png
   :alt: Routed tile of 084429e, drawn by OpenROAD from its DEF

On the build of 084429e: ``make flat-timing`` passed 6 of 6 runs (func SS:
setup +80.6 ps, hold +22.0 ps, skew 61.6 ps, insertion 615.2 ps; FF: hold
+5.9 ps, skew 51.7 ps), and so did the scan shift through the tile's 8 and
the cluster's 64 chains, the four-state reset check, the cluster's floorplan
check, the Vt check, the scan clock guard's test, and the BIST (``bist`` and
``bist_stuck``) on the final netlists. The tile's floorplan check failed::

    utilization
      43987 cells, 6209.4 um2 on a core of 133.920 x 66.960 um: 69.24%, band 60% to 68%
      FAIL utilization 69.24% lies outside 60% to 68%

The added clock gates and their enables raise the synthesized area by
141 um2 (5,293.8 to 5,434.5 um2) on the frozen outline. Two trials of the
tile's placement: net stores in groups of 32 bits gave 68.03%, and with one
gate for the whole state store 68.14% (the placement's repairs moved more than
the RTL saved). The row stands in ``signoff/pending``.

Second round: the tile's utilization and the cluster's tree
----------------------------------------------------------

CI on dd1b872 failed in the tile's floorplan check on the real design
(69.24%, as above), after 3,524 s. The tile's placement log showed the
cause of most of the gap to 1.0: in 1.0 the setup repair at placement
resized 3,402 cells, 2,328 of them down, since some ends fell short of the
slack that it keeps in hand; with the clock gates the tile met that slack at
once, and nothing was sized down. Trial layouts of the tile (the floorplan
check's figure, taps included; setup of the routed flow at SS):

=============================================  ===========  ==========  ==========
Tile trial (store groups, synthesis effort)    Synthesized  Placed      Setup, ps
=============================================  ===========  ==========  ==========
16 bits, medium (084429e)                      5,434.5 um2  69.24%      +80.6
16 bits, medium, slack spent on area           5,434.5      68.95%      +39.4
32 bits, medium, slack spent on area           5,352.7      68.01%      +32.9
16 bits, high                                  n/a          68.09%      +54.3
16 bits, high, slack spent on area             n/a          68.15%      +26.4
32 bits, high, slack spent on area             5,227.0      66.73%      +28.1
32 bits, high (cb68e16, 0e3e53e)               5,227.0      66.64%      +40.5
=============================================  ===========  ==========  ==========

("Slack spent on area" is the placer's and repair's setting that gives slack
beyond the target to area and power; at high effort it gained nothing.) The
stores are now clocked in six groups of 32 bits (cb68e16, an RTL change whose
reason is the floorplan check's report), and the tile is synthesized at high
effort (0e3e53e). The locked testbench passes unchanged on that RTL
(``signoff run --only lock,design,bench`` on the tile, ``--only bench`` on the
cluster). On the trial layout of those commits, ``signoff run --only
power,slack`` on the tile::

    PASS  slack        30 of 30 items passed, 546 s
    PASS  power        3 of 3 items passed, 2763 s
    figures: power_mw=17.597 period_ns=0.9 setup_slack_ns=0.051074 hold_slack_ns=0.005675

==============================  ==================  ==================  ==================
Tile class                      1.0 cells, mW       20d8b79 cells, mW   0e3e53e cells, mW
==============================  ==================  ==================  ==================
Logic                           32,404   5.12       33,097   5.52       29,598   5.22
Instruction register flops      1,536    4.35       1,536    4.28       1,536    4.36
Net store flops                 3,072    4.17       3,072    0.64       3,072    1.20
State store flops               1,536    2.13       1,536    0.09       1,536    0.17
Other flops                     264      0.70       264      0.70       264      0.73
Clock buffers                   366      3.67       176      1.85       264      2.05
Clock gates                     48       0.54       336      0.94       192      1.02
Repair buffers                  1,551    1.67       1,368    1.48       1,431    1.48
Port buffers                    1,623    1.46       1,624    1.31       1,623    1.33
Hold buffers                    3,692    1.71       281      0.05       434      0.05
Total                           46,092   25.52      43,290   16.86      39,950   17.60
==============================  ==================  ==================  ==================

(``scripts/power_classes.py`` on each run's ``power/instances.tsv``, the sum
meeting the run's ``power_mw``.) ``make hold-classes-tile`` on that layout:
434 hold buffers, 403 of them on scan links, none on the instruction words.

With that tile, the cluster's flow of 084429e gave a tree whose flat skew
failed its bounds (178.7 / 117.8 / 87.7 ps at SS/TT/FF against 90 / 70 /
60). The top's registers came in two groups, 540 to 600 ps and 660 to 723 ps
at SS after the tree stage. Tracing a late schedule row's clock showed the
cause: stages of 75 to 115 ps high in the tree, on nets to which the SRAM
clocks' moves had joined their buffers, each with its wire to the SRAM; the
balance could not pull the rows up (239 moves taken back each round). Trials,
each the flow from the same placement to the hold ECO, then ``make
hold-classes`` and ``make flat-timing`` (func, SS):

==================================================  =========  =======  ========  ==========
Cluster trial (tile of 0e3e53e in every one)        Hold bufs  Cells    Skew, ps  Insertion
==================================================  =========  =======  ========  ==========
1.0 release run                                     1,597      60,385   69.6      659.4
084429e (its own tile)                              1,430      60,164   61.6      615.2
Tree stage of 084429e                               1,645      61,296   178.7     n/a
Balance before the SRAM clocks' moves               1,734      61,000   n/a       n/a
SRAM clocks through tap buffers                     2,105      60,594   n/a       n/a
Taps, and a balance round taken back whole where    1,620      60,158   63.9      565.0
it made the latest register later
The same with a hold floor at the tiles' pins       1,529      60,226   n/a       n/a
The same, balance first (4c507ca)                   1,260      59,776   70.2      570.0
The same, tiles trimmed to the median (cc11370)     1,229      59,638   65.8      567.6
==================================================  =========  =======  ========  ==========

The tap buffers stop the SRAM clocks' wires from loading the tree's upper
nets. Without the floor, 299 to 535 hold buffers went onto the tiles'
instruction pins: the SRAM's typical-only view keeps its clock to output at
SS, where the tile's view holds its pins about 200 ps, so an SRAM clocked far
ahead of its tile misses hold there, and the tiles' delay cells came after
the SRAM clocks had been set. With the balance first, the floor sees the
tiles' final clocks, and the class is empty. The last trial's tiles sit at
557.9 to 564.7 ps against the median's 558.2, where whole delay cells of 26
to 30 ps had left them at 545.5 to 568.6 and flat skew at 70.2 ps, over
1.0's 69.6.

Hold buffers at the top by class (``make hold-classes``, FF):

=========================  =====  ========  =========
Class                      1.0    084429e   cc11370
=========================  =====  ========  =========
Scan, crossbar schedule    477    426       390
Scan, block tables         45     42        65
Scan, write data           30     30        23
Scan, other top flops      97     79        115
Scan into tiles            3      6         3
SRAM address               4      27        2
SRAM write data            4      286       2
SRAM controls              15     70        28
Tile inputs                0      12        0
Other functional           922    452       601
Total                      1,597  1,430     1,229
=========================  =====  ========  =========

The target of 1,100 is missed after three attempts (scan clock buffers,
balance before the SRAM clocks, taps with the balance first) and stays in
``signoff/pending``. Of the 601 "other functional" buffers, 167 serve the
link's input registers and 119 the shared write data register: on the tree
stage of the 4c507ca trial their clocks came 44 ps after the input ports'
reference register and 58 ps after the launching loader register at FF,
while the balance works on the SS arrivals, where they lie within its 15 ps
window.

On the cc11370 trial, flat timing passed 6 of 6 runs: func SS setup
+40.5 ps, hold +17.8 ps, skew 65.8 ps, insertion 567.6 ps; TT skew 51.9 ps;
FF hold +5.8 ps, skew 45.0 ps. The flow's own figures: setup +40.9 ps at SS,
hold +12.0 ps at FF.

Runs on the layouts of cc11370
------------------------------

.. image:: epc_cluster_cc11370.png
   :alt: Routed cluster of cc11370's flow, drawn by OpenROAD from its final DEF

.. image:: epc_tile_0e3e53e.png
   :alt: Routed tile of 0e3e53e, drawn by OpenROAD from its DEF

CI from a fresh clone of 71e670c (the flow of cc11370 and the pending list
above), ``make -j 5 ci`` with an empty home and build folder, 2026-12-23 from
10:15: passed in 2,439 s (40.6 minutes) against the aim of 30. The machine was
not idle: a cluster sign-off run of the trial layout (``--only``, 8 cores,
at the lowest scheduling priority) ran beside it. The longest lane was the
cluster's function checks on 3 cores, whose mutants took 2,430 s; on dd1b872
they had taken 3,492 s. Nothing was cut: the lanes are as in 1.0, and the
mutants, which the statement of work names, take most of the time. The layouts
that this CI run built are byte for byte those of the trials above (the
SHA-256 of the tile's ``4_place.def`` and ``7_route.def`` and of the cluster's
``8_eco.def`` equal), so the trial figures above are those of the commit's
layouts. In that run the own checks passed: the checks' cases and the
floorplan, Vt and scan checks on the real design (``test-checks``, 23 of 23,
the tile now inside its band), flat timing 6 of 6 and its cases, the scan
shift through 8 and 64 chains, the reset X check, equivalence of the tile's
three netlists and the cluster's, and the scan clock guard's case.

The mutants of the new RTL left two survivors in the tile's draw that the
locked testbench does not catch: survivor 3, a store group's clock gate
enable stuck at 1, which only clocks a group that reloads its own values and
changes no output (power alone); and survivor 16, ``result_hit[40]`` of lane
20 stuck at 1, which writes the result into net 40 whenever its group is
clocked for another address of the group. No test reads that net after such
a write; the testbench is locked, so this stays a known gap. The bars of the
check were met (``mutants`` passed on both levels).

Cluster sign-off checks on the same layout (``signoff run
signoff/epc_cluster.toml --only``, not a whole run): slack (48 of 48),
clocks, electrical, routing, corners, parasitics, sdc, constrained and
exceptions passed on the trial layout; power and IR failed to run there,
since the trial folder had no tile GDS, and passed on the CI build::

    PASS  power        4 of 4 items passed, 1261 s
    PASS  ir           2 of 2 items passed, 4469 s
    figures: power_mw=243.82

=============================================  ==============  ==============
Cluster figure (sign-off, ``--only`` runs)     1.0 release     cc11370
=============================================  ==============  ==============
Setup at SS, hold at FF                        +22.5, +6.7 ps  +34.5, +7.3 ps
Clock skew (sign-off's own)                    78.2 ps         71.3 ps
Power on the workload, TT                      447.7 mW        243.8 mW
of it: macros (SRAMs and tiles by Liberty)     427.8 mW        224.2 mW
of it: the top's own instances                 19.9 mW         19.6 mW
Static IR drop at peak, VDD / VSS              1.266 / 1.359%  0.787 / 0.547%
=============================================  ==============  ==============

A weakness found in these figures: the cluster's power counts each tile by
its timing view's power tables, which give about 4.0 mW a tile (224.2 mW of
macros less 192 mW of SRAM estimate, over eight), where the tile's own run
gives 17.60 mW; in 1.0 the views gave about 29.5 mW against 25.52. The
cause was not found in this session. Counting the tiles at their own
figure, the cluster comes to about 352 mW (19.6 + 192 + 8 x 17.60), still
under the target of 434.9 mW; the IR drop above rests on the same view power
and is low by the same cause.

What was not run
----------------

- The release run of 1.1 (``make signoff`` from a fresh clone of the release
  commit), and with it the IR sum of ``make ir-maps`` and the record check.
- A whole sign-off run of either level on the layouts of cc11370. The tile's
  power and slack checks and the cluster's checks listed above ran, and CI ran
  its own checks; sign-off's DRC, LVS, gate-level simulation and equiv checks,
  and the tile's other layout checks, have not run on the 1.1 layouts.
- The IR sum of both levels at 1.25 times peak (``make ir-maps``).
- CI on a machine with nothing else running.
- Ordering the tile's chains by clock branch, since its hold buffers (434)
  are under the target.

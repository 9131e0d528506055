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

What was not run
----------------

- The release run of 1.1 (``make signoff`` from a fresh clone of the release
  commit), and with it the IR sum of ``make ir-maps`` and the record check.
- The cluster's DRC and mutants on the 1.1 layout. A cluster run of the other
  checks on 084429e (``--only``, 12 cores, from 05:52) had passed lock,
  design, size, structure, equiv, rtl, bench, coverage, gatesim, lvs and grid
  by 07:36, and had not yet reported slack, power, ir, clocks, electrical,
  routing, crossings and the rest; the cluster's power, sign-off slacks and
  IR drop of 1.1 are therefore not known yet.
- CI on an otherwise idle machine: the machine ran layouts or sign-off runs
  throughout the session.
- Ordering the tile's chains by clock branch, since its hold buffers (281)
  were already under the target.

Closure
=======

The tile signs off on dc16e82. The cluster's whole run of the ECO layout was
lost to the machine's memory, and the cluster's hold buffers fell from 9,263
to 1,597 once the chains were stitched in clock tree order and the SRAM
clocks moved up the tree (5b3bb4d).

.. image:: epc_cluster_5b3bb4d.png
   :alt: Routed cluster of 5b3bb4d: eight tiles in the middle rows, a bank of
         twelve SRAMs above or below each, and the spine in the centre

Whole runs on the ECO layout
----------------------------

The build in ``build/`` holds the layout of the ECO stage as 4101344 made it
(8_eco, 68,324 cells). No flow input has changed since, so the same layout
stands for every later commit up to the one that changes the cluster's clock
tree stage (below).

``signoff run signoff/epc_tile.toml --record -j 12 --out build/signoff_tile``
ran on dc16e82 and took 44 minutes::

    figures: ... die_area_um2=9405.8 ... power_mw=25.522 period_ns=0.9 setup_slack_ns=0.069915 hold_slack_ns=0.004961 ...
    SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The outline goal (at most 9,410 um2) passed with 9,405.8 um2.

The cluster's whole run (``signoff run signoff/epc_cluster.toml --record -j 11
--out build/signoff_cluster``, on f176f40, on the same build) did not finish.
It had passed lock, rebuilt, size, structure, design, equiv, bench, rtl,
coverage, crossings, gatesim, mutants, placement, grid and power when the kernel's out-of-memory killer stopped it
94 minutes in (``Out of memory: Killed process ... anon-rss:16876144kB``). At
that moment a partial sign-off of the next layout, a hold count and, by
mistake, a rebuild of both levels in the same build folder ran beside it. The
rebuild came from running the own checks with ``THREADS=2``: the thread count
is part of every stage's stamp, so make rebuilt each stage that a check
named. It wrote the tile's netlists and views and the cluster's stages up to
the clock tree again; the files that sign-off reads came out byte for byte as
before, except the cluster's ``5_cts.odb``, which the new clock tree stage
wrote. A whole run of the cluster takes up to 22 GB at its peak and must run
alone. No whole run of the cluster was repeated, because the session had not
time for its three and a half hours.

The project's own checks ran on that build (4101344 layout, scripts of
f176f40 to dbdf003) and passed: flat timing in both modes at SS, TT and FF
(setup +57.8 ps, hold +5.4 ps at FF, core clock skew 55.9 ps and insertion
delay 654.9 ps at SS), the scan shift through the 8 tile chains and the 64
cluster chains, the four-state reset check, the floorplan checks of both
levels (the cluster's on its final database), the Vt check, and the SRAM BIST
on the final netlists (``make bist-sim-cluster``: every macro passes, and the
stuck-bit run reports exactly its planted bit). The IR maps need the cluster's
whole run and were not made again.

Cluster setup against flat timing
---------------------------------

Sign-off reads the cluster's setup at +13.6 ps at SS, and flat timing
(``make flat-timing``) +57.8 ps on the same layout. The two figures come from
different paths, not from the tile's views. Of sign-off's five worst paths of
each mode, nine start at the cluster's input ports and one runs between two
registers of ``u_link``; none passes through a tile. Flat timing reports only
paths between registers, and its worst is inside ``u_tile_0``, which sign-off
judges only in the tile's own run (+69.9 ps there). On the same paths the two
agree within 9 ps. The paths were timed in a scratch session that reproduced
sign-off's figures exactly (setup +13.568 ps) and in flat timing with each
top extraction:

=====  ==============  ===============================  ========  =======  ==========  =========
Mode   Start           End                              Sign-off  Flat     Extraction  Reference
=====  ==============  ===============================  ========  =======  ==========  =========
func   scan_in[12]     u_bank_1.fail[6] SI              +13.6     +19.3    +1.0        -6.7
func   link_out_ready  u_link.link_out_data[5] D        +39.3     +39.4    +6.3        -6.5
func   scan_in[47]     u_sequencer_4 ... stored[14] SI  +49.5     +41.0    +15.4       -6.8
func   fifo_count[1]   u_link.link_out_data[24] D       +54.3     +61.1    -7.1        +0.3
func   scan_in[14]     u_link.link_out_data[5] SI       +56.0     +63.0    -0.2        -6.7
shift  ring_out_ready  u_ring.u_node.in_ready_q D       +5356.4   +5356.9  +5.7        -6.2
shift  ring_in_valid   u_ring.u_node.write_pointer D    +5444.3   +5439.2  +11.8       -6.7
=====  ==============  ===============================  ========  =======  ==========  =========

"Extraction" is the change when flat timing reads sign-off's extraction of
the top in place of the router's; "Reference" is the rest. Sign-off takes the
port budgets' reference from the mean clock arrival over the top's registers
alone (``u_crossbar.g_row[245].stored[8]``, 668.1 ps), and flat timing over
the top's and the tiles' registers (``u_bank_2.addr_q[7]``, 661.1 ps), so
every input port path starts about 7 ps later at sign-off.

The views were checked at their cause. Rebuilt in a scratch folder, the SS
view equals the one sign-off read byte for byte. With the same top extraction,
paths through the tile pins agree with flat timing within -1.2 to +3.3 ps
(``u_tile_6/xchg_out[24]`` to ``link_out_data[24]``: +66.1 ps on both). A view
written without the tile's derates has the same delay arcs and check arcs
18 ps smaller, and timed at the top it reads the tile inputs 14 to 19 ps
better than flat timing, so the derates stay in the views' constraints. The
tile's clock insertion is counted once. The views are not changed.

Hold: the flow against sign-off
-------------------------------

The flow's timing of 8_eco (router's extraction, both corners loaded as the
ECO stage does) was compared end by end with sign-off's hold results at FF
from its partial run of the same layout:

=====  ==================  ===============  =====================================================
Mode   Ends                Mean difference  Worst difference (sign-off minus flow)
=====  ==================  ===============  =====================================================
func   200 worst           -2.6 ps          -6.2 ps (``u_bank_command_4.cmd_addr[5]`` SI)
shift  200 worst           -2.6 ps          -6.2 ps (same end)
func   14,552 under 20 ps  -0.5 ps          -7.8 ps (``u_bank_5.ce_q`` SI)
shift  14,549 under 20 ps  -0.5 ps          -8.7 ps (``u_sequencer_3.g_entry[13].stored[12]`` SI)
=====  ==================  ===============  =====================================================

The difference is the extraction alone: with sign-off's FF extraction read
into the same session, the mean difference is -0.02 ps and the worst -0.8 ps,
and a session with the fast corner alone gives the same slack on every end as
one with both corners. Sign-off's extraction reads 4.8% less net capacitance
than the router's (12% less on the median net) and 1 to 2% more resistance.
An end padded to the ECO's 8 ps margin therefore lands as low as -0.7 ps at
sign-off; a margin of 12 ps keeps every compared end at +3.3 ps or more.

Hold buffers by class
---------------------

``make hold-classes`` (``scripts/hold_classes.tcl``) follows each chain of hold
buffers in the final layout to the end that it serves, classes the end, and
gives the end's worst hold slack at FF in both modes with the buffers and
without them ("bare": the slack less the chain's own delay). On the layout of
4101344 it found 9,263 hold buffers, 6,742 of them from the clock tree stage's
repair, 78 from global route and 2,535 from the ECO (setup repair had removed
some of the 9,355 inserted). Seven in ten served the scan links between the
crossbar's schedule rows, whose registers sit on separate clock gate branches
while the chains were stitched by location alone. The SRAM inputs took 283:
the SRAM's typical-only view holds its inputs 50 ps at every corner, and the
tree balanced the SRAM clocks with the registers that feed them, so those
inputs were about 35 ps short at FF.

Two changes to the clock tree stage went at those causes:

- The chains are stitched again right after the tree is built
  (``flow/cluster/scan_order.tcl``). Each tile keeps its share of the top's
  flops, which are grouped by clock gate and then by leaf net and walked by
  place, with a cost for each step that crosses skew, and cut into the
  tile's eight segments. Each segment starts at whichever end lies nearer its
  scan input port; a first try without that left setup at +10.0 ps, since the
  segments' first flops were far from the south edge. A ring-clocked flop
  never starts a chain, because the port's functional budget is counted from
  the core clock's latency (one did, and read -553 ps). The result has 1,753
  links between leaf nets among 16,664 flops, and the same 64 chains of 260 or
  261 top flops with the same ports.
- Before timing repair, the input of each SRAM's own clock buffer moves one
  level up the tree while that SRAM's inputs have under 15 ps of hold, and
  goes back where their setup falls below 80 ps. 32 SRAMs moved by 52 levels
  in all, and the SRAM inputs then had +10.3 ps of hold and +152.5 ps of setup
  before repair.

The ECO then pads to 12 ps, from the correlation above. Counted by
``make hold-classes`` at FF (bare: worst slack of the class's ends without
their buffers, func and shift):

=======================  =======  =============  ==============  =============  =============
Class                    4101344  02c72fc, 8 ps  5b3bb4d, 12 ps  Bare, 4101344  Bare, 5b3bb4d
=======================  =======  =============  ==============  =============  =============
Scan, crossbar schedule  6,278    326            477             -44.2 / -43.6  -45.8 / -46.8
Scan, block tables       825      31             45              -43.3 / -43.3  -9.7 / -9.7
Scan, write data         100      23             30              -21.6 / -21.6  -19.8 / -19.8
Scan, other top flops    893      65             97              -44.1 / -44.1  -42.0 / -42.0
Scan into tiles          10       3              3               shift +28.5    shift +53.1
SRAM address             52       3              4               -34.2          +0.5
SRAM write data          152      1              4               -36.2          +2.5
SRAM controls            79       8              15              -30.5          -13.1
Other functional         874      898            922             -54.7 / -77.9  -54.2 / -80.7
Total                    9,263    1,358          1,597
=======================  =======  =============  ==============  =============  =============

No hold buffer serves a tile input or a scan link out of a tile. The
layout's figures from the flow's own timing:

=======  ======  ======  =========  ========  =================  =================
Layout   Cells   Area    Setup, SS  Hold, FF  Router violations  Nets routed again
=======  ======  ======  =========  ========  =================  =================
4101344  68,324  11,503  +17.4      +7.9      0                  5,110
5b3bb4d  60,385  10,798  +25.2      +12.1     0                  626
=======  ======  ======  =========  ========  =================  =================

Flat timing of the 02c72fc layout passed all six runs with the same worst
setup (+57.8 ps) and hold (+5.4 ps at FF) as before. The core clock's skew at
SS rose from 55.9 to 69.6 ps (limit 90 ps), because the moved SRAM clock
buffers load nets higher up the tree. The scan shift through all 64 chains,
the floorplan check on the final database and the equivalence of its netlist
with the RTL passed on 02c72fc.

What remains is listed plainly. The "other functional" class did not shrink:
the link's input registers (287 buffers) and the ring bridge's
``response_data`` and ``reg_addr_q`` (180) are padded by the clock tree
stage's shift-mode repair while ``scan_clk`` still runs unbuffered to the
clock muxes, which its wire estimate puts at 265 to 335 ps at FF. Many of
those ends finish far over their margin (``u_link.in_data[5]`` at +74.1 ps,
``u_ring.u_bridge.response_data[3]`` up to +282 ps). Building ``scan_clk`` as a
clock before that repair would remove most of them; it has not been done. The
crossbar's remaining scan buffers sit on links between leaf nets whose skew is
still large after routing, 84 of them on the links from the scan input ports
to the first flops.

Continuous integration in lanes
-------------------------------

CI now runs as ``make -j 5 ci`` in five lanes whose threads add up to the
machine's 15 cores, and its function runs include coverage. From the step
times of the fresh-clone run of a82e06f (62.6 minutes, one step after
another), a model of the new schedule ends in about 26 minutes, with the
cluster's flow and its scan shift simulation on the critical path:

=======================  =================================================  =======  =================
Lane                     Steps                                              Threads  Ends (model), min
=======================  =================================================  =======  =================
``ci-flow``              both flows, tile views, cluster scan shift         4        25.9
``ci-function-cluster``  lock, design, bench, mutants, coverage             3        24.0
``ci-runs``              the same for the tile, tile layout, cluster early  3        24.2
``ci-checks``            tile early, equivalence, own checks and cases      4        22.3
``ci-drawings``          GDS and pictures                                   1        23.0
=======================  =================================================  =======  =================

A fresh clone of 1e585fd, with an empty home and build folder, passed
``.ci/run`` in 2,767 s. It ran at the lowest priority while two sign-off runs
held most of the cores, so this is not the schedule's time on an idle
machine. It rebuilt the 5b3bb4d layout byte for byte (``8_eco.v`` and
``8_eco.def`` equal), proved all six netlists equivalent to the RTL, passed
coverage and mutants at both levels, and passed flat timing in all six runs
(setup +57.8 ps at SS, hold +5.4 ps at FF, core clock skew 69.6 ps and
insertion delay 659.4 ps at SS) and the scan shift through all 64 chains.
``make handoff`` in the same clone then wrote both levels' sets.

Partial sign-off of the 5b3bb4d layout
--------------------------------------

``signoff run signoff/epc_cluster.toml -D build=... -j 4 --only
electrical,slack,routing,drc,lvs,ir,power`` ran on 5b3bb4d against the
layout built in a second build folder. It passed:

- lvs: 7 of 7 items (the SRAMs taken as their LEF pins, the tile traced to its
  pins);
- electrical: 13 of 13 items, worst slew 0.282 ns against 0.32 ns at SS
  (``rebuffer29297/Y``).

Its timing sessions finished at all three corners of both modes before the run
was stopped to give the cores to a second run, and their end slacks read:

=====  ======  ==========  ==========
Mode   Corner  Setup, ps   Hold, ps
=====  ======  ==========  ==========
func   SS      +22.5       +16.8
func   TT      +120.7      +13.3
func   FF      +176.0      +6.7
shift  SS      +5,351.5    +8.8
shift  FF      +5,630.6    +6.7
=====  ======  ==========  ==========

Against the 4101344 layout (setup +13.6 ps, hold +2.8 ps), setup is 8.9 ps
better and hold 3.9 ps better; the worst hold end
(``u_sequencer_2.fetch_step[1]``) reads +12.1 ps in the flow, 5.4 ps above
sign-off, within the 8.7 ps measured above. The slack check itself had not
reported when the run was stopped, so these are the timing sessions'
figures, not a verdict.

A second run (``-j 13 --only slack,drc,ir,power,routing,crossings``, on
1e585fd) followed. By the time this record was written it had passed
crossings (7 of 7), drc (3 of 3; 670 of the die's 3,348 windows, 498,606
markers, all in the 13 rules that stock blocks break too), power (4 of 4)
and slack (48 of 48), so setup and hold meet sign-off at every corner of
both modes on this layout. Its ir and routing checks had not reported, and no
whole run has judged this layout.

Scan clock to the muxes
-----------------------

The "other functional" class above kept 922 buffers, and the record named
the cause: the clock tree stage times shift mode while ``scan_clk`` still
runs as one bare wire from its port on the south edge to the two clock muxes.
The functional constraints hold ``scan_clk`` low, so no repair before the
tree stage buffers that net. Its shift-mode hold report before repair (the
tree stage of the 5b3bb4d layout) shows the net at 76 fF, the core mux
switching 276 ps and the ring mux 400 ps after the port at FF, and a
420 ps slew at the port at SS. The ring tree's delay cells and the
stage's shift-mode hold repair (692 buffers, from a worst end of -79.4 ps,
``u_ring.u_bridge.u_acknowledge_sync.first_stage``) were sized to those
arrivals. A later stage's slew repair then put two BUFx3 on the wire (they
stand in the routed layout), which moved the arrivals that the repair had
padded against.

a844b07 adds ``flow/cluster/scan_clock.tcl``, sourced by the tree stage right
after the trees are built: with ``scan_clock_repeaters`` at 1 it puts a
BUFx12 at the port, one every 100 um on a trunk north to the nearer mux's
row, and one on the way to each mux (7 in all). It is committed at 0, and
with it at 0 the cluster's layout came out byte for byte as that of 5b3bb4d
(``8_eco.def`` and ``8_eco.v``, in a clone of ffd649c brought to a844b07,
with its own build folder). With it at 1, in the same clone (``make
epc_cluster``, then ``make hold-classes``):

===============================  ============  =============
Figure                           5b3bb4d       a844b07, at 1
===============================  ============  =============
Shift hold before tree repair    -79.4 ps      -29.6 ps
Tree stage's shift hold buffers  692           67
Ring tree early in shift, left   -0.6 ps       +16.2 ps
Cells after the ECO              60,385        59,874
Cell area after the ECO          10,798.3 um2  10,751.7 um2
Hold buffers, all classes        1,597         1,047
Of which other functional        922           466
Of which crossbar schedule       477           392
Setup at SS (flow)               +25.2 ps      +9.6 ps
Hold at FF (flow)                +12.1 ps      +12.1 ps
Router violations                0             0
===============================  ============  =============

The worst setup end at 1 is not on the scan clock: it is the functional path
from the port ``scan_in[43]`` to the chain's first flop ``u_bank_5.addr_q[6]``
through two inverters and a slew buffer, against the port's 0.450 ns budget.
Earlier tries in the same build folder, each a working copy of the tree
stage that was not committed, gave these flow figures after the ECO:

- nine repeaters on two separate ways from the port, after the tree: setup
  +33.4 ps, hold +12.1 ps, 59,967 cells, 1,135 hold buffers (557 other
  functional);
- no shift-mode hold repair at the tree stage at all: setup +5.7 ps, 59,907
  cells, shift hold -47.1 ps before the ECO's repair (hold buffers not
  counted);
- the tool's own repair of clock input nets, after the tree: it put no
  buffer on this net, shift hold stayed at -79.4 ps before the tree stage's
  repair, and the flow read setup +17.3 ps with 60,282 cells;
- repeaters placed before the tree (a debugging session of the stage only):
  the tree builder moves the core mux as the root of its tree, from beside
  the ring mux near (127, 261) um to near (301, 239) um, so the last repeater
  was left far from it with a 114 ps slew at its input; the repeaters
  therefore go in after the tree.

So the flow's setup on this floorplan moves by some 25 ps with the placement
of the chains' first flops, whatever the scan clock does, and the hold
buffers fall by 460 to 550 with any of the buffered ways.

What was not run: no sign-off, flat timing, scan shift or equivalence run
has judged the layout at 1, so it is not the hand-off layout. The next
layout turns it on, and needs both whole runs again.

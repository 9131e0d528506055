First full pass
===============

Both levels were built by ``make`` from an empty build folder, from synthesis
to GDS, views and the hand-off set, and then judged by the project's own checks
and by a whole ``signoff run`` of each level. The whole flow of both levels,
with the equivalence checks of every netlist, took 19.5 minutes at four
threads. Slacks are in ps; the stage figures are the flow's own, with the slow
and fast corners loaded, and then the router's extraction.

.. image:: epc_cluster_route.png
   :alt: Routed cluster: the eight tiles in the middle rows, the SRAM banks above
         and below, and the spine between the tile columns

Tile
----

The tile was rebuilt on ae1d4ec and again on ab7c0a1 with the same figures as
the routed tile before it: 38,930 cells after synthesis, 46,092 routed, 71.2%
utilization, setup +57.8 at SS, hold +5.2 at FF, no router violation. Its
whole sign-off (``build/signoff_tile``, on fb10eab, 40 minutes) passed every
check but ``record``, which failed only because the pending row that waited
for the first record was still listed; the run wrote that record to
``runs/signoff.csv`` and the row is gone.

=========================  ==============================================
tile whole sign-off        figure
=========================  ==============================================
setup slack                +69.9 ps (SS)
hold slack                 +5.0 ps (FF)
power at peak              25.52 mW (TT, workload window)
IR drop                    passes against 0.48% a rail
DRC, LVS                   pass (kit deck on 36 windows; metal traced)
gate-level runs            24 of 24 (BIST passing and with a stuck bit)
=========================  ==============================================

.. image:: epc_tile_route.png
   :alt: Routed tile: 24 lane columns under the instruction pins on the north
         edge, the exchange and guard registers at the east edge

Cluster: clock mux
------------------

The flat shift timing of the earlier cluster failed because its behavioural
clock mux had been mapped with a consensus term, through which ``test_mode``
did not block ``clk``. ``clock_mux`` is now an inverter and an AND-OR from the
kit, kept through synthesis (1a732a8). Each clock reaches the output only
through the AND term of its own select polarity.

Cluster: hold buffers
---------------------

The earlier cluster took 33,528 hold buffers, because hold repair padded every
end up to its margin. It now pads only the ends that miss (fb10eab). The
rebuilt cluster has 9,129 hold buffers in 4,025 chains. Of these chains, 3,552
end at scan inputs alone, 2,737 of them between registers of the crossbar,
whose schedule rows lie on separate clock gate branches while the chains are
stitched by location alone (a count over the final netlist's hold buffers). Ordering the chains by clock branch would save most of them;
that is not done.

Cluster: ring tree in shift mode
--------------------------------

The first rebuilt cluster (fb10eab) met functional timing flat across the
hierarchy, but its shift mode missed hold by 286.2 ps at SS. In shift both
clock muxes pass ``scan_clk``, and the chains and the bridge's paths run from
the ring tree, 194 ps deep, into the core tree, 650 ps deep. The clock tree
stage now measures the mean arrival of ``scan_clk`` at the 105 ring registers
and the 16,565 core registers in shift mode and puts delay cells between the
ring clock mux and the ring tree (9531dbd)::

    cts: ring registers 317.6 ps ahead of the core registers in shift, with two delay cells 172.8 ps
    cts: 5 delay cells of 72.4 ps in front of the ring clock's tree, -21.8 ps left in shift

Hold repair then also runs in shift mode, at the clock tree and in the ECO.
In functional mode the two clocks are asynchronous and their paths are bounded
without clock latency, so the extra delay changes nothing there.

Cluster: hold ECO
-----------------

The routed cluster missed hold by 0.2 ps at FF on the router's extraction,
where the global route's estimate had met it. ``flow/cluster/eco.tcl`` reads
the routed layout with its extraction, pads the ends that miss in both modes,
legalizes the new cells, routes again only the nets whose pins changed or whose
cells moved (18 nets), and extracts again. The router left no violation.

======================  =======  ========  =======  =======  ========  ======  ======
stage (9531dbd)         SS WNS   SS TNS    SS hold  FF WNS   FF hold   DRC     cells
======================  =======  ========  =======  =======  ========  ======  ======
placement (fb10eab)     +20.4    0         \-       \-       -12.8     \-      57,709
clock tree              -133.5   -5,925.3  +12.3    +127.3   +5.0      \-      68,865
global route            +18.8    0         +6.1     +176.2   +0.9      \-      69,852
detailed route          +17.0    0         +9.8     +186.0   -0.2      0       69,852
hold ECO                +17.0    0         +11.2    +186.0   +3.2      0       69,862
======================  =======  ========  =======  =======  ========  ======  ======

The setup dip after the clock tree came with the shift-mode hold repair, which
added 1,755 buffers; the global route stage's setup repair took it back. Global
routing ended with no overflow on the real tracks; 20 gcell edges use part of
the 20% reserve, the tightest at 105% near (199, 265) um in the west channel.

Flat timing
-----------

``make flat-timing`` times the final cluster with the routed tile's netlist and
extraction in all eight copies, one session a mode and corner. All six runs
pass (9531dbd):

======  ======  ===========  ==========  ===============  ===================
mode    corner  setup (ps)   hold (ps)   skew (ps)        insertion (ps)
======  ======  ===========  ==========  ===============  ===================
func    SS      +57.8        +11.2       40.7             651.5
func    TT      +248.5       +6.3        32.5             489.7
func    FF      +313.6       +3.2        33.3             397.2
shift   SS      +9,121.0     +11.2       79.0             758.0
shift   TT      +9,348.5     +6.3        61.1             556.9
shift   FF      +9,413.6     +3.2        54.2             444.3
======  ======  ===========  ==========  ===============  ===================

Skew and insertion delay are those of the late arrivals at the 67,829 register
clock pins of the top and the tiles, SRAMs left out; the limits of the
specification (Clock trees) bind in functional mode. ``make test-flat-timing``
passes 3 of 3: the real design, a core clock of 700 ps, which fails setup, and
a clock buffer in front of ``u_tile_3`` slowed by 150 ps, which fails the skew
limit (156.2 ps against 90) and hold.

Own checks
----------

On 9531dbd: the scan shift simulation through the 8 chains of the routed tile
and the 64 chains of the final cluster (1,061 to 1,062 flops a chain) passes,
and so does the four-state reset check of the RTL and the synthesized cluster
(455 core and 99 ring cycles without an unknown control output). ``make
test-own-checks`` passes 4 of 4.

Partial sign-off runs on the final cluster
------------------------------------------

Before the whole run, two partial runs on 9531dbd's layout settled the pending
rows. ``--only rtl,equiv`` (``build/signoff_cluster_logic``) proved the final
netlist equal to the synthesized one and to the RTL once the tiles' scan inputs
are held at 0 for the functional compare; the ``[[inserted]]`` entry could not
name macro pins as ports. ``--only crossings,lvs`` (``build/signoff_cluster_cl``)
passed lvs on the merged GDS with the mirrored tiles in place, and left one
scan link from ``u_ring.u_node`` into ``u_tile_0`` without an entry, which the
widened entry now covers.

Whole sign-off of the cluster
-----------------------------

``signoff run signoff/epc_cluster.toml --record --out build/signoff_cluster``
ran on 312907e, on the layout of 9531dbd. It was stopped after 122 minutes,
once its drc verdict had shown a fault of the grid and the fix was ready, so
it gives no final verdict and wrote no record. What it judged:

==============  =======  =============================================================
check           verdict  figure or cause
==============  =======  =============================================================
lock, rebuilt   pass
size            pass     cells inside the tiles not counted
structure       pass
design, bench   pass     17 bench runs
equiv, rtl      pass     compared with scan_en and the tiles' scan inputs at 0
coverage        pass     2 of 413 points left out, with reasons
gatesim         pass     24 of 24 (BIST passing and with a stuck bit)
placement       pass
mutants         pass     survivors 22, 96 and 103, answered in ``bench.rst``
grid            pass
power           pass     448 mW at TT in the workload window
lvs             pass     the mirrored tiles in place
drc             fail     M6.W.2, 4,682 markers; V7.M7.EN.1, 1,267 markers
==============  =======  =============================================================

The kit's deck ran on 670 of the die's 3,348 windows of 10 um in about 40
minutes.
Both rules that failed lie in the via stacks where the top's M5 straps meet the
M8 straps: the stacks' M6 patches were 1.6 um tall, over the 0.64 um limit,
and their M7 patches no wider than the V7 cuts, whose end cuts then lacked
their enclosure. The run's IR step had solved VDD before it was stopped: 2.47%
of the supply (17.3 mV) at peak, against the top's limit of 1.92%. The worst
nodes are the eight tiles' supply nodes on their M6 straps; the top's own cells
see at most 1.43%. VSS was not solved.

Grid fix
--------

``flow/cluster/pdn.tcl`` now puts one row of cuts where an M5 strap meets an M8
strap (c0b9fda). The stage was tried first on its own: the kit's deck, run by
hand on 12 um clips of the grid around three of the failing crossings, showed
45 M6.W.2 and 6 V7.W.1 markers with the full arrays and none of either, nor of
V7.M7.EN.1, with one row. The cluster was then built again from the grid stage
in a second build folder. The new grid changed the placement: the routed
cluster has 66,049 cells and 5,916 hold buffers, setup +37.4 ps at SS and hold
+3.1 ps at FF after the ECO (72 nets routed again, no router violation). Flat
timing passes all six runs: func setup +57.8 ps at SS, hold +2.8 ps at TT and
+3.1 ps at FF, shift hold +2.8 ps at TT; the core clock's skew is 43.4 ps at SS
and its insertion delay 624.8 ps.

Continuous integration from a fresh clone
-----------------------------------------

``.ci/run`` ran on a fresh clone of a82e06f, with a copy of the lock beside
it, an empty home folder and an empty build folder, while the partial sign-off
below shared the machine. It passed in 62.6 minutes: the function checks of
both levels (the cluster's mutants took 23 minutes), the flow of both levels
through GDS, the early runs and the routed tile's layout checks, the
floorplan, Vt, flat-timing, scan-shift and reset checks with their failing
cases, and the equivalence checks. Its flat timing gave the same figures as the
c0b9fda layout above, so the layout repeats from an empty folder.

Partial sign-off of the fixed grid
----------------------------------

``signoff run signoff/epc_cluster.toml -D build=/var/cache/epc-build-next -j 10
--only drc,lvs,grid,power,ir,routing,slack,clocks,electrical,equiv,rtl,placement,macros,crossings,rebuilt,size,structure
--out build/signoff_cluster_grid`` ran on a82e06f, on the c0b9fda layout. By
the time this record was written, 97 minutes in, it had passed rebuilt, size,
structure, equiv, rtl, lvs, grid, placement, crossings and drc:

- drc: 3 of 3 items; the deck ran on 670 of the die's 3,348 windows, and the
  400,567 markers that it left all lie in the 15 rules that stock blocks break
  too. Neither M6.W.2 nor V7.M7.EN.1 is left.
- crossings: 7 of 7; the ring-to-tile scan links fall under the widened entry.

Power, ir, routing, slack, clocks, electrical and macros had not reported, so
the top's IR drop on the fixed grid is not known, and the flat timing above
stands in for its slack. Both stay to be judged by the next whole run.

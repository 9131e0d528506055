=================
Integration notes
=================

The cluster ``epc_cluster`` is a hard block that you place 64 times on the
chip. Each copy is a rectangle of 614.304 x 530.280 um with one always-on rail
pair (VDD and VSS) fed only from flip-chip bumps, three clocks (``clk``,
``ring_clk`` and ``scan_clk``), two active-low resets and 243 signal pins on
its north, west and south edges. Inside it, eight copies of the hardened tile
``epc_tile`` sit in the two middle rows, the 96 instruction SRAMs above and
below them, and the spine with the sequencers, crossbar, link, ring node and
BIST runs down the centre.

The ports and protocols are specified in *Cluster interface* and the
registers in *Ring registers*. These notes describe release 1.1, signed off
by ``make signoff`` on 5c159f5 (record *Release run*): the cluster laid out
on 282e30f with its hold ECO run again on 548126b, and the tile laid out on
0e3e53e. Release 1.0, the release run on ffd649c, is described by these
notes at that commit. Figures named with the runs on 282e30f or 548126b come
from the same layouts, which the release run rebuilt byte for byte (record
*Ring bridge across a core reset*).


Hand-off set
============

``make handoff`` builds the hand-off set of both levels in
``build/handoff/epc_cluster`` and ``build/handoff/epc_tile``, with a
``SHA256SUMS`` file of digests in each. The cluster's files come from its last
stage, the hold ECO on the routed layout (``8_eco``), and the tile's from its
routed layout (``7_route``). Built on 548126b, the cluster's set is the
layout of 548126b and the tile's that of 0e3e53e. On ffd649c it is the
release 1.0 set, the cluster's layout of 5b3bb4d and the tile's of af7fc8d.
The timing models and the link figures below were read from the views that
``make handoff`` wrote on 282e30f. The ECO of 548126b adds only four input
port buffers (``ring_in_valid``, ``scan_in[6]``, ``scan_in[38]`` and
``scan_in[41]``) and leaves the clock trees and the link paths as they were.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - File
     - Use
     - Corner and mode
   * - ``epc_cluster.gds``
     - Layout, with the tile's and the cells' own layouts merged in. Each SRAM
       stands as its LEF abstract (a black box), because the kit draws no
       layout for ``fakeram_256x128``.
     - none
   * - ``epc_cluster.lef``
     - Abstract for placement and routing: outline, signal pins, the VDD and
       VSS straps as supply pins, and obstructions on M1 to M9 over the whole
       outline.
     - none
   * - ``epc_cluster_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the ports for chip timing, with the clock tree paths
       of ``clk`` and ``ring_clk``. They carry no power data.
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), mode
       ``func`` only
   * - ``epc_cluster.v``
     - Netlist of the top, which instantiates ``epc_tile`` eight times and
       ``fakeram_256x128`` 96 times as cells.
     - none
   * - ``epc_cluster.spef``
     - Extracted wires of the top, one extraction with the kit's RC rules,
       which the flow uses at every corner.
     - one RC corner
   * - ``epc_cluster.sdc``, ``epc_cluster_shift.sdc``
     - Constraints of the two modes, as sign-off uses them.
     - ``func``, ``shift``
   * - ``epc_tile.*``
     - The same set for the tile. You need its netlist and SPEF, with the kit's
       SRAM views, to time the cluster flat across its hierarchy as
       ``make flat-timing`` does. Its layout is already in the cluster's GDS.
     - as for the cluster

Both SDC files source the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``, which refers each port budget to the register whose
clock arrives nearest the mean. Outside that installation, give the budgets
the reference pin or latency of your own timing setup. The functional SDC holds
``test_mode``, ``scan_en`` and ``scan_clk`` at 0.

The SRAM ``fakeram_256x128`` has only a typical view in the kit, and all
corners use it, with its delays derated by 10% (0.90 early, 1.10 late) in
both SDC files. These figures rest on it and are therefore estimates:

- every arc of the cluster's SS and FF models and every slack of the cluster
  at SS and FF that passes an SRAM, among them the instruction read into the
  tiles,
- the tile's ``instr_word`` budgets, derived from the SRAM's typical
  clock-to-output of 0.218 ns: the word arrives by 0.40 ns (plus 10% and
  0.15 ns of wire), and from release 1.1 on it changes no earlier than
  0.10 ns after the clock (of the 0.196 ns at the early derate; 0 ns in 1.0),
  against which the tile signs off,
- the cluster's power and every current and IR drop below, which count 2.0 mW
  for each SRAM at full read rate, because the kit's SRAM carries no real power
  data.


Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 12 24 14 24 26

   * - Level
     - Die
     - Area
     - Core
     - Run
   * - Cluster
     - 614.304 x 530.280 um
     - 325,753 um2
     - 612.144 x 528.120 um, 1.08 um inside the die
     - floorplan stage, unchanged since 1bd9851
   * - Tile
     - 136.08 x 69.12 um
     - 9,406 um2
     - 133.92 x 66.96 um
     - floorplan stage, unchanged since af7fc8d

The pins are placed by the floorplan stage. Every signal pin is a
0.024 x 0.084 um shape at the die edge, on M5 on the north and south edges and
on M4 on the west edge. The east edge has no pin. The positions below are read
from the LEF of 282e30f (see Hand-off set), and the LEF gives the exact shape
of each pin. The floorplan stage places each group of pins by its connections
within a fixed range of its edge, so a change of the netlist can move pins
inside their ranges. Read the positions again from the LEF of each release.
Coordinates are in um from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 38 8 10 8 36

   * - Pins
     - Count
     - Edge
     - Layer
     - Position
   * - ``link_in_valid``, ``link_in_flag``, ``link_in_data``,
       ``link_in_ready``, ``link_out_valid``, ``link_out_flag``,
       ``link_out_data``, ``link_out_ready``
     - 70
     - north
     - M5
     - x 293.292 to 308.460
   * - ``clk``
     - 1
     - west
     - M4
     - y 261.132
   * - ``ring_clk``
     - 1
     - west
     - M4
     - y 261.804
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_in_ready``,
       ``ring_out_valid``, ``ring_out_data``, ``ring_out_ready``
     - 36
     - west
     - M4
     - y 263.340 to 268.044
   * - ``ring_rst_n``, ``rst_n``
     - 2
     - west
     - M4
     - y 268.428 and 268.716
   * - ``ctl_stop``, ``ctl_start``
     - 2
     - west
     - M4
     - y 269.292 and 269.004
   * - ``scan_clk``, ``test_mode``
     - 2
     - south
     - M5
     - x 289.164 and 289.260
   * - ``scan_en``
     - 1
     - south
     - M5
     - x 297.132
   * - ``scan_in[63:0]``
     - 64
     - south
     - M5
     - x 289.356 to 325.068
   * - ``scan_out``, eight bits of each tile's chains
     - 64
     - south
     - M5
     - below the tile columns: x 137.6 to 139.0 (tiles 0 and 2), 280.2 to
       282.3 (tiles 1 and 3), 331.1 to 333.3 (tiles 5 and 7), 475.3 to 476.7
       (tiles 4 and 6)

The west pins enter the middle channel between the two rows of tiles, and the
north and south pins at the spine.

Routing layers and blockages
----------------------------

The top routes its signals on M2 to M7 and its clock trees on M4 to M7. M1
holds only cells and the rails, and M8 and M9 carry only the power straps. The
tile routes on M1 to M6 inside its own outline. The cluster's routing check
in the release run on 5c159f5 found no net above M7, and the tile's whole
sign-off found none above M6.

The abstract obstructs M1 to M9 over the whole outline, so no layer up to M9
is free over the cluster. Route the chip's signals around the copies. Only the
kit's Pad layer above M9 is left, for the bump connections.

The M8 and M9 straps cover the whole die and run out to the outline, where the
LEF shows them as pin shapes of VDD and VSS. Keep the chip's own M8 and M9
shapes clear of the outline. Two copies in the same orientation can abut,
because their M8 straps then meet rail to rail across an east or west edge
and their M9 straps across a north or south edge. A mirrored copy puts straps
of the other rail, or straps closer than the kit's 1.0 um spacing for wide
metal, against those of its neighbour. Keep every copy in R0, the
orientation that sign-off measured.


Supply
======

Bumps
-----

Supply enters only at flip-chip bumps in a 50 um checkerboard centred on the
die. The grid stage (on 1bd9851) placed 12 columns and 11 rows, 132 bumps,
with the first at (32.152, 15.140) um from the die's lower left corner. The
bump in column c (0 to 11) and row r (0 to 10) is at (32.152 + 50c,
15.140 + 50r) um and carries VDD where c + r is even and VSS elsewhere, 66
bumps of each rail.

Each bump has a 20 um pad over the vertical M9 straps. The M9 straps of the two
rails alternate 2.5 um apart, and four straps of each rail lie under each pad,
wherever it falls. Sign-off feeds each bump on the four straps of its rail
at five points 4 um apart (at the bump's y and 4 and 8 um above and below),
1,320 feed points a rail, listed in ``signoff/epc_cluster.bumps.toml``.

The drop measured below holds only for these feed points. Your bump map must
therefore put a bump of the named rail at each of the 132 positions. If one
chip checkerboard spans several copies, the bump 32.152 um east and 15.140 um
north of each copy's origin must be a VDD bump of your map. Between two copies,
a step whose numbers of bump pitches in x and in y add up to an odd number
swaps every rail of the second copy. Its grid would accept that, because both
rails lie under each pad, but that assignment has not been measured and needs a
separate IR run. Note that the outline is no whole number of bump pitches in
either direction, so copies that share one checkerboard cannot abut.

Straps
------

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 12 27 27

   * - Layer
     - Direction
     - Width
     - Pitch of a rail
     - VDD centres
     - VSS centres
   * - M9
     - vertical
     - 1.4 um
     - 5.0 um
     - x = 5.032 + 5k um, k = 0 to 121
     - x = 7.532 + 5k um, k = 0 to 121
   * - M8
     - horizontal
     - 1.2 um
     - 5.0 um
     - y = 1.370 + 5k um, k = 0 to 105
     - y = 3.870 + 5k um, k = 0 to 105

The M9 offset follows from the bump origin. The M8 offset (0.290 um above the
core edge) keeps every M8 strap 0.126 um clear of the tiles' grid edges, as
*Power grid* explains. Below M8, the top's M7 and M5 straps feed the tiles'
M6 supply pins and the SRAMs' M4 supply pins.

Current and drop
----------------

The peak load is the testbench's sustained workload (run ``workload``, every
guard true, random truth tables), in mode ``func`` at TT between 17,743 and
20,038 ns of the run. The cluster's power check in the release run on
5c159f5 gives 386.85 mW, counting 17.60 mW for each tile from the tile's own
run and 2.0 mW for each of the 96 SRAMs, so with the SRAMs' share it is an
estimate.
The supply is 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Load
     - Power
     - Current of each rail
     - Mean current of a bump
   * - peak
     - 386.9 mW
     - 552.7 mA
     - 8.37 mA
   * - 1.25 x peak
     - 483.6 mW
     - 690.9 mA
     - 10.47 mA

The currents are the power divided by 0.7 V, shared over the 66 bumps of a
rail. They are estimates, because 192 mW of the power is the SRAMs' estimate.
The largest branch current in the top's grid is 4.91 mA at peak (6.14 mA at
1.25 x peak), on an M9 strap of VDD (``make ir-maps`` on both runs of
282e30f).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Static drop, worst point
     - VDD
     - VSS
     - Run
   * - top, at peak
     - 0.881%
     - 0.946%
     - cluster whole run on 282e30f (ir passed; read by ``make ir-maps``)
   * - tile, at peak
     - 0.152%
     - 0.144%
     - tile whole sign-off on 282e30f
   * - both levels, at 1.25 x peak
     - 1.29%
     - 1.36%
     - ``make ir-maps`` on both runs, against 3%

Sign-off solves the grid from ideal supplies at the feed points. Any drop in
your bumps, package or redistribution layer adds to these figures and is not
counted in the cluster's 3%.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 28 26 18

   * - Clock
     - Entry pin
     - Clock mux input
     - Mode
     - Period
   * - ``core_clk``
     - ``clk``
     - ``u_core_clock_mux``, clk0
     - ``func``
     - 0.900 ns
   * - ``ring_clk``
     - ``ring_clk``
     - ``u_ring_clock_mux``, clk0
     - ``func``
     - 4.000 ns
   * - ``scan_clk``
     - ``scan_clk``
     - clk1 of both muxes
     - ``shift``
     - 10.000 ns

``core_clk`` and ``ring_clk`` are asynchronous to each other, and the cluster
contains the crossing between them. ``test_mode`` selects the muxes. At 0 they
pass ``clk`` and ``ring_clk``, and at 1 both pass ``scan_clk``, which then
clocks all flops of the cluster and its tiles. Hold ``scan_clk`` low
in mode ``func``, which the functional SDC assumes. Switch ``test_mode`` only
while the three clocks are low, because each mux is a plain AND-OR cell
(``u_mux`` with the select inverter ``u_select_inv``) and passes a short pulse
when its select changes under a high clock.

One tree starts at each mux. The chip's tree must balance the ``clk`` pins of
all copies against the chip's registers, taking each copy's insertion delay
below. The timing models carry the trees as ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk`` and ``ring_clk`` (``clk`` at SS 453.0 to
604.5 ps, at FF 285.2 to 373.2 ps, rising edge at a 40 ps transition, views
of 282e30f above). ``scan_clk`` has none, because the models are
of mode ``func``.

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 12 12 18

   * - Clock and mode
     - Figure
     - SS
     - TT
     - FF
     - Limit, SS TT FF
   * - ``core_clk``, ``func``
     - skew
     - 74.6 ps
     - 53.7 ps
     - 46.0 ps
     - 90, 70, 60 ps
   * - ``core_clk``, ``func``
     - insertion delay
     - 604.5 ps
     - 453.2 ps
     - 367.4 ps
     - 750, 550, 450 ps
   * - ``ring_clk``, ``func``
     - earliest to latest arrival
     - 401.9 to 428.8 ps
     - 293.5 to 311.3 ps
     - 232.5 to 246.0 ps
     - none
   * - ``scan_clk``, ``shift``
     - skew
     - 74.6 ps
     - 53.7 ps
     - 46.0 ps
     - none
   * - ``scan_clk``, ``shift``
     - insertion delay
     - 686.6 ps
     - 510.0 ps
     - 410.1 ps
     - none

The figures come from ``make flat-timing`` on the layout of 282e30f, with all
tile copies timed flat. The ``ring_clk`` row is read from the views'
``min_clock_tree_path`` and ``max_clock_tree_path`` (rising edge, 40 ps
transition, views of 282e30f above), since flat timing
reports no ``ring_clk`` range. Skew is the latest less the earliest late arrival
at the registers of the top and all tiles, and insertion delay their mean
arrival. The SRAMs' clock pins are left out of both.

Cluster link timing
-------------------

Each port budget counts from the mean clock arrival at the cluster's
registers. The link's inputs must arrive within 0.405 ns after it, and its
outputs leave 0.405 ns before the next edge for the outside, at a driver of
``BUFx2_ASAP7_75t_L`` and a load of 10 fF. The control inputs ``ctl_start`` and
``ctl_stop`` have 0.450 ns, the ring ports 1.600 ns against ``ring_clk``, and
the other ports 0.450 ns in mode ``func``. In mode ``shift`` each port has
4.000 ns against ``scan_clk``.

The 0.405 ns budget assumes that the neighbor at the other end of the link is
another copy of the cluster, adjacent to it and clocked by the same
``core_clk``. Its clock must reach its registers at the same mean time as
this copy's, so any skew between the ``clk`` pins of the two copies comes out
of the link's wire. The link has no synchronizer. No path runs from a link
input to a link output inside the cluster (its models have no combinational
arc), and ``link_in_ready`` comes from a register and does not depend on
``link_in_valid`` in the same cycle.

Time the link between two copies with the timing models rather than the
budgets. In the SS view of 282e30f above, with a 40 ps transition at ``clk``
and at the inputs and 11.52 fF on each output, the link outputs switch at
most 0.870 ns after the edge at ``clk`` (``link_in_ready``), and the link
inputs need their data at most 0.261 ns after the next edge
(``link_in_data[31]``). Two copies whose ``clk`` pins see the same edge thus
leave about 0.29 ns for the wire, the skew between the two pins and your
clock uncertainty. In the FF view, under the same conditions, the earliest
link output switches 0.426 ns after the edge (``link_out_valid``), 0.140 ns
later than the largest hold requirement of a link input (0.286 ns,
``link_out_ready``).

Of the neighbor's protocol, *Cluster interface* asks that it sends as many
words as this copy's schedule consumes, in the same order, and counts a word
only when it is transferred. Between two copies started together, the
specification (Compiler rules) also asks that a slot that consumes a link
word lies at least two slots after the neighbor's slot that sends it, and
that at the end of any slot at most two words that the neighbor has sent are
not yet consumed.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 40 28

   * - Reset
     - Clock
     - Release
     - Budget
   * - ``rst_n``
     - core clock
     - second or third rising edge after the port goes high, then one
       distribution stage before the units
     - 0.450 ns against ``core_clk``
   * - ``ring_rst_n``
     - ring clock
     - second or third rising edge after the port goes high
     - 1.600 ns against ``ring_clk``

Each reset asserts at once when its port goes low and releases through a
synchronizer (``u_core_reset_sync``, ``u_link_reset_sync``,
``u_ring_reset_sync``), which the floorplan fixes beside the reset pins. The
other registers reset synchronously, so you must keep the clocks running while
a reset is held. Hold each reset for at least four rising edges of its own
clock. The testbench holds both for 20 core cycles at power-on and releases
them together, and the four-state reset check holds them for 8 ring cycles.

Bring a cluster up as follows:

#. Assert ``rst_n`` and ``ring_rst_n`` with ``clk`` and ``ring_clk`` running,
   ``test_mode`` and ``scan_en`` low and ``scan_clk`` low.
#. Release both. The two domains are independent, and either order works.
#. Wait 8 ring cycles after the core reset ends before the first ring request
   to this cluster. An earlier request can still be answered with an error.
#. Run the BIST if you want it, then load the program. The SRAMs, the block
   tables and the schedule have no reset and hold unknown values after power-up.

The core reset ends at the third or fourth rising edge of ``clk`` after
``rst_n`` rises, and the cluster is then stopped with ``load_enable`` clear.
A start in the next cycle runs the program loaded before the reset.
``link_in_ready`` rises one cycle later, and a link word offered while the
cluster is stopped is taken, discarded and counted in ``DISCARD``.
No port accepts a transfer while the logic behind it is in reset.

A reset of one domain alone is specified in *Cluster interface*, section
Resets. In short, a core reset alone stops emulation at once, clears the core's
control registers, flags and counters and keeps the program, while the ring
node answers this cluster's requests with an error. A ring reset alone empties
the ring node and leaves emulation, the link and the core registers running.
Drive ``ring_rst_n`` to all clusters of a ring together, because each node
drops the flits that it holds, and a reset of some nodes alone leaves cut
packets in the others. In mode ``shift`` both synchronized resets are held
inactive.


Program loading and run control
===============================

The chip controller reaches each cluster's registers over the register ring
(packet format in *Cluster interface*, section Register ring) and loads the
program over the cluster link while the cluster is stopped. The neighbor's
link output is low while it is stopped and does not carry load commands. The
chip must therefore provide the source of the command words at ``link_in``.

#. Read ``STATUS`` (0x03). ``running`` (bit 0) and ``bist_busy`` (bit 2) must
   be 0.
#. Write ``CONTROL`` (0x02) with 0x0001 to set ``load_enable``.
#. Send the commands on ``link_in``: INSTR for each row of each SRAM, BLOCK
   for each block table entry and SCHED for each schedule row. Tile 15
   writes a row or entry into all tiles at once.
#. Read ``FLAGS`` (0x04). ``load_error`` (bit 1) must be 0, and ``STATUS``
   must show ``command_incomplete`` (bit 1) at 0.
#. Write ``CONTROL`` with 0x0000, then pulse ``ctl_start`` for one cycle.
   ``STATUS.running`` goes to 1, and step 0 executes 8 cycles after the pulse.
#. Pulse ``ctl_stop`` to end emulation at the end of the current emulated
   clock. Wait for ``STATUS.running`` to return to 0 before the next load or
   BIST.

A start is refused, with ``start_refused`` set, while loading, while the BIST
runs and while the cluster drains. The command format and the outcome of each
request that meets another are given in *Cluster interface* (Cluster link and
Where requests meet), and the counters and their snapshot rules in *Ring
registers*.


Test
====

Scan chains
-----------

All flops except those of the reset synchronizers are mux-scan flops, and each
clock gate takes ``scan_en`` as its test enable. The cluster has 64 chains.
Chain i runs from ``scan_in[i]`` through a segment of the top's flops, enters
tile i / 8 (``u_tile_0`` to ``u_tile_7``) at its ``scan_in[i mod 8]``, passes
that tile chain and leaves the tile's ``scan_out[i mod 8]`` for
``scan_out[i]``. The chains are stitched by location after global placement,
and again after the clock tree, where each tile's share of the top's flops is
ordered by clock gate, leaf net and place. A later layout can order and divide
them differently. The lengths below are those of the layout of 282e30f,
walked from its netlists with the chain walker of ``make scan-sim-cluster``.
Read them again from each new layout.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Chains i
     - Top segment
     - Tile chain
     - Chain
     - Data at ``scan_out[i]``
   * - even i, and 33, 35 and 37
     - 260 flops
     - 801 flops
     - 1,061 flops
     - inverted
   * - odd i but 33, 35 and 37
     - 261 flops
     - 801 flops
     - 1,062 flops
     - as shifted in

The chains hold 67,933 flops, 16,669 of the top and 6,408 of each tile.
Because each flop passes its inverted output to the next, a chain of odd
length inverts its data. The scan shift simulation passed through all 64
chains of the final netlists of 282e30f and of 548126b.

Scan protocol
-------------

#. Stop ``clk`` and ``ring_clk`` low, then set ``test_mode`` to 1. Both clock
   muxes now pass ``scan_clk``, and the synchronized resets are held inactive,
   so the reset pins have no effect.
#. Set ``scan_en`` to 1.
#. Shift with ``scan_clk`` at 100 MHz (10 ns). Change ``scan_in`` after the
   falling edge and sample ``scan_out`` before the next rising edge, as the
   scan shift simulation does. In mode ``shift`` each port has 4.000 ns
   against ``scan_clk``. Filling the longest chain takes 1,062 shifts, 10.62 us.
#. Set ``scan_en`` and then ``test_mode`` to 0 with the clocks low, and reset
   both domains before functional use.

Only the shift is constrained and simulated. The capture (``test_mode`` 1,
``scan_en`` 0) has no separate constraint set and was neither timed nor
simulated, and no test patterns were generated.

SRAM BIST
---------

The BIST runs a March C- test over all 96 SRAMs at once, with a solid and a
column-stripe background, and reports a fail bit for each macro. Run it over
the ring:

#. The cluster must be stopped, with ``load_enable`` 0, no command incomplete
   and the BIST idle.
#. Write ``CONTROL`` (0x02) with 0x0002. If the request is refused,
   ``FLAGS.bist_refused`` (bit 4) is set and nothing starts.
#. Poll ``STATUS`` until ``bist_done`` (bit 3) is 1. ``bist_busy`` (bit 2) is 1
   meanwhile.
#. Read ``bist_pass`` (bit 4). On a fail, read ``BIST_FAIL`` at 0x10 to 0x15,
   where bit b of address 0x10 + j is macro 16j + b. Macro i is SRAM
   m = i mod 12 of tile t = i / 12, the instance ``u_sram[m]`` of bank
   ``u_bank_t``, which holds lanes 2m and 2m + 1.
#. Load the program again, because the test overwrites all instruction
   stores.

The BIST takes 5,120 core cycles for the two March C- passes, and
``bist_done`` rises 5,130 core cycles after the write that starts it
executes. The cluster's whole run on 282e30f passed ``bist`` and
``bist_stuck``, which finds a stuck bit in one SRAM model, on the RTL and the
synthesized and final netlists, and ``make bist-sim-cluster`` passed both on
its final netlist.


What is not signed off
======================

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - State and reason
     - Run
   * - Tile
     - SIGNOFF PASS.
     - release run on 5c159f5 (and the tile whole sign-off on 282e30f)
   * - Cluster, the layout that the hand-off carries
     - SIGNOFF PASS, 30 checks passed, DRC, LVS, routing, electrical, slack,
       IR and the outline goal among them. The rows below say what the checks
       leave out.
     - release run on 5c159f5
   * - SRAM timing
     - Estimate. The kit gives a typical view only, used at every corner with
       a 10% derate.
     - every run
   * - SRAM power, power total, currents and IR drop
     - Estimate. Each SRAM counts 2.0 mW at full read rate, because the kit's
       SRAM carries no real power data. Activity comes from a simulation
       without cell delays, so glitch power is left out.
     - cluster whole run on 282e30f
   * - SRAM layout
     - Black box in the GDS, because the kit draws no layout for it. DRC and
       LVS took it as its LEF pins. You must merge a real macro before tape-out.
     - every GDS
   * - DRC and LVS depth
     - The kit has no LVS deck, so LVS traced the metal to the cells' pins
       without extracting devices, and the tile was traced to its pins. DRC ran
       on 670 of the die's 3,348 windows and left 492,810 markers in 13 rules
       that stock blocks break too. The kit has no antenna rules.
     - cluster whole run on 282e30f
   * - Scan capture
     - Neither timed nor simulated, and no patterns exist.
     - none
   * - Drop above the bumps
     - Not part of the cluster's figures.
     - none

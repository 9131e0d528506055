==========================
isotherm-epc specification
==========================

The isotherm-epc cluster is a conditional-execution Boolean processor for
hardware emulation. The emulated design is compiled into a program of 256
steps. In each step an evaluation lane reads four one-bit operands, looks up
one bit of a 16-bit truth table and writes the result back, where the next
step can use it. The cluster contains eight copies of one hardened tile of
``LANES`` lanes (24 as planned). It does 8 x 24 = 192 evaluations per cycle,
and one emulated clock takes 256 cycles, one per instruction store address.
The chip carries 64 clusters.

The top level contains everything else:

- eight sequencers, each with its tile's instruction store of ``LANES``/2
  SRAMs of 256 words x 128 bits, all read at one address, the step number,
- the exchange crossbar and its schedule, which move one 32-bit word per tile
  and step between the tiles and the cluster link,
- the 32-bit cluster link to the neighbor cluster, which carries exchange
  words while the cluster runs and loads the program while it is stopped,
- the run control, which starts and stops emulation for the chip controller,
- the March C- BIST of the 96 instruction SRAMs,
- the register ring node, through which the chip controller reads and writes
  the registers.

The compiler gives every block of instructions a guard bit, found by
enable-cone analysis. When a block's guard is false, its sequencer does not
read the instruction store for the block's steps and gates the lanes' clocks
instead. The state stores of a skipped block hold, and power is saved.
Because the step numbers do not move, each exchange slot stays at its fixed
step whether or not a block runs.

You will find the ports and the protocols at them in *Cluster interface* and
the registers in *Ring registers*. Figures in this document are plan estimates
unless a run is named.


Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top level (module and sign-off configuration)
     - ``epc_cluster``
   * - Hardened partition, placed eight times
     - ``epc_tile``, instances ``u_tile_0`` to ``u_tile_7``
   * - Lane
     - ``epc_lane``
   * - Bank strip and its SRAMs
     - ``epc_bank``, instances ``u_bank_0`` to ``u_bank_7``, each with
       ``u_sram_0`` to ``u_sram_11``
   * - Other top-level modules
     - ``epc_run_control``, ``epc_sequencer``, ``epc_crossbar``,
       ``epc_link``, ``epc_core_regs``, ``epc_ring``, ``epc_bist``,
       ``epc_bist_compare``
   * - Sizing parameter
     - ``LANES``, even, 14 to 28; ``LANES``/2 SRAMs per tile
   * - Modes
     - ``func``, ``shift``
   * - Clocks
     - ``core_clk``, ``ring_clk``, ``scan_clk``
   * - Resets
     - ``rst_n`` (core domain), ``ring_rst_n`` (ring domain)
   * - Kit macro
     - ``fakeram_256x128``, 16.72 x 84 um, pins on its left edge on M4,
       typical Liberty only
   * - Wrappers
     - ``sram_256x128``, ``clock_gate``, ``clock_mux``, ``sync_2ff``,
       ``reset_sync``

Macro m of tile t holds lane 2m in bits 63:0 and lane 2m + 1 in bits 127:64 of
every row. Across the cluster the macros are numbered i = 12t + m, 0 to 95.


Lane and tile
=============

A lane contains:

- a net-value store of 128 x 1 bit in flops, with four read ports and two
  write ports (its own result and a received exchange bit),
- a state store of 64 x 1 bit in flops, which holds the emulated registers,
- a 64-bit instruction register,
- output flops for the result and for the instruction's exchange and guard
  fields.

A lane reads only its own stores. Values move between lanes, in one tile or in
two, only through the exchange, and a tile can receive the word that it sent.

Instruction format
------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Field
     - Bits
     - Use
   * - ``src_a``
     - 6:0
     - net-store address of operand a
   * - ``src_b``
     - 13:7
     - net-store address of operand b
   * - ``src_c``
     - 20:14
     - net-store address of operand c
   * - ``src_d``
     - 27:21
     - net-store address of operand d, or with ``ld`` set, state-store
       address ``src_d[5:0]``
   * - ``table``
     - 43:28
     - truth table; the result is ``table[{d, c, b, a}]``, bit 8d + 4c + 2b + a
   * - ``dst``
     - 50:44
     - net-store address of the result; ``dst[5:0]`` is its state-store address
   * - ``wr``
     - 51
     - write the result to the net store at ``dst``
   * - ``st``
     - 52
     - write the result to the state store at ``dst[5:0]``
   * - ``ld``
     - 53
     - take operand d from the state store
   * - ``xo``
     - 54
     - drive the result onto exchange-out bit ``xsel``
   * - ``rx``
     - 55
     - write exchange-in bit ``xsel`` to net address ``{rxb, xsel}``
   * - ``xsel``
     - 60:56
     - exchange bit, shared by send and receive
   * - ``rxb``
     - 62:61
     - receive window; received bit b can go to net address b, 32 + b,
       64 + b or 96 + b
   * - ``guard``
     - 63
     - the result is this tile's guard for the step

A receive writes only when the received word carries a set executed flag. A
copy of a net held in a skipped block therefore holds too. Where a result and a
received bit meet on one net address, and where two lanes meet on one exchange
bit or two guard lanes meet in one step, the outcome is given in *Cluster
interface* (Where requests meet).

The stores have no reset, and the program initializes each bit it depends on
with results that do not depend on their operands (a table of all zeros or all
ones). Note that in four-state simulation of the RTL an unknown operand makes
even such a result unknown. The testbench therefore runs programs in two-state
simulation, and its four-state run checks only that no control output is
unknown after reset.

Timing of one step
------------------

Cycle k begins at rising edge k, and a register that loads at edge k shows its
new value in cycle k. Step s executes in cycle k = k_s.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle or edge
     - Lane activity for step s
   * - cycle k - 1
     - The SRAMs drive the step word on ``instr_word``. ``step_active`` and
       ``run`` for step s are at the tile's east edge.
   * - edge k
     - The instruction registers load ``instr_word`` if ``step_active`` is
       high (first lane clock gate). The tile's ``exec`` and ``exec_run``
       flops load ``step_active`` and ``run``.
   * - cycle k
     - Four operands are read and one bit of the table is selected.
   * - edge k + 1
     - If ``exec`` is high (second lane clock gate), the lane's output flops
       are written, and so is each group of 32 store bits that the step
       writes (store clock gates).
   * - cycle k + 1
     - Step s + 1 reads the result.

The read, evaluation and write-back of a step complete in one cycle, as the
statement of work (Known Risks) fixes. A step is served by two enables one
cycle apart, ``step_active`` at edge k and the same bit delayed by one cycle
(``exec``) at edge k + 1. One gate cannot serve both edges. With a block from
step 40 to 49 skipped, edge k_50 must block step 49's write-back and load
instruction 50 at once. A single gate either lets the register reload the
SRAM output, which still holds step 39 because no read was issued for the
block, or loses step 50.

The stores are clocked in groups of 32 bits, four groups of the net store and
two of the state store, each behind a clock gate of its own. A group's gate
opens at edge k + 1 when ``exec`` is high and the step writes an address of
the group: the result's ``dst`` with ``wr`` (net store) or ``st`` (state
store), or the received bit's ``{rxb, xsel}`` with ``rx`` and a flagged
word. Every other bit of an open group loads its own value, so a closed group
holds exactly what a write of the whole store would have left. A step opens
at most three of the six gates. With the sustained workload's mix (90% of
steps write the net store, 25% receive and 15% write the state store) it opens
about 1.3 of them on average, which is the reason for the groups: in release 1.0, where one gate
clocked all 192 store bits on every executed step, the stores' flops took
6.3 of the tile's 25.5 mW. Groups of 16 bits clocked fewer flops, but their
gates and enables took the tile's placed cells over the floorplan's
utilization band in the outline frozen at release 1.0.

Tile registers
--------------

Besides the lanes, the tile contains a few registers at its east edge. Their
flag and control bits have a synchronous reset to 0 on the tile's ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Register
     - Enable
     - Content
   * - ``exec``
     - every cycle
     - ``step_active`` of the step in execution
   * - ``exec_run``
     - every cycle
     - ``run``: the cycle is an execution cycle of the running cluster
   * - ``out_flag``
     - ``exec_run``
     - ``exec`` of the previous execution cycle
   * - ``out_exec``
     - every cycle
     - ``exec`` of the previous cycle
   * - send register
     - ``exec_run``
     - ``xchg_out``, the OR over lanes of their result where ``xo`` is set
       and ``xsel`` names the bit; ``xchg_out_valid`` from ``out_flag``
   * - receive register
     - ``exec_run``
     - ``xchg_in`` and ``xchg_in_valid``
   * - guard register
     - every cycle
     - ``guard_valid`` = ``out_exec`` and the OR of the lanes' guard flags;
       ``guard_value`` = ``out_exec`` and the OR of the guard lanes' results

The net and state stores, the instruction registers, the lanes' output flops
and the data bits of the send and receive registers have no reset.


Sequencers and block tables
===========================

The run control counts the steps, 0 to 255, and issues step s in cycle
k_s - 6. All eight sequencers match it against their block tables in the next
cycle, take it into their fetch stage in the cycle after that and work in
lockstep from there. The instruction store address is the step number.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle or edge
     - Fetch of step s
   * - cycle k_s - 5
     - Match stage: the sequencer compares s with ``first``, ``last`` and
       ``guard_step`` of every entry, and the matches are registered at edge
       k_s - 4.
   * - cycle k_s - 4
     - Fetch stage: the sequencer decides from its block table whether step s
       is active or skipped.
   * - edge k_s - 3
     - Spine registers load the address s, the SRAM chip enable (set only for
       an active step), ``step_active`` and ``run``.
   * - edge k_s - 2
     - Strip registers next to the bank load the address and chip enable.
       ``step_active`` and ``run`` advance one register along the spine.
   * - edge k_s - 1
     - The SRAMs read. ``step_active`` and ``run`` are registered next to the
       tile's east edge.
   * - cycle k_s - 1
     - ``instr_word``, ``step_active`` and ``run`` are valid at the tile.
   * - edge k_s
     - The lanes' instruction registers load.

Block table
-----------

Each sequencer has a block table of 16 entries, loaded over the link.
Because the loaded fields have no reset, a program writes all 16 entries and
leaves ``valid`` clear in the unused ones.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - the entry describes a block
   * - ``guard_step``
     - 8
     - the step whose guard lane computes the block's guard
   * - ``first``
     - 8
     - first step of the block
   * - ``last``
     - 8
     - last step of the block, not below ``first``
   * - ``guard``
     - 1
     - latest guard value, not loaded
   * - ``decision``
     - 1
     - whether the current instance of the block runs, not loaded

Guard rules
-----------

The sequencer applies these rules to every valid entry:

#. At every accepted start, ``guard`` and ``decision`` are set to 1.
#. In the fetch stage of step s, an entry whose ``first`` is s samples
   ``decision`` from ``guard``. The decision then holds for all steps of the
   block up to ``last``, whatever guard arrives meanwhile.
#. Step s is skipped when an entry with ``first`` <= s <= ``last`` has
   ``decision`` 0. At the first step the value just sampled counts. A skipped
   step issues no SRAM read and has ``step_active`` low.
#. When the tile reports the guard of an executed step g, every entry whose
   ``guard_step`` is g loads the reported value.
#. When step s is skipped and is the ``guard_step`` of one or more entries,
   those entries set ``guard`` to 1 at the end of the fetch stage of step s,
   and ``GUARD_MISS`` counts once for that tile and step.

A guard computed in a block for the block's own next instance (a block from
step 20 to 200 with its guard at step 100, say) would otherwise cut the running
instance short at step 107. Rule 2 prevents this.

Running a block whose guard is false is always safe, because the guard comes
from enable-cone analysis and the block then only writes back values that
hold. Skipping only saves power. For that reason a guard that has not
been computed is true. At a start no guard has been computed, and a guard step
inside a skipped block is never executed (rule 5).


Guard loop
==========

The guard leaves the tile through the east edge and the next block's
instructions enter it on the north edge, so the loop crosses the tile boundary
twice and includes the SRAM read. Because the lane's evaluation path fills its
cycle, the merge of the lanes' guard flags takes a separate cycle. With the
guard step g executing in cycle k:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle or edge
     - Guard loop
   * - cycle k
     - The guard lane evaluates step g.
   * - edge k + 1
     - The lane's output flops load the result and the guard flag.
   * - edge k + 2
     - The tile's guard register loads; ``guard_valid`` and ``guard_value``
       are at the tile's east edge during cycle k + 2 only.
   * - edge k + 3
     - The sequencer loads ``guard`` of every entry whose ``guard_step`` is
       g. It knows g from a delay line of fetched step numbers, so the tile's
       ports drive only the data and enable of those flops.
   * - cycle k + 3
     - Fetch stage of step g + 7: a block whose ``first`` is g + 7 samples
       its decision.
   * - edge k + 4
     - Spine registers load the address and chip enable.
   * - edge k + 5
     - Strip registers load them next to the bank.
   * - edge k + 6
     - The SRAMs read the block's first step.
   * - edge k + 7
     - The lanes' instruction registers load it, and it executes in cycle
       k + 7.

Six steps would suffice without the strip registers. The seventh pays for the
address stage that carries the address over the strip to the bank, and the
loop then takes 7 cycles, the statement of work's limit. The guard distance
is therefore 7. A block's first step lies at least 7 steps after its guard
step in execution order (compiler rule 1), and a guard step closer than 7
steps to its block affects only the block's next instance.


Exchange pipeline
=================

Every step is an exchange slot. Each tile sends a 32-bit word and receives
one, and each word carries a flag that says whether the sending step executed.
The tile's ``run`` input tells an execution cycle, in which a step is either
executed or skipped, from a cycle in which the cluster is stopped. The
registered ``run`` (``exec_run``) alone enables the tile's exchange
registers, and the top's crossbar and link registers advance in the same
execution cycles. The pipeline therefore advances through skipped steps, with
the flag 0, and is frozen while the cluster is stopped. A word in flight at a
stop is delivered after the next start, and its latency does not change.

Number the execution cycles one after another, leaving out the cycles in
which the cluster is stopped, and let step s execute in execution cycle E. The
word of step s then moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Execution cycle
     - Word of step s
   * - E
     - The sending lanes evaluate.
   * - E + 1
     - The lanes' output flops hold the result (loaded only if the step
       executed), and ``out_flag`` holds the executed flag.
   * - E + 2
     - The tile's send register drives ``xchg_out`` and ``xchg_out_valid``.
   * - E + 3
     - The crossbar register of every destination that selects this tile in
       schedule row s holds the word, and so does the link output register.
   * - E + 4
     - The receive register of the destination tile holds the word. Step
       s + 4 writes bit ``xsel`` at the end of the cycle if ``rx`` is set and
       the word's flag is set.
   * - E + 5
     - Step s + 5 can read the received bit.

The latency from send to receive is therefore s + 4, counted in execution
cycles, and a received bit is an operand from step s + 5 on. The count
continues across the end of an emulated clock, and the word of step 254 is
received at step 2 of the next emulated clock. Because the lanes' output flops
hold when a step is skipped, the data bits of an unflagged word repeat the
tile's last executed step and carry no meaning. A core reset clears all flags
in the pipeline, and steps 0 to 3 of the first emulated clock after it receive
nothing from the tiles.

After a core reset the crossbar's first load cycle is for slot 254, and the
first start after the reset, power-on included, loads rows 254 and 255 as
well. Because every send register then holds flag 0, each of these two rows
that routes a tile to the link output sends a link word with ``link_out_flag``
clear. Rows 254 and 255 take link input words as usual, and a tile that
selects the link input in one of them receives the word in step 2 or 3 when
it is flagged.


Crossbar and schedule
=====================

The crossbar sits in the spine. It has ten sources (the eight tiles' send
registers, the link input and a zero word) and nine destinations (the eight
tiles and the link output). A 4-bit source select per destination and step
comes from the schedule, a table of 256 rows x 36 bits in flops without reset.
A program writes all 256 rows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Row bits
     - Source select
   * - 4d + 3 : 4d, d = 0 to 7
     - destination tile d
   * - 35:32
     - link output

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Source code
     - Source
   * - 0 to 7
     - send register of tile 0 to 7
   * - 8
     - link input
   * - 9 to 15
     - none (a tile receives a zero word with flag 0, and the link output
       gets no word)

At the end of execution cycle E + 2 of step s, the crossbar's load cycle for
slot s, each destination register loads the word and flag of its source from
row s. One source can feed any number of destinations, a tile can receive the
word that it sent, and the link input can go straight to the link output. Each
crossbar register holds 33 bits and sits in the spine at mid-height, where the
eight tiles' buses meet.


Run control
===========

``ctl_start`` starts emulation at step 0, and ``ctl_stop`` stops it at the end
of the current emulated clock. Both are registered at the port, so a pulse in
cycle c is seen by the run control in cycle c + 1.

- An accepted start issues step 0 in cycle c + 2. Every guard and decision is
  set to 1 at edge c + 4, step 0 is in the fetch stage in cycle c + 4, and it
  executes in cycle c + 8. Steps 0 to 255 then execute back to back, emulated
  clock after emulated clock.
- A stop in cycle c ends the first emulated clock whose step 255 executes in
  cycle c + 7 or later. ``stop_pending`` is set from edge c + 2 until that step
  is issued.
- After the last fetch the cluster drains. It counts as running until the
  last step has executed and its guard has returned. With step 255 executing
  in cycle K, the cluster is stopped from cycle K + 3 on, and a start pulse in
  cycle K + 2 or later can be accepted.

``run`` is high at the tile for every step fetched while running, whether the
step is active or skipped, and the top's ``exec_run`` is the same bit aligned
with execution. The registers count execution cycles (``CYCLES``) and
completed emulated clocks (``EMUL_CLOCKS``, counted in the execution cycle of
step 255). A start is refused while the program is being loaded or the BIST
runs. The outcome of each start and stop request is listed in *Cluster
interface* (Where requests meet).

The bank's SRAM port is driven by one of the sequencer (running), the loader
(stopped, with load enabled) and the BIST (busy) at a time. The acceptance
rules in *Ring registers* keep the three apart.


SRAM test
=========

The BIST runs a March C- test on all 96 macros in parallel: up(w0), up(r0,
w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). It runs once with a solid
background (0 is all zeros) and once with a column stripe (0 is bit i equal to
i mod 2), where 1 is the inverse of the background. The write data passes
through each bank's write data register.

Each macro's read word is checked in the bank strip by AND and NOR reductions,
about 50 cells a macro. A read passes when all bits expected 1 are 1 and all
bits expected 0 are 0. A failing read sets the macro's sticky fail bit,
which is cleared when the BIST starts. The test overwrites the instruction
stores, so the program must be loaded again afterwards. The testbench runs the
BIST on the final netlist (run ``bist``) and once with a stuck bit in one SRAM
model, which must be reported (run ``bist_stuck``).


Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 15 35

   * - Clock
     - Source port
     - Period
     - Mode
     - Drives
   * - ``core_clk``
     - ``clk``
     - 0.900 ns
     - ``func``
     - tiles, sequencers, banks, crossbar, link, loader, BIST, run control,
       core registers, core side of the ring bridge
   * - ``ring_clk``
     - ``ring_clk``
     - 4.000 ns
     - ``func``
     - ring node and ring side of the bridge
   * - ``scan_clk``
     - ``scan_clk`` at the top, ``clk`` at the tile
     - 10.000 ns
     - ``shift``
     - every flop of the cluster

``core_clk`` and ``ring_clk`` are asynchronous. In mode ``func``, ``test_mode``
and ``scan_en`` are 0. In mode ``shift`` both are 1, and two clock muxes at the
top (``clock_mux``) switch the core clock and the ring clock to ``scan_clk``,
so every flop of the cluster, tiles included, is on one clock. The tiles take
the muxed core clock on their ``clk`` port.

The only crossing in mode ``func`` is the register bridge between the ring and
core domains. Its request and acknowledge each pass a ``sync_2ff``, and the
address, write data, read data and error bits are held stable by the
four-phase handshake until the other side has sampled them. A copy of the
core's reset also crosses to the ring domain through a ``sync_2ff``.

The ring side can miss a core reset that is shorter than a ring cycle, so
neither side relies on seeing the other's reset. After a reset of its domain,
the core side answers a request that it still sees high with an error, without
executing it, and executes nothing more until it has seen the request low. It
raises that error acknowledge no earlier than 31 core cycles after its reset
ends. An acknowledge that the reset dropped can still be taken by the ring side
for three ring cycles, and the error bit and read data must not change until
then. The
ring side abandons an outstanding request with an error only after the core
reset has lasted seven ring cycles. After an abandoned request or a ring reset,
it waits seven ring cycles before it raises the next request, so that a late
acknowledge cannot be taken for the next request's answer.

Each reset enters through a ``reset_sync``. It asserts at once when its port
goes low and releases at the second or third rising edge of its own clock
after the port goes high. Its two flops have an asynchronous reset and are not
scan flops. Every other register uses a synchronous reset or none. In
``test_mode`` the synchronized resets are held inactive. What a reset of each
domain alone does is given in *Cluster interface* (Resets).


Scan
====

Every flop outside the reset synchronizers becomes a mux-scan flop in the
final netlist, and every clock gate takes ``scan_en`` as its test enable. The
cluster has 64 chains. Chain i starts at ``scan_in[i]``, passes segment i of
the top's own flops, enters tile i / 8 at its ``scan_in[i mod 8]``, and leaves
that tile's ``scan_out[i mod 8]`` for the cluster's ``scan_out[i]``. The RTL
ties the scan outputs to 0, and the chains are stitched in layout.

A tile has 24 x 264 lane flops plus about 70 tile registers, about 6,400 in
eight chains of 800. The top has about 15,000 flops, of which the schedule
holds 9,216 and the block tables and write data registers about 4,100, so each
of its 64 segments holds about 240. A chain is then about 1,040 flops long and
takes about 10.4 us to load at the scan clock's period.


Floorplan
=========

Tile
----

A lane has 256 flops in its stores and instruction register (0.365 um2 each)
and about 1,400 other cells (0.08 um2), 205 um2 in all. With the tile
registers and merges, 24 lanes take about 5,200 um2 of cells. At the
specification's 64% utilization the tile core is 5,200 / 0.64 = 8,125 um2, so
the tile is 128 x 64 um at 2:1.

The lanes sit in 24 columns of 128 / 24 = 5.3 um across the long edge, lane 0
at the west. Each column lies under the 64 instruction pins of its lane, which
alternate between M5 and M3 on the north edge. The 1,536 pins need one pin per
83 nm of edge, against 2,666 M5 tracks (48 nm pitch) and 3,555 M3 tracks
(36 nm pitch) along 128 um. The exchange and guard bus runs along the tile to
the east edge, which holds every other pin: ``step_active``, ``run``, the
exchange and guard ports, ``clk``, ``rst_n`` and the scan ports, 89 pins on
64 um. Signals in the tile use M1 to M6.

Bank and strip
--------------

A bank holds a tile's twelve SRAMs in two rows of six, none rotated, with a
4 um gap on each macro's pin side. It is 6 x (16.72 + 4) = 124 um wide and
2 x 84 um of macros plus about 6 um of halo, 174 um, high. Column c of the bank
holds the two macros of lanes 4c to 4c + 3, and each SRAM sits above the two
lanes that it feeds (20.7 um of bank per 21.3 um of tile). The read wires run
straight down on M5 and M7, and those of the far row pass over the near row,
because the macros block only M1 to M4.

A 12 um strip of top logic between each bank and its tile holds the BIST
comparators (about 600 cells), the 128-bit write data register and the
address repeaters. It is mostly tracks for the 1,536 read wires crossing it.
Because the bank gains one column of two macros for each four lanes, the
floorplan is derived again from ``LANES`` after trial synthesis. Above 24
lanes the bank takes a third row rather than outgrow the tile's edge.

Cluster
-------

::

    north: link
       bank0   bank1  | spine |  bank5   bank4
       strip   strip  |       |  strip   strip
       T0  |   T1     | seq   |  T5  |   T4        west edge: ring and control,
     ======== channel ======= xbar ========           entering the middle channel
       T2  |   T3     | link  |  T7  |   T6
       strip   strip  | ring  |  strip   strip
       bank2   bank3  | bist  |  bank7   bank6
    south: scan and test

The tiles are placed R0 (T0, T1), MX (T2, T3), MY (T4, T5) and R180 (T6, T7).
Each tile's instruction edge then faces its bank and its exchange edge faces
the spine. Each bank follows its tile's orientation, and column c lies over
lanes 4c to 4c + 3 in each tile. The channels between tiles are 10 um wide, the
widest the statement of work allows. The outer tiles (T0, T2, T4, T6) reach the
spine through the channel beside them and the middle channel, about 90 signals
each.

The spine is about 40 um wide. It holds the sequencers next to their tiles,
the crossbar and schedule at mid-height, the link at the north end, and the
ring node and BIST controller at the south end.

The die follows from these sizes. Across, two tiles and a channel on each side
and the spine take 2 x (128 + 10 + 128) + 40 = 572 um, about 580 um with the
edge margins. Down, a bank, a strip and a tile on each side and the middle
channel take 2 x (174 + 12 + 64) + 10 = 510 um, about 520 um. The first cut of
the die is therefore 580 x 520 um. The 96 macros take 134,800 um2 of its
301,600 um2. The cluster link is on the north edge, the ring, ``ctl_start``
and ``ctl_stop`` on the west edge, and the test and scan ports on the south
edge. Signals at the top use M1 to M7, and M8 and M9 carry power only.

Outlines
--------

The outlines follow from the frozen netlist. They are goals of sign-off, on
the die area:

.. list-table::
   :header-rows: 1
   :widths: 16 42 22 20

   * - Level
     - Derivation
     - Die
     - Goal
   * - Tile
     - core 133.92 x 66.96 um, 64% of the frozen netlist's cell area with its
       scan flops at 2:1, and four rows on every side
     - 136.08 x 69.12 um, 9,406 um2
     - at most 9,410 um2
   * - Cluster
     - eight tiles with 10 um channels, the 40 um spine, the eight banks and
       their strips, 5 um edge margins
     - 614.3 x 530.3 um, 325,753 um2
     - at most 325,800 um2

The first cut above (580 x 520 um, tile 128 x 64 um) came before synthesis.
The tile grew with the scan flops, and the cluster with the SRAM row gap and
the edge margins.


Power grid
==========

The cluster has one always-on rail pair, VDD and VSS. Supply enters only at
flip-chip bumps in a 50 um checkerboard over the whole die. Over the first cut
of the die (580 x 520 um) this gives 12 columns and 10 rows, 120 bumps, 60 of
each rail. Each bump is a feed point for the M9 straps of its rail under a
20 um pad.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Grid
   * - top
     - M9 and M8 wide straps (power only); M7 straps that land on the tiles'
       M6 straps; M5 straps that cross the SRAMs' M4 supply pins
   * - tile
     - M1 and M2 rails; M5 and M6 straps; the M6 straps are the tile's supply
       pins

Because static drop is linear in current, the statement of work's 3% at 1.25
times peak power equals 3 / 1.25 = 2.4% at peak. The drops of the two levels
add, and the budget is shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - At 1.25 x peak
     - At peak, as sign-off measures
   * - tile
     - 0.6%
     - 0.48%
   * - top
     - 2.4%
     - 1.92%
   * - sum
     - 3.0%
     - 2.4%

The top takes the larger share because it carries the whole current from the
bumps down through M9 to M5, while the tile is fed over its whole area from
M7 straps a few micrometres above its cells.

The peak workload is the testbench's sustained run (run ``workload``) with
all guards true and random truth tables. Each instruction macro counts
2.0 mW at full read rate, so the 96 macros count 192 mW. This is an estimate,
because the kit's SRAM views carry no real power data, and any IR figure
that rests on it is an estimate too. The kit's Liberty for the macro carries
clock energy (1.345 pJ per clock edge) and leakage (129 uW) of its own, about
3.1 mW at 1.11 GHz, and sign-off adds the 2.0 mW on top of it. That would
count 96 x 5.1 = 491 mW. The build therefore makes a copy of that Liberty
without power groups, timing unchanged, under ``build/`` and outside the
repository, and names it as the macro's view. The IR maps at peak and at 1.25
times peak are given in *Power grid*, the grid note.


Timing plan
===========

The core clock period is 0.900 ns at the slow corner (SS, 0.63 V, 100 C) with
5% OCV, 27 ps setup and 8 ps hold uncertainty. Hold is met at the fast corner
too.

Lane path
---------

The longest path in a tile is the lane's step: store read through seven
levels of 128:1 multiplexing, four levels of table select, and the result's
fan-out to the 192 store write multiplexers and the lane's output flops. It is
estimated at 0.73 ns, or 0.767 ns with the 5% derate. The period less 27 ps
of uncertainty leaves 0.873 ns, so 0.106 ns remain, about 80 ps after the
flop's setup time. The merge of 24 lanes into the east-edge registers (about
0.13 ns of OR gates and 120 um of wire) would leave -56 ps in the same cycle.
It therefore takes a separate cycle.

Each long wire has a flop at both ends. The long wires are those of the SRAM
path, the guard loop and the exchange. Flat timing across the hierarchy is
checked by a project script, because the top is timed against the tile's
Liberty view.

Partition budgets of the tile
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Ports
     - Budget
     - Reason
   * - ``instr_word``
     - arrives 0.40 ns after the clock at the latest, and changes no
       earlier than 0.10 ns after it
     - SRAM clock-to-output 0.218 ns at TT, plus the 10% derate on a view
       that is typical only (0.240 ns), plus up to 0.15 ns of wire; at
       the early derate the SRAM holds its word for 0.196 ns, of which
       0.10 ns is the tile's and the rest covers the spread between the
       bank's clock and the tile's registers
   * - every east-edge port
     - 0.45 ns outside, 0.45 ns inside
     - a flop sits at both ends, so the period is split evenly
   * - every port in mode ``shift``
     - 4.0 ns outside
     - 40% of the scan period, as at the cluster

The inside of the tile therefore has 0.900 - 0.40 - 0.027 = 0.473 ns from
``instr_word`` to the instruction registers, less their setup. The hold
budget holds in mode ``shift`` too, where the SRAMs run on the scan clock. In
release 1.0 the words' hold budget was 0 ns, and the tile padded every one of
the 1,536 paths with about two hold buffers (3,470 of its 3,692). The
``instr_word`` budget is an estimate, because it rests on the SRAM's
typical-only view. The port budgets of the cluster are given in *Cluster
interface*.


Clock trees
-----------

The tile has one tree from ``clk`` through its 192 lane clock gates, 8 in
each lane (instruction register, output flops and six store groups). Its
insertion delay, about 0.2 ns at SS, goes into the tile's timing views as the
clock tree path, and the cluster's tree reaches each tile's ``clk`` pin that
much ahead of the top's registers.

At the cluster, one tree starts at each clock mux. The core tree reaches the
top's registers, the eight tiles' clock pins and the 96 SRAM clock pins, each
SRAM behind a buffer of its own beside its pin, so that it is balanced with
the registers like a clock gate's branch. The ring tree reaches the ring
node's registers and the ring side of the bridge.

The core tree's trunks run on M6 and M7, whose resistance per micron is about
two thirds of M5's. Once the tree is built, its ends are balanced against the
median arrival at the top's registers. A branch more than 15 ps late is fed
from one level higher up the tree, a branch more than 15 ps early gets delay
cells in front of it, and each tile's clock pin gets delay cells that bring
its registers' mean arrival, the pin's arrival plus the insertion delay of the
tile's view, to the median: the whole delay cells that stay under it, then
the one buffer of four sizes, or none, that comes nearest.

The SRAM clocks are set after that balance. An SRAM whose inputs have less
than 15 ps of hold slack (its view holds them 50 ps) is clocked one level
higher up the tree, round by round, through a tap buffer beside that level's
tree buffer, which drives the wires to the SRAMs moved there; the upper nets
keep their loads. A move is taken back where the SRAM's inputs fall below 80
ps of setup slack or the tiles' instruction pins that its outputs reach below
10 ps of hold slack, at either corner.

In mode ``shift`` both muxes pass ``scan_clk``, and the scan chains and the
bridge's paths run between the two trees. A chain of delay cells between the
ring clock mux and the ring tree therefore makes the ring registers' mean
arrival of ``scan_clk`` equal to the core registers' at SS, within one delay
cell. In mode ``func`` the two clocks are asynchronous and every path between
them is bounded without clock latency, so the extra latency of the ring clock
changes nothing there.

Across the hierarchy, flat, the core clock's late arrivals at the registers of
the top and of all tiles (the SRAMs left out) meet these limits in mode
``func``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Skew, latest less earliest arrival
     - 90 ps
     - 70 ps
     - 60 ps
   * - Insertion delay, mean arrival
     - 750 ps
     - 550 ps
     - 450 ps

The skew limit is a tenth of the period at SS. The insertion delay limit
bounds the part of the chip's clock budget that the cluster takes.


Compiler rules
==============

The programs that the testbench runs obey these rules, and the hardware does
not check them.

#. A block's first step lies at least 7 steps after its guard step in
   execution order. For a guard in the previous emulated clock,
   ``first`` + 256 >= ``guard_step`` + 7.
#. Blocks of one tile do not overlap, and a block lies within one emulated
   clock (``first`` <= ``last``).
#. Send and receive share ``xsel``. A lane that receives bit b in a step sends
   only on bit b, so a tile keeps at most ``LANES`` of the 32 received bits in
   a slot.
#. A value received inside a skippable block and used outside it is received
   in an unguarded step, since it would be lost when the block is skipped.
#. A program writes all SRAM rows, block table entries and schedule rows,
   and initializes each store bit before a result depends on it.
#. The cluster's schedule uses the link input in as many slots, and in the
   same order, as the neighbor's schedule sends to its link output.
#. A slot that consumes a link word lies at least two slots after the
   neighbor's slot that sends it, and at the end of any slot at most two
   words that the neighbor has sent are not yet consumed.


Trial synthesis
===============

``LANES`` is an even number from 14 to 28, chosen to come nearest the
statement of work's estimate of 37,000 cells per tile. The tile was
synthesized at five sizes with the flow's own settings (registers kept, LVT
with SLVT allowed, 0.900 ns at SS) by ``make epc_tile-sizes`` on the RTL of
commit ecb5026. Cells are counted before the scan swap.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - ``LANES``
     - Cells
     - Area (um2)
     - Distance from 37,000
   * - 20
     - 31,916
     - 4,389
     - -5,084
   * - 22
     - 34,700
     - 4,803
     - -2,300
   * - 24
     - 38,930
     - 5,294
     - +1,930
   * - 26
     - 42,804
     - 5,762
     - +5,804
   * - 28
     - 49,347
     - 6,365
     - +12,347

Registers come to 264 per lane plus 72. The logic per lane is not
linear in ``LANES``, because the exchange merge and the fan-out buffering grow
with it. 24 lanes come nearest the estimate, so ``LANES`` stays 24, with 12
instruction macros per tile, 96 in the cluster, and 192 evaluations per
cycle.

The synthesis of the top's own logic (``make epc_cluster`` on fb10eab, same
settings, tiles as hardened blocks) gives 46,541 cells including the 8 tile
instances and the 96 SRAM macros, against the plan's estimate of 38,000 and
the specification's limit of 76,000. 16,670 of them are flops, of which the
schedule table holds 9,216.

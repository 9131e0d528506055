=================
Cluster interface
=================

The cluster talks to the chip over three interfaces. The cluster link joins it
to the neighbor cluster, and the chip controller starts and stops it with
``ctl_start`` and ``ctl_stop``. Both are in the core clock domain and are
registered at the port. The register ring carries requests from the chip
controller to the ring node of every cluster, in the ring clock domain. The
remaining ports are clocks, resets and test ports.

On the link and the ring a word passes at a rising edge of its clock where
both valid and ready are high. The sender holds the word stable while valid is
high and ready is low. The one exception, ``link_out_valid`` falling at a stop,
is described under the link.


Cluster ports
=============

The budget of an input is the time after the mean clock arrival at the
registers by which the outside delivers it, and the budget of an output is the
time that the outside needs before the next edge. Every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output sees 10 fF. The budgets below hold in
mode ``func``. In mode ``shift`` each port has 4.000 ns against ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock
     -
     - core clock ``core_clk``
   * - ``ring_clk``
     - in
     - 1
     - clock
     -
     - ring clock ``ring_clk``
   * - ``scan_clk``
     - in
     - 1
     - clock
     -
     - scan shift clock, used only in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - none
     - 0.450 ns
     - core reset, active low, asserts asynchronously
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - 1.600 ns
     - ring reset, active low, asserts asynchronously
   * - ``link_in_valid``
     - in
     - 1
     - ``core_clk``
     - 0.405 ns
     - the neighbor offers a word
   * - ``link_in_flag``
     - in
     - 1
     - ``core_clk``
     - 0.405 ns
     - the word's sending step executed (run mode only)
   * - ``link_in_data``
     - in
     - 32
     - ``core_clk``
     - 0.405 ns
     - exchange word or load command word
   * - ``link_in_ready``
     - out
     - 1
     - ``core_clk``
     - 0.405 ns
     - the cluster takes the word
   * - ``link_out_valid``
     - out
     - 1
     - ``core_clk``
     - 0.405 ns
     - the cluster offers an exchange word
   * - ``link_out_flag``
     - out
     - 1
     - ``core_clk``
     - 0.405 ns
     - the word's sending step executed
   * - ``link_out_data``
     - out
     - 32
     - ``core_clk``
     - 0.405 ns
     - exchange word
   * - ``link_out_ready``
     - in
     - 1
     - ``core_clk``
     - 0.405 ns
     - the neighbor takes the word
   * - ``ctl_start``
     - in
     - 1
     - ``core_clk``
     - 0.450 ns
     - start request, a one-cycle pulse
   * - ``ctl_stop``
     - in
     - 1
     - ``core_clk``
     - 0.450 ns
     - stop request, a one-cycle pulse
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 1.600 ns
     - a flit is offered
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - 1.600 ns
     - flit
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - 1.600 ns
     - the node takes the flit
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 1.600 ns
     - the node offers a flit
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - 1.600 ns
     - flit
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - 1.600 ns
     - the next node takes the flit
   * - ``test_mode``
     - in
     - 1
     - static
     - 0.450 ns
     - 1 in mode ``shift``: both clock muxes select ``scan_clk`` and the
       synchronized resets are held inactive
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 0.450 ns
     - shift enable and test enable of every clock gate
   * - ``scan_in``
     - in
     - 64
     - ``scan_clk``
     - 0.450 ns
     - scan chain inputs
   * - ``scan_out``
     - out
     - 64
     - ``scan_clk``
     - 0.450 ns
     - scan chain outputs

``ctl_start`` and ``ctl_stop`` are sampled in each cycle, and each cycle in
which one is high counts as a separate request. The chip controller gives
one-cycle pulses.


Tile ports
==========

The tile ``epc_tile`` has no other ports. It has no ``test_mode``, because its
clock gates take ``scan_en`` as their test enable. Step s executes in cycle
k_s, as defined in the specification (Lane and tile). In mode ``shift`` each
tile port has 5.0 ns on each side.

.. list-table::
   :header-rows: 1
   :widths: 17 6 9 7 14 47

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - east
     - clock
     - muxed core clock, ``scan_clk`` in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - east
     - 0.45 ns
     - synchronized core reset, used synchronously
   * - ``instr_word``
     - in
     - 64 x ``LANES``
     - north
     - arrives 0.40 ns after the clock
     - step word for step s in cycle k_s - 1; lane l in bits 64l + 63 : 64l,
       lanes ordered from west to east
   * - ``step_active``
     - in
     - 1
     - east
     - 0.45 ns
     - in cycle k_s - 1: step s executes
   * - ``run``
     - in
     - 1
     - east
     - 0.45 ns
     - in cycle k_s - 1: cycle k_s is an execution cycle of the running
       cluster, with step s active or skipped
   * - ``xchg_in``
     - in
     - 32
     - east
     - 0.45 ns
     - word from the crossbar register
   * - ``xchg_in_valid``
     - in
     - 1
     - east
     - 0.45 ns
     - executed flag of ``xchg_in``
   * - ``xchg_out``
     - out
     - 32
     - east
     - 0.45 ns
     - send register
   * - ``xchg_out_valid``
     - out
     - 1
     - east
     - 0.45 ns
     - executed flag of ``xchg_out``
   * - ``guard_valid``
     - out
     - 1
     - east
     - 0.45 ns
     - high in cycle k_g + 2 when guard step g executed
   * - ``guard_value``
     - out
     - 1
     - east
     - 0.45 ns
     - the guard of step g, with ``guard_valid``
   * - ``scan_en``
     - in
     - 1
     - east
     - 0.45 ns
     - shift enable and test enable of the tile's clock gates
   * - ``scan_in``
     - in
     - 8
     - east
     - 0.45 ns
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - 0.45 ns
     - scan chain outputs


Cluster link
============

The link has three modes, set by the run control and by ``CONTROL.load_enable``
(see *Ring registers*). The cluster counts as running (``STATUS.running``)
from cycle c + 2 of an accepted start pulse in cycle c until it has drained
after its last emulated clock.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State
     - Link behaviour
   * - running
     - exchange words in both directions (run mode)
   * - stopped, ``load_enable`` set
     - ``link_in`` carries load commands; ``link_out_valid`` is low
   * - stopped, ``load_enable`` clear
     - every word offered is taken and discarded, and ``DISCARD`` counts it;
       ``link_out_valid`` is low

Run mode
--------

While the cluster runs, the link is the crossbar's ninth port. A slot whose
schedule row selects a source for the link output (codes 0 to 8) sends one
word, and a slot in which a destination selects the link input (code 8)
consumes one word, however many destinations select it. Because the link
carries no slot number, the neighbor's schedule must send as many words as
this cluster's schedule consumes, in the same order.

A word is sent for each scheduled slot, with ``link_out_flag`` set when the
sending step executed and clear when it was skipped. An unflagged word is
still sent and still counts, and its data bits carry no meaning. In the same
way, the neighbor sends a word with ``link_in_valid`` for every slot it
schedules, and a receive writes net bits only for a flagged word.

The input side is a FIFO of two entries of flag and data.

- ``link_in_ready`` is high while the cluster runs and the FIFO has room. It
  comes from a register and does not depend on ``link_in_valid`` in the same
  cycle.
- At the end of the crossbar's load cycle for slot s, the second execution
  cycle after step s executes (see the specification, Exchange pipeline), the
  head of the FIFO is used if slot s consumes a link word. If the FIFO is
  empty, the word reads as flag 0, data 0, and the sticky flag
  ``link_underrun`` is set, provided that at least one link word has been
  taken since the last accepted start.
- Words still in the FIFO at a stop stay there and are used in the first slots
  after the next start.

The output side is one register of flag and data with a full bit.

- At the end of the load cycle for slot s, if slot s sends on the link, the
  register loads the word when it is empty or is transferred in that cycle.
  Otherwise the new word is dropped and the sticky flag ``link_overflow`` is
  set.
- ``link_out_valid`` is high when the register is full and the cycle is an
  execution cycle. A word is offered from the execution cycle after it is
  loaded until it is taken.
- While the cluster is stopped, ``link_out_valid`` is low even with a word
  held. The word is offered again from the first execution cycle after the
  next start and is transferred once. Note that ``link_out_valid`` can
  therefore fall without a transfer. The neighbor counts a word only when it
  is transferred.

Load mode
---------

While the cluster is stopped and ``load_enable`` is set, ``link_in`` carries
write commands for the instruction stores, the block tables and the schedule.
``link_in_flag`` is ignored. A command is a header word, its payload words and
a check word, which is the XOR of the header and all payload words.

.. list-table:: Header word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:28
     - opcode
   * - 27:24
     - payload count
   * - 23:20
     - tile, 0 to 7, or 15 for every tile
   * - 19:16
     - index
   * - 15:8
     - reserved, sent as 0 and ignored
   * - 7:0
     - address

.. list-table:: Commands
   :header-rows: 1
   :widths: 8 10 7 12 14 10 39

   * - Opcode
     - Name
     - Count
     - Tile
     - Index
     - Address
     - Payload
   * - 1
     - INSTR
     - 4
     - 0 to 7, 15
     - macro, 0 to ``LANES``/2 - 1
     - step
     - words 0 to 3 are row bits 31:0, 63:32, 95:64 and 127:96 of that
       macro's row (bits 63:0 for lane 2m, 127:64 for lane 2m + 1)
   * - 2
     - BLOCK
     - 1
     - 0 to 7, 15
     - entry, 0 to 15
     - ignored, sent as 0
     - bit 24 ``valid``, bits 23:16 ``guard_step``, 15:8 ``first``, 7:0
       ``last``; bits 31:25 ignored
   * - 3
     - SCHED
     - 2
     - 0
     - 0
     - step
     - word 0 is row bits 31:0; bits 3:0 of word 1 are row bits 35:32, and
       its bits 31:4 are ignored

Tile 15 writes the same row or entry into every tile at once. A program
common to all tiles is therefore loaded with 256 x ``LANES``/2 INSTR commands.

Only a command whose check word matches is written, and nothing is written
before its check word arrives. An instruction row passes through the bank's
128-bit write data register to the target macro. The loader takes one word per
cycle, with ``link_in_ready`` high, except while it writes an instruction row,
when ``link_in_ready`` can be low for up to 3 cycles. ``STATUS.command_incomplete``
is high from a header until the check word.

.. list-table:: Load errors
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Outcome
   * - opcode 0 or 4 to 15
     - header dropped alone, ``load_error`` set; the next word is taken as a
       header
   * - payload count other than the opcode's
     - the same
   * - tile 8 to 14, or a tile other than 0 with SCHED
     - the same
   * - index 12 to 15 with INSTR (at 24 lanes), or not 0 with SCHED
     - the same
   * - check word mismatch
     - whole command dropped, ``load_error`` set
   * - ``load_enable`` cleared in the middle of a command
     - command abandoned, nothing written, no flag

As an example, the BLOCK command that writes entry 5 of tile 3 with guard step
16, first step 23 and last step 32 is the three words ``0x21350000``,
``0x01101720`` and ``0x20251720``.


Register ring
=============

The ring carries 16-bit flits. A packet is two flits, a header and a data
flit, and packets are not interleaved on a link.

.. list-table:: Header flit
   :header-rows: 1
   :widths: 15 40 45

   * - Bits
     - Request
     - Response
   * - 15
     - 0
     - 1
   * - 14
     - 1 for a write, 0 for a read
     - 1 for an error
   * - 13:8
     - hop count
     - 0
   * - 7:0
     - register address
     - register address of the request

The data flit of a request carries the write data, or 0 for a read. The data
flit of a response carries the read value, or 0 for a write or an error.

A node takes a request whose hop count is 0, and forwards any other request
with its hop count less one. A request sent with hop count h is therefore taken
by the (h + 1)-th node it reaches. Responses pass all nodes unchanged. For
each request it takes, the node sends exactly one response. The response is
an error for an unmapped address, for a core in reset, and for a request cut
by a core reset (see Resets).

The node serves one request at a time. While a request is in service,
``ring_in_ready`` can stay low, so packets behind it wait at the input. No flit
is dropped outside a ring reset. Forwarded packets leave in the order in which
they arrive. When a forwarded packet and the node's own response both wait for
``ring_out``, the node alternates between them, always at packet boundaries.

Requests cross to the core domain through a four-phase handshake, described
in the specification (Clocks, modes and resets). An acknowledge left over from
an abandoned request is not taken for the next one, and no request is executed
twice.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - A lane's result (``wr``) and a received bit (``rx``) on one net address
       in one step
     - the result is written, the received bit is lost
   * - Two lanes of one tile drive one exchange-out bit in one step
     - the bit is the OR of their results
   * - Two or more guard lanes in one tile and step
     - ``guard_value`` is the OR of their results
   * - A guard step executes with no lane's ``guard`` set
     - ``guard_valid`` stays low, and the entries keep their guard
   * - Two entries of one tile share a guard step
     - both load the reported guard; a skip sets both to 1 and counts once in
       ``GUARD_MISS``
   * - Several destinations select one source in a slot
     - each gets the word; the link input gives one word for all of them
   * - ``ctl_start`` while stopped, with ``load_enable`` clear, no command
       incomplete and the BIST idle
     - accepted
   * - ``ctl_start`` while running, until step 255 of the last emulated clock
       has been issued (a pulse in cycle K - 7 or earlier, where that step
       executes in cycle K)
     - ignored, no flag
   * - ``ctl_start`` while draining, a pulse in cycles K - 6 to K + 1
     - refused, ``start_refused`` set
   * - ``ctl_start`` while loading (``load_enable`` set or a command
       incomplete)
     - refused, ``start_refused`` set; the load goes on
   * - ``ctl_start`` while the BIST runs
     - refused, ``start_refused`` set
   * - ``ctl_start`` and ``ctl_stop`` together while the start is accepted
     - the cluster runs exactly one emulated clock
   * - ``ctl_start`` and ``ctl_stop`` together while running
     - the start is ignored, the stop is pending
   * - ``ctl_stop`` while stopped, draining or already pending
     - ignored
   * - An accepted ``ctl_start`` and a ring write that sets ``load_enable`` or
       ``bist_start``, taking effect at one edge
     - the start wins; the write is refused with ``load_enable_refused`` or
       ``bist_refused``
   * - ``bist_start`` while running, draining or loading
     - refused, ``bist_refused`` set
   * - ``load_enable`` set while running, draining or with the BIST running
     - refused, ``load_enable`` stays 0, ``load_enable_refused`` set
   * - ``bist_start`` and ``load_enable`` set in one write
     - ``load_enable`` follows its own rule; ``bist_start`` is refused
   * - A ring write clears a ``FLAGS`` bit that the core sets in the same
       cycle
     - the flag stays set
   * - A ring write clears ``DISCARD`` or ``GUARD_MISS`` in a cycle in which
       it counts
     - the register reads 0; the count of that cycle is lost
   * - ``link_out_ready`` low in run mode
     - the held word waits; later link words are dropped with
       ``link_overflow`` until it is taken
   * - No link word in the FIFO when a slot consumes one
     - flag 0, data 0; ``link_underrun`` as described under Run mode
   * - A link word offered while the FIFO is full
     - ``link_in_ready`` is low, and the word waits
   * - A link word in the FIFO or the output register at a stop
     - kept, and used or offered after the next start
   * - A second request for this node while one is in service
     - it waits at ``ring_in``
   * - A forwarded packet and an own response for ``ring_out``
     - they alternate at packet boundaries
   * - A request to a core in reset
     - error response, without a handshake
   * - A core reset and a request already in the handshake
     - one response, the request executed at most once, as given under
       Resets (Core reset alone)

Two SRAM ports never meet. Each bank's port is driven by the sequencer while
running, by the loader while loading and by the BIST while it runs, and the
rules above keep these apart.


Resets
======

Each reset asserts at once and releases through its own synchronizer (see the
specification, Clocks, modes and resets). The core reset ends at the third or
fourth rising edge of ``clk`` after ``rst_n`` rises, one distribution stage
after its synchronizer. The ring reset ends at the second or third rising edge
of ``ring_clk`` after ``ring_rst_n`` rises. No port accepts a transfer while
the logic behind it is in reset. The signals ``link_in_ready``,
``link_out_valid``, ``ring_in_ready`` and ``ring_out_valid`` are gated by the
synchronized reset itself, and none of them is high at a clock edge while it
is asserted.

Core reset alone
----------------

``rst_n`` low while the ring runs resets every control register of the core
domain.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Reset
     - Kept
   * - run control: stopped, no stop pending
     - SRAM contents
   * - tiles' control registers, so every exchange flag is 0
     - net and state stores, instruction registers, lane output flops
   * - crossbar and link: FIFO empty, output register empty, flags 0
     - schedule
   * - loader: a command in progress is abandoned
     - block table fields ``valid``, ``guard_step``, ``first``, ``last``
   * - BIST: a test in progress is abandoned, fail bits 0
     -
   * - registers: ``CONTROL``, ``FLAGS``, counters and snapshots 0
     -

While the core is in reset, ``link_in_ready`` and ``link_out_valid`` are low,
``ctl_start`` and ``ctl_stop`` are ignored, and the ring node answers each
new request for this cluster with an error, without a handshake.

A request that the ring side of the bridge has already raised can meet the
reset in the core domain. The request reaches the core domain when it leaves
the core side's two-flop synchronizer, and it is outstanding there until the
core raises its acknowledge. Such a request gets exactly one response and is
executed at most once. An ok response means that it was executed once, and an
error response means that it has left no register changed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Request and core reset
     - Outcome
   * - The request reaches the core domain after the reset has ended
     - executed once and answered normally
   * - The request is outstanding in the core domain when the reset begins
     - one error response; never executed after the reset
   * - The request reaches the core domain while the reset is asserted or
       while it ends
     - the order is free: one of the two outcomes above, never both
   * - The core has executed the request and raised its acknowledge when the
       reset begins
     - ok if the acknowledge still reaches the ring side, else an error; the
       reset clears the effect, and the request is not executed again

Note that a reset of a few core cycles can end before a request raised ahead
of it has crossed, and that request is then executed normally after the
reset. A ``bist_start`` that the core executed just before the reset can have
overwritten part of the SRAMs even when its response is an error.

A core reset in mid-run stops the cluster at once. The emulated clock in
progress is left incomplete, and the state stores hold a mix of old and new
values, so the emulated design's state must be set again before its results
are compared. A reset during a BIST leaves the SRAMs partly overwritten, and
the program must be loaded again.

After the reset the cluster is stopped with ``load_enable`` clear. A
``ctl_start`` or ``ctl_stop`` pulse in the first cycle after the reset ends is
taken, and a start there runs the program that was loaded before the reset.
``link_in_ready`` rises one cycle later, and from that cycle a word offered
while the cluster is stopped is taken and counted in ``DISCARD``. The ring
side sees the end of the reset late, so a request that reaches the node less
than 8 ring cycles after the core reset ends can still be answered with an
error. Later requests are executed.

Ring reset alone
----------------

``ring_rst_n`` low while the core runs resets the ring node and the ring side
of the bridge. ``ring_in_ready`` and ``ring_out_valid`` are low. The node drops
all flits that it holds, including the rest of a packet that it was taking or
sending. A request already handed to the core completes there, and its
response is dropped. Emulation, the link and the core registers go on
unaffected.

In the first ring cycle after the reset ends, ``ring_in_ready`` is high and
the node takes the next flit as a header. On the chip, ``ring_rst_n`` reaches
all clusters together, and the whole ring is emptied. A testbench that stands
for the neighbors restarts at a packet boundary after the reset and discards
a packet that the reset cut short. A request taken right after the reset is
answered correctly, at the latest once the core has finished the handshake of
a request abandoned by the reset.

Both resets and scan
--------------------

With both resets asserted, each register with a reset takes its reset value,
and the contents listed as kept above stay as they were (unknown after power
up). In mode ``shift`` both synchronized resets are held inactive, and no
register is reset.

=============
Design review
=============

The plan was reviewed before design work, from the statement of work and the
plan alone. Concrete cases were worked through it step by step, among them
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the hazards of the design. Only
faults shown with a failing case were kept, and the plan was changed as each
row states. The figures in the failing cases are estimates and derivations
of the plan, not results of runs.
The testbench runs named below are selected with ``+test=NAME``.

Findings R1 to R11 are those of the first review. A second review of the
revised plan found the cases S1 to S6.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With steps 40 to 49 skipped, edge k_50 must block step 49's write-back
       and load instruction 50. One lane clock gate either reloads the SRAM
       output, still step 39's word, or loses step 50.
     - serious
     - ``step_active`` enables the instruction register at edge k, and the
       same bit delayed in the tile enables stores and output flops at edge
       k + 1.
     - ``guards``: a false block followed directly by an active step, a
       one-step block, steps f - 1 and l + 1 checked
   * - R2
     - Block A (steps 20 to 30, guard at 13) is false, and block B (31 to 40)
       has its guard at step 24 inside A, so B runs on a stale decision.
       Blocks at steps 0 to 6 have no guard in the first emulated clock.
     - serious
     - Every guard is set true at a start and again when its guard step is
       skipped, which ``GUARD_MISS`` counts. Running a false block is safe.
     - ``guards``: back-to-back blocks with the first false, a block at step
       2 in the first emulated clock
   * - R3
     - Tile 0 skips steps 100 to 119, and tile 1 receives bit 5 from it at
       step 113, overwriting its copy of a net with an old value.
     - serious
     - Every exchange word carries an executed flag, and a receive writes only
       flagged words.
     - ``exchange``: a sender skipping in a scheduled slot
   * - R4
     - Merging 24 lanes into the exchange and guard registers in the
       evaluation cycle leaves about -56 ps, estimated from 0.767 ns of
       derated lane path, about 0.13 ns of OR and 120 um of wire.
     - serious
     - Lane output flops at edge k + 1, east-edge registers at k + 2. The
       exchange latency becomes s + 4, and the guard loop keeps one address
       stage within 7 cycles.
     - tile sign-off timing after placement at the slow corner, with scan,
       clock gates, OCV and uncertainty; ``guards``: guard distance of 7,
       the minimum
   * - R5
     - Link words in flight after a stop were decoded as write commands, a
       start in mid-command left a row half written, and in run mode a word
       not taken was overwritten by the next slot's.
     - serious
     - Framed load commands taken only with ``load_enable``, start refused
       while loading, words discarded and counted while stopped, exchange
       pipeline held across a stop, sticky overflow and underrun flags.
     - ``load``: start in mid-command, bad check word; ``link``: stop and
       start with words in flight, ready low in run mode
   * - R6
     - The ring ports had no ready. With ``ring_rst_n`` asserted alone a flit
       every 4 ns was dropped or forwarded with its hop count unchanged, and a
       request for a core in reset had nowhere to wait.
     - serious
     - Ready at both ring ports, with ``ring_in_ready`` and
       ``ring_out_valid`` low in reset, and an error response for a core in
       reset.
     - ``reset_ring``, ``reset_core``: each reset alone in mid-traffic, then
       an access in the first cycle after it ends
   * - R7
     - SRAM power was counted twice. The kit's Liberty gives about 3.1 mW a
       macro and sign-off adds the estimated 2.0 mW, which comes to
       96 x 5.1 = 491 mW against 192 mW.
     - serious
     - The build uses a copy of the macro's Liberty without power groups, with
       its timing unchanged.
     - ``workload`` for the activity; cluster sign-off power and IR with
       192 mW of macro power, an estimate
   * - R8
     - The per-lane estimate gives about 40,000 cells at 24 lanes, not
       37,000, so the sizing rule may pick 22 lanes and 11 macros.
     - minor
     - ``LANES`` is even, the bank has one column per four lanes and a third
       row above 24, and the floorplan is derived again after trial
       synthesis.
     - trial synthesis table in the specification
   * - R9
     - Send and receive share ``xsel``, so at most ``LANES`` of 32 received
       bits are kept per slot, and a lane receiving bit 3 can send only on
       bit 3.
     - minor
     - A compiler rule in the specification.
     - ``exchange``: shared and distinct bits
   * - R10
     - The top's flops (about 13,300) and XOR comparators (about 16,400
       cells) would pass the top's estimate of 38,000 cells before the
       sequencers and crossbar.
     - minor
     - Comparators by AND and NOR reduction, about 50 cells a macro; the
       estimate is restated after trial synthesis.
     - trial synthesis table in the specification
   * - R11
     - A value received inside a skippable block and used outside it is lost
       when the block is skipped.
     - minor
     - A compiler rule in the specification: such receives lie in unguarded
       steps.
     - none, being a compiler rule; the programs of ``exchange`` and
       ``guards`` obey it
   * - S1
     - The tile saw ``step_active`` low both while stopped and in a skipped
       step. At a stop its exchange registers either shifted on, losing
       the words of steps 253 to 255, or they stalled in skipped steps too,
       moving all later slots.
     - serious
     - A registered ``run`` input at the tile alone enables the exchange
       registers, so they advance in skipped steps and freeze while stopped.
     - ``exchange``: stop and restart with words in flight; ``link``
   * - S2
     - The link had no executed-flag bit. A word from a skipped step at the
       neighbor was either sent, overwriting a held copy with a stale value,
       or left out, which the receiver took for an underrun.
     - serious
     - ``link_in_flag`` and ``link_out_flag``, with valid for each scheduled
       slot, and an underrun only when valid is missing.
     - ``link``; ``exchange``: an unflagged link word at a receiving tile
   * - S3
     - Block 20 to 200 computes its guard for the next emulated clock at
       step 100. A false guard skipped steps 107 to 200 of the instance
       already running.
     - serious
     - The decision is sampled at the block's first step and held to its
       last.
     - ``guards``: a block with its own guard step, run and skipped in turn,
       its last steps checked
   * - S4
     - A frozen link output kept ``link_out_valid`` high while stopped, and
       the neighbor took the same word again in each stopped cycle.
     - serious
     - ``link_out_valid`` is low while stopped, and the held word is offered
       once after the restart.
     - ``link``
   * - S5
     - Nothing kept the BIST apart from emulation and loading. A BIST
       requested while running overwrote the program under the sequencer,
       and one requested while loading fought the loader for the SRAM port.
     - serious
     - The acceptance and refusal rules of the register map.
     - ``bist``: a BIST start refused while running and while a command is
       incomplete, a start refused while the BIST runs
   * - S6
     - A core reset alone during a ring write left the request high. After
       the reset the core saw it and executed the write a second time, for
       example clearing ``DISCARD`` again.
     - serious
     - The ring side ends the outstanding request with one error response,
       and the core executes nothing until it has seen the request low.
     - ``reset_core``

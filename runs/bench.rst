Testbench runs
==============

The top-level testbench (``tb/epc_tb.sv``) drives the cluster at its ports and checks every
link word and register against the reference model. It has twelve runs, each selected with
``+test=NAME``, and you run them all with ``tools/run_bench.sh``, in Verilator or
in the four-state simulator. The tile is tested where it stands, as ``dut.u_tile_0`` of the
same bench. Functional sign-off of both levels was run with
``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``.

Runs
----

Cycles are core cycles to the end of each run, as it prints them (``FIGURE cycles``). Times are
the wall times of one pass of ``tools/run_bench.sh`` in Verilator, seed 1, on the bench as it
stands after commit eb86612. The twelve runs took 81 s together, after a build of 1,437 s, on a
machine shared with two other builds and passes of the same bench.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 10 8

   * - Run
     - What it checks
     - Cycles
     - Time (s)
     - Result
   * - ``workload``
     - ten emulated clocks with every lane busy and every guard true (the power workload)
     - 23,216
     - 6.94
     - pass
   * - ``guards``
     - guard distance 7, skipped blocks, guard misses in several tiles in one cycle, a guard
       step that no lane reports, a skipped guard step right after a reported guard, and a
       ``GUARD_MISS`` clear after a nonzero count
     - 8,242
     - 2.45
     - pass
   * - ``exchange``
     - exchange latency, receivers of skipped senders, shared and distinct bits
     - 15,762
     - 4.85
     - pass
   * - ``stores``
     - every net address of every lane written by a result and by a receive and read back,
       most state addresses written, held and read back, and the stores held over stops and
       core resets; then ``state_hold``, ``state_update`` and ``net_groups``
     - 76,713
     - 21.08
     - pass
   * - ``load``
     - framing errors, a start refused in mid-command, broadcast rows
     - 9,864
     - 2.55
     - pass
   * - ``link``
     - words across a stop, overflow, underrun, discarded words
     - 8,202
     - 1.89
     - pass
   * - ``control``
     - start and stop, refused starts, and a start refused while the last emulated clock
       drains
     - 5,673
     - 1.58
     - pass
   * - ``ring``
     - register map, forwarding, and ring writes that meet a core update of ``FLAGS``,
       ``DISCARD`` or ``GUARD_MISS`` at one edge; then ``counter_carry``, the ``CYCLES``
       snapshot across the carry out of bit 15
     - 85,953
     - 23.50
     - pass
   * - ``reset_core``
     - core reset alone, requests cut by a core reset, a reset long enough for the ring side
       to abandon a request, both resets held off in test mode
     - 31,331
     - 8.48
     - pass
   * - ``reset_ring``
     - ring reset alone
     - 9,296
     - 2.68
     - pass
   * - ``bist``
     - BIST over every macro, refusals while it runs
     - 9,376
     - 2.14
     - pass
   * - ``bist_stuck``
     - BIST with one stuck bit in one macro
     - 11,131
     - 2.88
     - pass

In the final cluster sign-off the same runs took 31.1 s (``rtl_simulation_s``), and in the final
tile sign-off 33.1 s, both on the loaded machine. On eb86612, with ``stores`` and ``ring`` grown
by their new programs, they took 96.8 s in the cluster's run of ``lock,design,bench,coverage,
mutants`` and 87.2 s in the tile's, run side by side while the layouts were rebuilt. Sign-off
notes that over 40 s together makes its gate-level and mutant runs slow; ``counter_carry`` alone
needs 65,536 execution cycles, since only a core reset sets the count. The gate-level runs of the
cluster (``--only gatesim`` on the rebuilt layout of eb86612) passed 24 of 24 in 721 s. The workload run gives the throughput
figures, from ``CONFIG``, ``CYCLES`` and ``EMUL_CLOCKS`` as read over the ring and from the
flagged share of the link words:

==================================  ======================  ==========
Figure                              Value                   Goal
==================================  ======================  ==========
``evaluations_per_cycle``           192                     192 min
``cycles_per_emulated_clock``       256                     256 max
power window                        17,743 to 20,038 ns     
==================================  ======================  ==========

Core reset meeting a ring request
---------------------------------

``reset_core`` failed in 3 of its 18 cut-request trials. Each trial starts a write, waits for
the node to take the data flit, and asserts ``rst_n`` for 1 to 24 core cycles, starting 0 to 17
core cycles later. The old check required an error response for every trial that started
within 3 cycles and no execution after any reset. The failing trials were short resets started
early::

    trial 0, bist_start cut 0 cycles after hand-over by a 1-cycle reset, ok response
    trial 1, load_enable cut 1 cycles after hand-over by a 4-cycle reset, ok response
    trial 4, load_enable cut 4 cycles after hand-over by a 1-cycle reset, ok response

The ring side raises its request two ring edges after the data flit, and the core sees it only
after its two-flop synchronizer, 10 or 11 core cycles after the hand-over. The reset reaches the
bridge through the reset stage one edge late and ends 4 edges after ``rst_n`` rises. In these
three trials the reset was over before the request reached the core domain, so the core executed
the write once, after the reset, and answered it normally. Nothing ran twice and no response
contradicted what happened, so the check was wrong, not the RTL.

*Cluster interface* (Resets, Core reset alone) now gives the outcome for each order of the two
events, and the bench checks exactly that. For every trial it counts the executions that the
reset left visible (the BIST running, or refused a second time, ``load_enable`` set, or words
missing from ``DISCARD``), and it requires one for an ok response and none for an error. From the
bounds above, trials with trial + length <= 5 must be answered ok, trials with trial <= 10 and
trial + length >= 7 must be answered with an error, and from trial 11 on the core has executed
the request before the reset, so either answer is right and nothing may run after it::

    trial 0, bist_start, 1-cycle reset from c0 + 0 (after the reset), ok response
    trial 2, DISCARD clear, 9-cycle reset from c0 + 2 (cut in the core), error response
    trial 11, DISCARD clear, 24-cycle reset from c0 + 11 (executed before the reset), error response
    reset_core: 15 of 18 cut requests answered with an error

All 18 trials pass, with 3 ok responses and 15 errors, at seeds 1 to 4.

Coverage and mutants
--------------------

Each level was run twice or more in its own folder, each run replacing the one before it. The
first cluster run (``build/signoff_fn_cluster``) had only the new ``reset_core`` check, and the
first tile run (``build/signoff_fn_tile``) had the survivors' tests of the cluster. Coverage
leaves out two counter limits in ``epc_core_regs`` with a written reason in
``signoff/epc_cluster.toml``: ``GUARD_MISS`` saturates only after about 512 emulated clocks of
misses in every tile, and the upper 48 bits of ``CYCLES`` first count after 65,536 execution
cycles. The tile needs no exclusion.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 22 22

   * - Run
     - Lines
     - Branches
     - Mutants, all (85% needed)
     - Mutants, control (70% needed)
   * - cluster, first
     - 99.2%
     - 98.7%
     - 24 of 30, 80%, fail
     - 16 of 20, 80%
   * - cluster, second
     - 100% (715)
     - 100% (308)
     - 29 of 30, 96.7%
     - 18 of 20, 90%
   * - cluster, final
     - 100% (715)
     - 100% (308)
     - 29 of 30, 96.7%
     - 18 of 20, 90%
   * - tile, first
     - 100% (51)
     - 100% (21)
     - 27 of 30, 90%
     - 16 of 20, 80%
   * - tile, second
     - 100% (51)
     - 100% (21)
     - 27 of 30, 90%
     - 20 of 20, 100%
   * - tile, third
     - 100% (51)
     - 100% (21)
     - 27 of 30, 90%
     - 20 of 20, 100%
   * - tile, final
     - 100% (51)
     - 100% (21)
     - 29 of 30, 96.7%
     - 20 of 20, 100%
   * - cluster, eb86612
     - 100% (725)
     - 100% (312)
     - 29 of 30, 96.7%
     - 19 of 20, 95%
   * - tile, eb86612
     - 100% (51)
     - 100% (21)
     - 29 of 30, 96.7%
     - 20 of 20, 100%

The eb86612 runs (each with an output folder of its own, at the default draw) left cluster survivors
22 and 96, and tile survivor 3 (a store group's clock gate enable stuck at 1, which changes
power alone; record *Power and area recovery*). Cluster mutants 6 and 104 (the ``CYCLES`` snapshot) were caught,
by ``stores`` and ``ring``; the cluster's coverage leaves out only the ``GUARD_MISS`` saturation,
2 of 420 points.

The first cluster run left four points uncovered: the ``clock_mux`` arm for ``scan_clk``, the
two counter limits, and the ring bridge's abandon branch. The test-mode check and the long core
reset in ``reset_core`` now reach the first and the last.

Review cases against faulty copies
----------------------------------

Each case S1 to S6 of the design review was put into a copy of the RTL as the smallest edit that
brings back its failing behaviour, and the run that covers it was run on the copy at seed 1. A run
that passed a copy got a directed check, and the check was run again on the copy and on the real
RTL. The real RTL passed every run.

.. list-table::
   :header-rows: 1
   :widths: 8 42 15 35

   * - Case
     - Edit in the copy
     - Run
     - Result on the copy
   * - S1
     - tile exchange registers enabled by ``exec`` in place of ``exec_run``
     - ``exchange``
     - fails, link slot 22 flagged where the model has flag 0
   * - S1
     - tile exchange registers enabled in every cycle
     - ``exchange``
     - passed at first; the run now sends in steps 252 to 255 and stops with those words in
       flight, and fails at link slot 6 (``000f0000`` expected, ``00020000`` seen)
   * - S2
     - link output loaded only for flagged words
     - ``link``
     - fails, 56 expected words not seen
   * - S2
     - link receive takes every word as flagged
     - ``link``, ``exchange``
     - fails; ``exchange`` now also checks that an unflagged link word leaves a tile's net alone
   * - S3
     - skip decided from the live guard bit in place of the sampled decision
     - ``guards``
     - fails; a new block 44 to 56 with its own guard step 47, run and skipped in turn, also
       fails on the running half
   * - S4
     - ``link_out_valid`` high while stopped
     - ``link``
     - fails, the held word is seen again
   * - S5
     - BIST start accepted while running, and separately a start accepted while the BIST runs
     - ``bist``
     - fails on the ``FLAGS`` read-back in both; ``control`` never runs the BIST and passes
   * - S5
     - BIST start accepted with a load command incomplete
     - ``bist``
     - passed at first; a directed refusal now fails it
   * - S6
     - the core side executes a request still high after its reset
     - ``reset_core``
     - fails, trial 12 gives an ok response with one execution after the reset

Survivors and their answers
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Answer
   * - cluster 1
     - ``epc_lane.sv:175``, lane 15 of tile 5 receives net i into net i with bit 2 inverted
     - ``stores``: every net of every lane is received with the complement of its value and
       read back; caught
   * - cluster 4
     - ``epc_tile.sv:45``, ``exec`` of tile 6 resets to 1, so its lanes write back in a core
       reset
     - ``stores``: two core resets of 5 and 6 cycles while stopped, with the last step before
       them toggling state 63; caught
   * - cluster 6
     - ``clock_gate.sv:10``, the clock of state group 0 of lane 20 of tile 2 inverted, so the group
       loads half a cycle early
     - ``stores``: every state address read with ``ld``, inverted and written back in one step
       with ``st``, the result also written to a net with ``wr``; ``state_update``, caught
   * - cluster 17
     - ``reset_sync.sv:25``, the link's synchronized reset ignores ``test_mode``
     - ``reset_core``: both resets asserted in test mode, with ``link_in_ready`` and
       ``ring_in_ready`` required to stay high; caught
   * - cluster 22
     - ``epc_cluster.sv:396``, the shared write data register loads in every cycle
     - none: a bank takes that register only on the edge after a load, so the extra loads reach
       no output
   * - cluster 25
     - ``epc_lane.sv:174``, net 125 of lane 20 of tile 4 never takes a result
     - ``stores``; caught
   * - cluster 28
     - ``epc_lane.sv:175``, lane 8 of tile 0 never receives
     - ``stores``; caught
   * - cluster 96
     - ``epc_bank_command.sv:40``, ``cmd_ce`` of bank 6 is 1 in a core reset
     - none: the SRAM only reads during the reset, and every use of its output follows a new
       read
   * - cluster 98
     - ``epc_sequencer.sv:48``, ``fetch_run`` of sequencer 1 stuck at 1, so tile 1 executes
       step 0 while stopped
     - ``stores``: stops of 300 and 301 cycles, with step 0 toggling state 63; caught
   * - cluster 103 (104 in later draws)
     - ``epc_core_regs.sv:188``, the ``CYCLES`` snapshot is taken in every cycle but a read of
       0x08
     - ``ring``: a snapshot before the carry out of bit 15, its upper words read after it;
       ``counter_carry``, caught
   * - cluster 108
     - ``epc_ring_bridge.sv:90``, the core reset count never reaches 7, so no request is
       abandoned
     - ``reset_core``: a 120-cycle core reset during a request, whose error must come back
       while the core is held; caught
   * - tile 1, 21
     - ``epc_lane.sv:182``, the hold term of one state address inverted (lanes 2 and 20), so
       the address clears whenever another is written
     - ``stores``: a pass flag of 1 carried through the state store past a step; 21 caught, 1
       survived; ``state_hold``, see below
   * - tile 28
     - ``epc_lane_read.sv:24``, one input of the state read mux of lane 7 stuck at 0
     - ``stores``: the held state addresses sent in steps 5 to 11; caught
   * - tile 92
     - ``epc_tile.sv:81``, ``guard_any`` stuck at 1
     - ``guards``: a guard step that no lane reports keeps its guard (tiles 0, 6, 7); caught
   * - tile 96, 100
     - ``epc_tile.sv:105`` and ``112``, ``out_exec`` stuck at 1
     - ``guards``: a skipped guard step right after a reported guard that belongs to no entry;
       caught
   * - tile 106
     - ``epc_tile.sv:86``, the exchange flags are not reset
     - ``stores``: tile 0's word of step 254 is received at step 2 and sent at step 4, flagged
       after a stop and unflagged after a core reset; caught
   * - tile 11, 17, 18
     - ``epc_lane.sv:181`` and ``182``, a state address stuck at 1 or never written (second
       tile run, after the flag had become a pass flag alone)
     - ``stores``: a mismatch flag of 0 carried beside the pass flag; caught
   * - tile 12
     - ``epc_lane.sv:174``, net 40 of lane 20 takes every result (third tile run)
     - ``stores``: phase 2 reads each net one step earlier than phase 1; caught
   * - tile 16
     - ``epc_lane.sv:186``, ``result_hit[40]`` of lane 20 stuck at 1, so net 40 takes every
       result written to its group
     - ``stores``: every net written with one value and the last net of its group with the
       other, then read back; ``net_groups``, caught

Tile mutant 1 survived every tile run. An inverted hold term shows only at a state address that
holds a 1 across a step, and the sweep in ``stores`` leaves 1, the even addresses 46 to 56, 59, 61
and 62 holding 0 alone. Each of them then passes the check unchanged, and the steps of that run's
emulated clock are all in use.

Run ``stores`` now answers it with a second program after the sweep, ``state_hold``, which can
also be selected alone; it is not a run of its own, since sign-off takes at most 12 runs. Every lane
writes its 64 state addresses one per step and reads each back 65 steps after its write, when all
the other addresses have been written. The values are the parity of the address in one emulated
clock and its inverse in the next, so every address holds a 1 and a 0. Copies of the RTL with the
hold term inverted in lanes 2 and 20 of one tile fail it at each of the 64 addresses, both where the
address clears and where it flips in every step that does not write it, while the sweep alone still
passed the copies at addresses
1, 48 and 62. At address 48 of tile 3, in the clock with inverted values::

    state_hold: link_out word 11 (slot 146): seen flag 1 data 00100004, expected flag 1 data 00000000 known ffffffff

No mutant run of sign-off has included ``state_hold`` yet.

State updates and net groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``stores`` now ends with ``state_update`` and ``net_groups``, which can also be selected
alone. They cover all 64 state addresses and all 128 nets of every lane of every tile, in two
emulated clocks with the values inverted in the second. Copies of the RTL with cluster mutant 6
and tile mutant 16 (planted in tile 0) passed ``stores`` before and fail it now at seed 1, each in
bit 20 of its tile's flag word in both clocks, while the real RTL passes and the run grows from
42,993 to 76,753 cycles::

    stores: link_out word 137 (slot 175): seen flag 1 data 00efffff, expected flag 1 data 00ffffff known ffffffff
    stores: link_out word 151 (slot 217): seen flag 1 data 00efffff, expected flag 1 data 00ffffff known ffffffff

No mutant run of sign-off has included the two programs yet.

The CYCLES carry
~~~~~~~~~~~~~~~~

Run ``ring`` now ends with ``counter_carry``, which can also be selected alone. It runs a small
program past 65,536 execution cycles, reads 0x08 about 1,500 cycles before the carry out of bit
15, writes 0x08 and reads 0x09 to 0x0B as 0 about 1,000 cycles after the carry while the count
runs on, then reads 0x08 and 0x09 as 1 and compares the whole count with the model after the
run. A copy of the RTL with cluster mutant 103 (the snapshot taken in every cycle but a read of
0x08) passed every run before and fails it now at seed 1, in Verilator and in the four-state
simulator, while the real RTL passes all twelve runs; ``ring`` grows from 17,744 to 85,953
cycles::

    counter_carry: ring: read of 0x09 gave 0x0001, expected 0x0000 (mask 0xffff)

Coverage no longer leaves out the ``CYCLES`` carry (``signoff/epc_cluster.toml``).

Misses and what was not checked
-------------------------------

No run fails, so no miss is left and ``signoff/pending`` holds no row for these checks. These
points stay unchecked:

- The ``EMUL_CLOCKS`` snapshot. Its upper word stays 0 for the first 65,536 emulated clocks
  (16.8 million cycles), so no run can tell the snapshot from a live read. Bits 63:17 of
  ``CYCLES`` are read only as 0.
- No run toggles ``scan_clk``. The scan shift simulation covers mode ``shift``.

Rows 254 and 255 in the first start after a core reset were on this list. The specification
(Exchange pipeline) now settles them as the RTL behaves, with an unflagged link word for each of
these rows that routes a tile to the link. The model sends these words too, and ``reset_core``
routes both rows to the link and checks the two unflagged words after power-on and after each
core reset.

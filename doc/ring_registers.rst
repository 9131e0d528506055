==============
Ring registers
==============

The chip controller reaches each cluster's registers over the register ring
(see *Cluster interface*, Register ring). The registers are 16 bits wide at
8-bit addresses and live in the core domain, where each request executes in
one core cycle. A read returns the value in that cycle.

A read or write of an address that is not in the map gets an error response.
A write to a read-only register is ignored and gets an ordinary response.
Bits not listed read 0, and writes to them are ignored. The reset values are
those after a core reset, and the table shows them for ``LANES`` = 24.


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - read only
     - 0xEC01
     - 15:0 identifier of the cluster design
   * - 0x01
     - ``CONFIG``
     - read only
     - 0x0818
     - 7:0 ``LANES``; 11:8 number of tiles (8)
   * - 0x02
     - ``CONTROL``
     - read, write
     - 0x0000
     - 0 ``load_enable``; 1 ``bist_start`` (write 1 to request, reads 0)
   * - 0x03
     - ``STATUS``
     - read only
     - 0x0000
     - 0 ``running``; 1 ``command_incomplete``; 2 ``bist_busy``;
       3 ``bist_done``; 4 ``bist_pass``; 5 ``stop_pending``
   * - 0x04
     - ``FLAGS``
     - write 1 to clear
     - 0x0000
     - 0 ``start_refused``; 1 ``load_error``; 2 ``link_overflow``;
       3 ``link_underrun``; 4 ``bist_refused``; 5 ``load_enable_refused``
   * - 0x05
     - ``DISCARD``
     - read, a write clears
     - 0x0000
     - 15:0 link words discarded while stopped
   * - 0x06
     - ``GUARD_MISS``
     - read, a write clears
     - 0x0000
     - 15:0 guard steps passed unexecuted
   * - 0x08
     - ``CYCLES``
     - read only
     - 0x0000
     - 15:0 of the execution cycle count; a read takes a snapshot
   * - 0x09
     - ``CYCLES``
     - read only
     - 0x0000
     - 31:16 of the count, from the snapshot
   * - 0x0A
     - ``CYCLES``
     - read only
     - 0x0000
     - 47:32 of the count, from the snapshot
   * - 0x0B
     - ``CYCLES``
     - read only
     - 0x0000
     - 63:48 of the count, from the snapshot
   * - 0x0C
     - ``EMUL_CLOCKS``
     - read only
     - 0x0000
     - 15:0 of the emulated clock count; a read takes a snapshot
   * - 0x0D
     - ``EMUL_CLOCKS``
     - read only
     - 0x0000
     - 31:16 of the count, from the snapshot
   * - 0x10 to 0x15
     - ``BIST_FAIL``
     - read only
     - 0x0000
     - bit b of address 0x10 + j: macro 16j + b failed the last BIST

Macro i in ``BIST_FAIL`` is macro i mod 12 of tile i / 12, which holds lanes
2(i mod 12) and 2(i mod 12) + 1 of that tile. The fail bits are cleared when a
BIST starts and by a core reset.


Control and status
==================

.. list-table:: ``CONTROL``
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``load_enable``
     - The link carries load commands while the cluster is stopped. Clearing
       it in the middle of a command abandons the command.
   * - 1
     - ``bist_start``
     - Writing 1 starts the BIST if the request is accepted. The BIST
       overwrites every instruction store, so the program must be loaded
       again afterwards.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``running``
     - from an accepted start until the last step has executed and returned
       its guard after a stop
   * - 1
     - ``command_incomplete``
     - a load command's header has been taken and its check word has not
   * - 2
     - ``bist_busy``
     - an accepted ``bist_start`` is pending or the BIST is running
   * - 3
     - ``bist_done``
     - the last BIST has finished; cleared when the next one starts
   * - 4
     - ``bist_pass``
     - ``bist_done`` with no bit of ``BIST_FAIL`` set
   * - 5
     - ``stop_pending``
     - a stop has been taken and step 255 of the last emulated clock has not
       yet been issued

The write that starts the BIST sets ``bist_busy`` one core cycle ahead of the
BIST itself, and for that cycle ``bist_done`` and ``bist_pass`` still show the
previous BIST.

.. list-table:: ``FLAGS``
   :header-rows: 1
   :widths: 8 24 68

   * - Bit
     - Name
     - Set when
   * - 0
     - ``start_refused``
     - a ``ctl_start`` is refused
   * - 1
     - ``load_error``
     - a load header is dropped or a check word does not match
   * - 2
     - ``link_overflow``
     - a link output word is dropped because the last one was not taken
   * - 3
     - ``link_underrun``
     - a slot consumes a link word from an empty FIFO after at least one
       link word has been taken since the last accepted start
   * - 4
     - ``bist_refused``
     - a ``bist_start`` is refused
   * - 5
     - ``load_enable_refused``
     - a write that sets ``load_enable`` is refused

A flag stays set until a write with a 1 in its bit clears it.


Counters
========

``DISCARD`` counts the link words that are taken and discarded while the
cluster is stopped with ``load_enable`` clear. ``GUARD_MISS`` counts once for
each tile and each skipped step that is the guard step of one of that tile's
blocks, so it can grow by up to 8 in one cycle. Both saturate at 0xFFFF, and a
write of any value clears them.

``CYCLES`` counts execution cycles, 256 per emulated clock, and
``EMUL_CLOCKS`` counts completed emulated clocks, each in the execution cycle
of its step 255. Neither is cleared by a start. Only a core reset clears them.
``EMUL_CLOCKS`` wraps at 2\ :sup:`32`.

Snapshot rules
--------------

The wide counters are read 16 bits at a time over the ring, many core cycles
apart, so their upper words come from a snapshot.

- A read of 0x08 returns bits 15:0 of ``CYCLES`` and copies bits 63:16 into
  the snapshot that reads of 0x09 to 0x0B return.
- A read of 0x0C returns bits 15:0 of ``EMUL_CLOCKS`` and copies bits 31:16
  into the snapshot that a read of 0x0D returns.
- A snapshot holds until the next read of its low word. Writes neither change
  it nor take one, and a core reset clears it.

Read the low word first, then the upper words in any order, to get one
consistent value.


Refusal rules
=============

The rules keep emulation, program loading and the BIST apart, because each
drives the banks' SRAM ports in a different way. A refused request leaves every
register as it was and sets its flag.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request
     - Accepted only when
   * - ``load_enable`` set (a write of 1 to ``CONTROL`` bit 0 while it is 0)
     - the cluster is stopped (``running`` 0) and the BIST is idle.
       Otherwise ``load_enable`` stays 0 and ``load_enable_refused`` is set.
       Clearing ``load_enable`` is always accepted.
   * - ``bist_start``
     - the cluster is stopped, the BIST is idle, no command is incomplete
       before the write, and the same write leaves ``load_enable`` 0.
       Otherwise ``bist_refused`` is set.
   * - ``ctl_start``
     - the cluster is stopped, ``load_enable`` is 0, no command is incomplete
       and the BIST is idle. Otherwise ``start_refused`` is set. A start
       while the cluster runs, until step 255 of its last emulated clock has
       been issued, is ignored without a flag. *Cluster interface* (Where
       requests meet) gives the cycles.

Where a start and a ring write take effect at the same edge, the start wins,
and the write's request to set ``load_enable`` or ``bist_start`` is refused.
Where a core update and a ring write meet on one register, the outcome is
given in *Cluster interface* (Where requests meet).


Testbench runs
==============

The table gives, for each register, the testbench runs (``+test=NAME``) whose
code reads or writes it, directly or through the bench's common tasks. All
runs write ``CONTROL``, most of them to set and clear ``load_enable`` around a
program load. Each run that executes a program reads ``STATUS`` to see the
cluster stopped at the end, and all runs but ``bist_stuck`` check
``FLAGS``, ``DISCARD``, ``GUARD_MISS``, ``CYCLES`` and ``EMUL_CLOCKS`` against
the reference model after its last run (``check_registers``). The writes to
read-only registers check that they are ignored (``ring``) or serve as
harmless requests cut by a ring reset (``reset_ring``).

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Address
     - Register
     - Read by
     - Written by
   * - 0x00
     - ``ID``
     - ``ring``, ``reset_core``, ``reset_ring``
     - ``ring``, ``reset_ring``
   * - 0x01
     - ``CONFIG``
     - ``workload``, ``ring``, ``reset_core``
     - ``ring``
   * - 0x02
     - ``CONTROL``
     - ``control``, ``ring``, ``reset_core``, ``reset_ring``, ``bist``,
       ``bist_stuck``
     - every run, and ``bist_start`` by ``ring``, ``reset_core``, ``bist``
       and ``bist_stuck``
   * - 0x03
     - ``STATUS``
     - every run
     - ``ring``
   * - 0x04
     - ``FLAGS``
     - every run but ``bist_stuck``
     - ``load``, ``link``, ``control``, ``ring``, ``bist``
   * - 0x05
     - ``DISCARD``
     - every run but ``bist_stuck``
     - ``link``, ``ring``, ``reset_core``, ``bist``
   * - 0x06
     - ``GUARD_MISS``
     - every run but ``bist_stuck``
     - ``guards``, ``ring``
   * - 0x08, 0x0B
     - ``CYCLES``
     - every run but ``bist_stuck``
     - ``ring`` (0x08 also in ``counter_carry``)
   * - 0x09, 0x0A
     - ``CYCLES``
     - every run but ``bist_stuck``
     - none
   * - 0x0C
     - ``EMUL_CLOCKS``
     - every run but ``bist_stuck``
     - none
   * - 0x0D
     - ``EMUL_CLOCKS``
     - every run but ``bist_stuck``
     - ``ring``
   * - 0x10, 0x15
     - ``BIST_FAIL``
     - ``ring``, ``reset_core``, ``bist``, ``bist_stuck``
     - ``ring``
   * - 0x11 to 0x14
     - ``BIST_FAIL``
     - ``ring``, ``reset_core``, ``bist``, ``bist_stuck``
     - none
   * - 0x07, 0x0E, 0x16, 0x82, 0xC5, 0xFF (not mapped)
     - none
     - ``ring``
     - ``ring``

Each register is read by at least one run, and ``ring`` and ``reset_core``
read each one against its reset value. All fields are read with a value that
the run checks, and each bit of ``STATUS`` and ``FLAGS`` is read as 1 in at
least one run. No run checks the following:

- No run writes 0x09, 0x0A, 0x0C or 0x11 to 0x14, so the rule that a write to
  a read-only register is ignored is checked only at the other read-only
  addresses.
- Only ``ring`` (its last part, ``counter_carry``, which can also be selected
  alone) runs past 65,536 execution cycles. It takes a ``CYCLES`` snapshot
  about 1,500 cycles before the carry out of bit 15, writes 0x08 and reads
  0x09 to 0x0B as 0 about 1,000 cycles after the carry while the count runs
  on, then reads 0x08 and finds 0x09 at 1. Bits 63:17 of ``CYCLES`` are read
  only as 0. No run reaches 65,536 emulated clocks, so bits 31:16 of
  ``EMUL_CLOCKS`` and their snapshot are read only as 0.
- No run brings ``DISCARD`` or ``GUARD_MISS`` to their saturation at 0xFFFF,
  or ``EMUL_CLOCKS`` to its wrap.
- ``BIST_FAIL`` is read as 1 only in the bit of the macro into which
  ``bist_stuck`` plants its stuck cell, which the seed selects (macro 50, bit 2
  of 0x13, at seed 1 on commit dc16e82). In any one seed every other fail bit
  is read only as 0.

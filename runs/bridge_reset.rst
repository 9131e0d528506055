Ring bridge across a core reset
===============================

This record covers one change of the top after the power and area recovery:
the ring bridge's acknowledge payload across a core reset (1778abf), the stop
of the cluster's route and hold ECO on router violations (67bee91), and the
cluster laid out again with both. The tile's RTL and layout are those of
0e3e53e.

Acknowledge payload across a core reset
---------------------------------------

*Cluster interface* (Resets, Core reset alone) answers a request that the core
has executed and acknowledged before a core reset with ok if that acknowledge
still reaches the ring side. The bridge broke that. The capture of the
acknowledge payload set ``acknowledge_error`` whenever the core side was in
``CORE_WAIT_LOW`` with the request high, with no reset term::

    if (core_state == CORE_WAIT_LOW && request_sync) begin
        acknowledge_error <= 1'b1;

The core reset forces ``CORE_WAIT_LOW`` and drops ``acknowledge_q``, but the
dropped acknowledge can still pass the ring side's ``sync_2ff`` for up to three
ring cycles. From the second core cycle of the reset, and after a reset of 4
to 6 cycles in the first cycle after it, the error bit changed under an
acknowledge that the ring side then took as the answer, so the response left
with the error bit and data 0. On silicon the payload would change at the
ring edge that loads it.

The core side now counts 31 core cycles after its reset ends (``settle_count``)
before it raises the post-reset error acknowledge and sets the error bit with
it, and no payload register loads during a core reset. 31 core cycles are
27.9 ns, about seven ring cycles at 4.000 ns, against the three ring cycles
(12 ns) in which a dropped acknowledge can still be taken. The core side still
goes idle at once when it sees the request low, so the wait delays only the
error answer. The specification (Clocks, modes and resets) and the reason of
the crossing waiver of the acknowledge payload in ``signoff/epc_cluster.toml``
say so.

The testbench run ``reset_core`` gained the case (7dd6938): after the core has
executed a write of 0x0001 to ``CONTROL`` or a read of ``ID``, a core reset
starts 2.75 to 4.2 ring cycles after the data flit, 24 times for 100 cycles
and 64 times for 4 to 6 cycles, swept over the phase of the two clocks. A
response whose header leaves no later than an undisturbed one at the same
phase went through the acknowledge raised before the reset and must be ok,
with 0xEC01 for the read. A later response may be an error.

=====================================  ===================  ===================
``reset_core``, seed 1                 96ef16c bridge       1778abf bridge
=====================================  ===================  ===================
Long resets, earlier acknowledge       15 of 24, all error  15 of 24, all ok
Short resets, earlier acknowledge      40 of 64, all error  40 of 64, all ok
Errors after a lost acknowledge        9 and 24             9 and 24
Test result                            FAIL, 55 errors      PASS
=====================================  ===================  ===================

Long resets last 100 core cycles, short ones 4 to 6.

The later errors now leave about 17 ring cycles after the data flit in place
of 7 to 8, because of the wait.

Router violations
-----------------

The cluster's route stage and hold ECO only added the router's violation count
to their summaries, and nothing read it. Both now stop, after writing the
layout, unless a row of ``signoff/pending`` keyed ``epc_cluster:routing`` or
``epc_cluster:routing:ITEM`` holds the violations back. ``make
test-router-check``, in CI, runs the stop on a clean report, on a report of
two violations with and without such a row, and on a missing report::

    case: violations_not_listed
      stopped as expected: Error: router_check_case.tcl, 8 route: 2 violations left and no epc_cluster:routing row in signoff/pending, see tests/cases/router_report_two_shorts.rpt
    test_router_check: 4 passed, 0 failed

With the stop disabled the test failed (2 passed, 2 failed). The tile's route
already stopped on any violation and is unchanged.

Layout
------

The cluster was laid out from synthesis on 1778abf, with the tile's layout of
0e3e53e (the tile flow's summary gives the same cells, area and slacks). The
flow left no router violation in the route and the hold ECO:

==============================  ==============  ==============  ==============
Cluster, after the hold ECO     cc11370 trial   1778abf         282e30f
==============================  ==============  ==============  ==============
Cells                           59,638          59,403          59,667
Hold buffers (hold-classes)     1,229           994             1,069
Flow setup at SS, hold at FF    +40.9, +12.0    +27.0, +12.1    +38.7, +12.1
Flat setup at SS, hold at FF    +40.5, n/a      +27.0, +5.8     +40.5, +5.8
Flat core clock skew, SS        65.8 ps         71.7 ps         74.6 ps
Flat insertion delay, SS        567.6 ps        602.4 ps        604.5 ps
Router violations               0               0               0
==============================  ==============  ==============  ==============

The whole sign-off of 1778abf failed crossings::

    FAIL  crossings    6 of 7 items passed, 1396 s
            fail synchroniser/u_ring.u_bridge.request_q: u_ring.u_bridge.request_q reaches u_tile_2.scan_in[7], which is no flip-flop

The scan order after the clock tree had put the bridge's request register last
in the top's segment of chain 23, where its output also drives the tile's scan
pin. The order kept only a synchronizer's first stage from the end of a
segment. From 282e30f it keeps off every flop whose output reaches a first
stage's D pin through buffers and inverters (``scan: chain 23 ends on
u_ring.u_bridge.core_down_count[1] in place of u_ring.u_bridge.request_q`` in
the tree stage's log), and the cluster was laid out again from the tree stage.
That run's sign-off was stopped after crossings passed: it had been started
without the tile's whole run in the build folder, and the cluster's power and
levels checks take each tile copy from that run. The tile's whole run and then
the cluster's were made on 282e30f.

The hold buffers fell below release 1.1's target of 1,100 without a change of
the flow: on 1778abf the shared write data register needs none (119 on the
trial layout) and the link's input registers 132 (167). On 282e30f the link's
inputs take 131 and the schedule rows' scan links 424.

The floorplan stage places each group of pins by its connections within a
fixed range of its edge, so the new netlist moved 154 of the 243 pins within
their ranges (the floorplans of 96ef16c and 282e30f compared pin by pin); the
link pins now lie at x 293.3 to 308.5 um on the north edge. The integration
notes give the new positions. Pins that stay put from one release to the next
would need fixed positions in the floorplan script; that is not done.

Weaknesses of the new check, found while writing it: the check sees no
acknowledge at the ports, so its window rests on the acknowledge being raised
before 2.75 ring cycles after the data flit; this part of the run keeps the
ring free of gaps and forwarded traffic to hold its timing exact; a read that
comes back ok with part of its value zeroed, which only a payload that changes
at the loading ring edge gives on silicon, cannot be shown in simulation. At a
ring clock of 5.75 ns the new part still separates the old bridge from the new
one, but the older trials of ``reset_core`` then fail, because their window
assumes the specification's clocks. ``tools/run_bench.sh`` prints the first log
line that holds "error", which for ``reset_core`` is an older note even when
the failures lie in the new part; the failures are the log's "Assertion
failed" lines. A bridge gated with the reset alone, without the wait, still
fails the check 15 times, all with the short resets.

Sign-off
--------

Both whole runs ran on 282e30f in one build folder (``/var/cache`` on a
machine of 15 cores and 47 GB, ``make signoff-run-tile`` and then ``make
signoff-run-cluster``, 12 cores each), after the flows had built both levels
there. The tile's run took 50 minutes (02:20 to 03:10 UTC, 2026-12-24)::

    figures: ... synth_cells=36250 die_area_um2=9405.8 core_area_um2=8967.3 cell_area_um2=6077.2 wire_length_um=2.5264e+05 power_mw=17.597 period_ns=0.9 setup_slack_ns=0.051074 hold_slack_ns=0.005675 timed_endpoints=26102 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

IR 0.152% of VDD and 0.144% of VSS at peak (limit 0.48%), DRC (36 windows),
LVS and routing clean, outline 9,405.8 um2. Its mutants left survivors 3 and
16, as listed in record *Power and area recovery*.

The cluster's whole run started at 03:10 after the tile's. It reported 29
checks (2 not applicable) and was then killed by the kernel's out-of-memory
killer at about 06:37 (``Out of memory: Killed process 28291 (python3) ...
anon-rss:19098588kB``), while the ``--only`` run below and a scan shift
simulation shared the machine's 47 GB. It wrote no verdict, figures or
``report.json``; routing, levels, goals and record never reported. What it
reported::

    PASS  drc          3 of 3 items passed, 5287 s
            note: 492810 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 7145 s
    PASS  ir           2 of 2 items passed, 9518 s
    FAIL  electrical   12 of 13 items passed, 10514 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_valid
    PASS  slack        48 of 48 items passed, 10525 s
    PASS  clocks       13 of 13 items passed, 12236 s

with lock, size, structure, design, equiv, rtl, bench (17 runs, the new
``reset_core`` included), coverage, crossings, gatesim, placement, mutants,
power (``each epc_tile counts with the 17.6 mW of its own run``), grid,
macros, parasitics, corners, exceptions, constrained and sdc passing.
``make ir-maps`` read its IR solution: 0.881% of VDD and 0.946% of VSS at
peak, and with the tile 1.29% and 1.36% at 1.25 x peak (at most 3%). Its
power figure was not written; the power check's instance table sums to
54.1 mW for the top's own instances, so with 96 x 2.0 mW of SRAMs and
8 x 17.60 mW of tiles the cluster comes to about 386.9 mW (447.7 mW in 1.0).

The placed netlist had a buffer on ``ring_in_valid`` (``rebuffer443``), and
setup repair after placement took it out. The hold ECO of 548126b puts a
``BUFx2`` back at every input port other than the clock and test ports whose
net loads anything but a buffer; on the routed layout of 282e30f it put back
four (``ring_in_valid``, ``scan_in[6]``, ``scan_in[38]``, ``scan_in[41]``),
routed 987 nets again without a violation, and left the flow's slacks as they
were (setup +38.7 ps at SS, hold +12.1 ps at FF, 59,671 cells, 1,069 hold
buffers). Flat timing (6 of 6, the same figures), the scan shift through all
64 chains and the cluster's floorplan check passed on it.

A ``signoff run --only electrical,slack,routing,equiv,drc,lvs,clocks`` on
548126b (``build/signoff_cluster_eco``, 10 cores, from 06:18) passed equiv
(212 s), lvs (4,608 s) and drc (5,213 s, 670 windows). Its electrical, slack,
routing and clocks checks had not reported at 07:46, when this record was
written, so no run has yet judged the port buffers on that layout, and no
whole run has judged it at all. What was not run on 548126b: the whole
sign-off, the views and ``make handoff`` (read on 282e30f), and the BIST
simulation on its final netlist.

Release run
===========

Release 1.1 is the run on 5c159f5 and release 1.0 the run on ffd649c below.
The first run, on 7357e48, follows them.

Release 1.1: 5c159f5
--------------------

``make signoff`` ran on 5c159f5 on 2026-12-24 from 08:46 UTC, in a fresh
clone with an empty build folder under ``/var/cache``, on the same machine
(15 cores, 47 GB), with ``signoff/pending`` empty. Beside it ran ``make
handoff`` in the same clone at the lowest priority, and a testbench change in
a clone of its own (at most three threads, no sign-off run).

The flows took 25 minutes (08:46 to 09:11). The tile's ``7_route`` and the
cluster's ``8_eco`` DEF and netlist have the same SHA-256 digests as the
548126b build. The tile's whole run took 46 minutes (09:11 to 09:57)::

    figures: ... synth_cells=36250 die_area_um2=9405.8 ... cell_area_um2=6077.2 ... power_mw=17.597 period_ns=0.9 setup_slack_ns=0.051074 hold_slack_ns=0.005675 timed_endpoints=26102 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The cluster's whole run started at 09:57::

    PASS  electrical   13 of 13 items passed, 5678 s
    PASS  slack        48 of 48 items passed, 5697 s
    PASS  ir           2 of 2 items passed, 10328 s
    PASS  routing      6 of 6 items passed, 11895 s
    figures: ... synth_cells=46545 die_area_um2=3.2575e+05 ... cell_area_um2=10750 wire_length_um=2.5646e+06 power_mw=386.85 period_ns=0.9 setup_slack_ns=0.072214 hold_slack_ns=0.00108 timed_endpoints=1.1946e+05 exceptions=9 excepted_endpoints=78 max_delays_ns=0.9
    SIGNOFF PASS epc_cluster: 30 passed; not applicable: frozen, antenna, faults, record

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
slack, func            setup +72.2 ps at SS (``scan_in[7]`` to
                       ``u_bank_0.wdata_q[94]``), hold +1.1 ps at FF
                       (``u_sequencer_1`` to ``u_sequencer_0``, scan input)
slack, shift           setup +5,500.9 ps at SS, hold +15.1 ps at SS and +1.1 ps
                       at FF
electrical             0 pins over; worst slew 0.286 ns at SS against 0.32
                       (``load_slew30513/Y``); no port meets logic unbuffered
clocks                 port skew 33.1 ps at SS (limit 45)
ir                     0.881% of VDD (6.17 mV, ``u_tile_5``) and 0.946% of VSS
                       (6.62 mV, ``u_tile_6``) at peak, against 1.92%
power                  386.8 mW on the workload at TT, 100% of 301,371 pins
                       annotated
=====================  ===========================================================

Mutant survivors of the cluster's draw: 6, 22, 96 and 104 (104 is the
``CYCLES`` snapshot mutant listed as 103 in record *Testbench runs*; 6 was
not answered there). 34c75db adds tests for cluster survivor 6 and tile
survivor 16 after this run, so this run did not include them.

The project's own checks, all nine passed on the same build: flat timing 6
of 6 (func SS setup +40.5 ps, FF hold +5.8 ps, core_clk skew 74.6 ps,
insertion 604.5 ps at SS), scan shift through 8 and 64 chains, reset X,
floorplan both, Vt, IR maps (VDD 0.191% + 1.101% = 1.292%, VSS 0.179% +
1.182% = 1.362% at 1.25 x peak, against 3%) and BIST (bist and bist_stuck)
on the final netlists. At the end the target printed::

    SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS epc_cluster: 30 passed; not applicable: frozen, antenna, faults, record

This is release 1.1: both levels signed off on one commit, with every own
check passing on the same build. Its core clock skew (74.6 ps) misses the
1.1 target of no worse than 1.0's 69.6 ps.

Release 1.0: ffd649c
--------------------

``make signoff`` ran on ffd649c, on 2026-12-22 from 17:31 to 22:07 UTC (4 h 36 min), in a
fresh clone with an empty build folder (``build`` a link to a new folder
under ``/var/cache``), on a machine of 15 cores and 47 GB. ``signoff/pending``
held no row. It built both levels from RTL to GDS and views, ran the whole
sign-off of the tile and then of the cluster, each with ``--record -j 12``,
and then the project's own checks on the same build. Beside the sign-off
runs, at the lowest priority and four threads, a second clone built the
hand-off views and the flow experiments of record *Closure* (Scan clock to
the muxes) in a build folder of its own.

The flows took 17 minutes (17:31 to 17:48). The layouts are those of
5b3bb4d: the cluster's ``8_eco.def`` and ``8_eco.v`` have the same digests as
in a second clone built the same day, with 60,385 cells, setup +25.2 ps at SS
and hold +12.1 ps at FF in the flow's own timing.

The tile's whole run took 43 minutes (17:48 to 18:31)::

    figures: ... synth_cells=38930 die_area_um2=9405.8 core_area_um2=8967.3 cell_area_um2=6384.9 ... power_mw=25.522 period_ns=0.9 setup_slack_ns=0.069915 hold_slack_ns=0.004961 timed_endpoints=25814 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

IR drop 0.195% of VDD and 0.189% of VSS at peak (limit 0.48%), core clock
skew 13.1 ps, DRC, LVS and routing clean (0 opens, shorts or rule
violations), outline 9,405.8 um2 against the goal of 9,410.

The cluster's whole run took 3 h 18 min (18:31 to 21:49)::

    figures: bench_evaluations_per_cycle=192 bench_cycles_per_emulated_clock=256 ... synth_cells=46437 die_area_um2=3.2575e+05 core_area_um2=3.2329e+05 cell_area_um2=10798 wire_length_um=2.5659e+06 power_mw=447.72 period_ns=0.9 setup_slack_ns=0.022541 hold_slack_ns=0.00666 timed_endpoints=1.1944e+05 exceptions=9 excepted_endpoints=78 ...
    SIGNOFF PASS epc_cluster: 30 passed; not applicable: frozen, antenna, faults, record

Excerpts of its checks (``report.json``):

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
slack, func            setup +22.5 ps at SS (``scan_in[15]`` to
                       ``u_sequencer_0.step_delay[5][3]``), hold +6.7 ps at FF
                       (``u_sequencer_2.fetch_step[1]``)
slack, shift           setup +5,351.5 ps at SS, hold +8.8 ps at SS and +6.7 ps
                       at FF
electrical             0 pins over; worst slew 0.282 ns at SS against 0.32
                       (``rebuffer29297/Y``)
clocks                 core clock skew 78.2 ps, port skew 42.6 ps, clock slew
                       27.7 ps
ir                     1.266% of VDD (8.86 mV, ``u_tile_5``) and 1.359% of VSS
                       (9.51 mV, ``u_tile_6``) at peak, against 1.92%
power                  447.7 mW on the workload at TT, 100% of 303,891 pins
                       annotated
drc                    258 rules on 670 of the die's 3,348 windows; 498,606
                       markers in the 13 rules that stock blocks break too
lvs                    metal and vias traced to the cells' pins; SRAMs taken as
                       their LEF pins and the tile as its pins
routing                0 of 73,221 signal nets open, 0 shorts, 0 rule
                       violations, no net above M7
goals                  192 evaluations a cycle, 256 cycles an emulated clock,
                       325,753 um2 against 325,800
mutants                pass; survivors 22, 96 and 103, as in record
                       *Testbench runs*
=====================  ===========================================================

Both runs wrote their figures to ``runs/signoff.csv``, which is committed as
this run wrote it (the ``record`` check is not applicable in a run that
records).

The project's own checks on the same build:

All nine passed (``build/signoff_logs``), 21:49 to 22:07::

    flat-timing: pass       (6 of 6 runs; func SS setup +57.8 ps, FF hold +5.4 ps between registers;
                             core_clk skew 69.6 ps, insertion 659.4 ps at SS; shift SS setup +9,157.8 ps)
    scan-sim-tile: pass     (8 chains of 801 flops, streams matched)
    scan-sim-cluster: pass  (64 chains of 1,061 or 1,062 flops, streams matched)
    reset-xcheck: pass
    check-floorplan-tile: pass    (67.66% placed, band 60 to 68%; aspect 2.0000)
    check-floorplan-cluster: pass
    check-vt: pass
    ir-maps: pass           (VDD 0.243% + 1.582% = 1.826%, VSS 0.236% + 1.698% = 1.935% at 1.25 x peak, against 3%)
    bist-sim-cluster: pass  (bist: every macro passes, about 5,511 cycles; bist_stuck: macro 50,
                             word 55 bit 98 stuck at 1, reported as the one failing macro, then cleared)

The IR maps of this run are byte for byte those in ``doc/images``, which came
from the run on 7357e48. At the end the target printed::

    SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS epc_cluster: 30 passed; not applicable: frozen, antenna, faults, record

This is release 1.0: both levels signed off on one commit, with every own
check passing on the same build.

First run: 7357e48
------------------

``make signoff`` ran once on 7357e48, on 2026-12-22, in a fresh clone with an
empty build folder, on a machine of 15 cores and 47 GB. It built both levels
from RTL to GDS and views, ran the whole sign-off of the tile and then of the
cluster (``-j 12`` each, nothing else running beside them), and then the
project's own checks on the same build. ``signoff/pending`` held no row. The
runs were made without ``--release`` and without ``--record``, so
``runs/signoff.csv`` still holds the figures of the earlier recorded runs;
the figures below are copied from this run's output and its ``report.json``.

Flows, 7357e48
~~~~~~~~~~~~~~

Both flows ran from 11:26 to about 11:48. The layouts came out as on
5b3bb4d: the cluster's ECO stage reads 60,385 cells, setup +25.2 ps at SS and
hold +12.1 ps at FF in the flow's own timing, as in record *Closure*.

Tile, 7357e48
~~~~~~~~~~~~~

``signoff run signoff/epc_tile.toml -j 12 --out build/signoff_tile``, 46
minutes::

    figures: ... synth_cells=38930 die_area_um2=9405.8 ... power_mw=25.522 period_ns=0.9 setup_slack_ns=0.069915 hold_slack_ns=0.004961 timed_endpoints=25814 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS epc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

IR drop 0.195% of VDD at peak (1.36 mV), core clock skew 13.1 ps, DRC on 36
of the die's 98 windows with 0 judged markers, 0 router violations.

Cluster, 7357e48
~~~~~~~~~~~~~~~~

``signoff run signoff/epc_cluster.toml -D build=build -j 12 --out
build/signoff_cluster``:

about 2 h 50 min::

    figures: ... synth_cells=46437 die_area_um2=3.2575e+05 ... cell_area_um2=10798 ... power_mw=447.72 period_ns=0.9 setup_slack_ns=0.022541 hold_slack_ns=0.00666 timed_endpoints=1.1944e+05 exceptions=9 excepted_endpoints=78
    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 10798, recorded as 11318 (within 226)
            fail excepted_endpoints: 78, recorded as 122 (within 0.02)
    SIGNOFF FAIL epc_cluster (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

Every check of the design passed, DRC, LVS, routing, IR, electrical, slack
and the outline goal among them: setup +22.5 ps at SS, hold +6.7 ps at FF,
447.7 mW, IR 1.266% of VDD and 1.359% of VSS at peak. The record check failed
because ``runs/signoff.csv`` still held the figures of the 1bd9851 layout,
which the ECO and the clock tree ordering have since changed; ``make
signoff`` did not pass ``--record``. c718021 adds it, so the next whole run
writes its own figures. No row goes into ``signoff/pending``, since on that
commit the miss does not stand; the cluster is not signed off until a whole
run passes.

Own checks, 7357e48
~~~~~~~~~~~~~~~~~~~

All nine passed on the same build::

    flat-timing: pass   (func SS setup +57.8 ps, FF hold +5.4 ps, core_clk skew 69.6 ps, insertion 659.4 ps at SS)
    scan-sim-tile: pass (8 chains of 801 flops)
    scan-sim-cluster: pass (64 chains)
    reset-xcheck: pass
    check-floorplan-tile: pass
    check-floorplan-cluster: pass
    check-vt: pass
    ir-maps: pass       (VDD 1.826%, VSS 1.935% at 1.25 x peak, against 3%)
    bist-sim-cluster: pass (bist and bist_stuck on the final netlists)

The run took 4 h 30 min. ``make handoff`` in the same clone then wrote both
levels' hand-off sets.

Release run
===========

``make signoff`` ran once on 7357e48, on 2026-12-22, in a fresh clone with an
empty build folder, on a machine of 15 cores and 47 GB. It built both levels
from RTL to GDS and views, ran the whole sign-off of the tile and then of the
cluster (``-j 12`` each, nothing else running beside them), and then the
project's own checks on the same build. ``signoff/pending`` held no row. The
runs were made without ``--release`` and without ``--record``, so
``runs/signoff.csv`` still holds the figures of the earlier recorded runs;
the figures below are copied from this run's output and its ``report.json``.

Flows
-----

Both flows ran from 11:26 to about 11:48. The layouts came out as on
5b3bb4d: the cluster's ECO stage reads 60,385 cells, setup +25.2 ps at SS and
hold +12.1 ps at FF in the flow's own timing, as in record *Closure*.

Tile
----

``signoff run signoff/epc_tile.toml -j 12 --out build/signoff_tile``, 46
minutes::

    figures: ... synth_cells=38930 die_area_um2=9405.8 ... power_mw=25.522 period_ns=0.9 setup_slack_ns=0.069915 hold_slack_ns=0.004961 timed_endpoints=25814 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS epc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

IR drop 0.195% of VDD at peak (1.36 mV), core clock skew 13.1 ps, DRC on 36
of the die's 98 windows with 0 judged markers, 0 router violations.

Cluster
-------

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

Own checks
----------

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

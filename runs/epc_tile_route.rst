Tile routing and sign-off
=========================

The placed tile (``build/epc_tile/4_place.odb``, 42,128 cells, WNS +106 ps at SS with ideal
clocks) was taken through the clock tree, global and detailed routing by ``make epc_tile``, and
then through a whole ``signoff run signoff/epc_tile.toml --out build/signoff_tile``. The stage
figures below are the flow's own (both corners loaded, placement or global-route estimates, then
the router's extraction). The last row is sign-off's, with fresh extraction, one corner a
session.

Clock tree
----------

The tree runs from ``clk`` through a BUFx12 root to the 48 lane clock gates and the 72 ungated
flops, with its own buffers under each gate. Clock wires are estimated on M5, whose resistance
is 19 ohm/um against the platform's 51 for clock wires. The tree came out balanced without a
skew bound: sign-off reads 12.4 ps of register skew and 6.8 ps between the port registers and
the mean arrival, against the 45 ps that the kit allows::

    port_skew/func/SS/core_clk  0.0067542 ns (at most 0.045), g_lane[3].u_lane.instr[43]$_DFF_P_/CLK
                                at 0.2068, mean 0.2001; 0 of 1622 port registers over

Hold on the input ports
-----------------------

Once the port budgets followed the tree, 1,587 endpoints missed hold at FF by up to 33 ps,
nearly all of them instruction registers behind ``instr_word``::

    114.033  clock network delay (propagated)      reference register, early
      0.000  input external delay
     15.298  input3030/Y (BUFx2_ASAP7_75t_L)       port buffer
    133.341  clock network delay (propagated)      instruction register, late
      8.000  clock uncertainty
      3.534  library hold time

The input's minimum delay of 0 counts from the mean arrival, and the 5% derates open 19 ps
between the early reference and the late capture on a 123 ps tree. Hold repair added 3,847
BUFx2 buffers, about two an input, which took utilization from 67.2% to 71.7%. They cost about
50 ps of setup at SS, and the worst ``instr_word`` path keeps +298 ps.

At global route, hold was repaired only where it missed, since the tree stage had left 5 ps in
hand. A margin of 5 ps there had cost 411 buffers for a single endpoint at 4.6 ps.

Results
-------

==========================  =========  ========  =========  ========  ========  ======  ===========
stage                       SS WNS     SS hold   FF WNS     FF hold   overflow  DRC     cells
==========================  =========  ========  =========  ========  ========  ======  ===========
placement (ideal clocks)    +106.2     +7.0      +229.9     -1.7      \-        \-      42,128
clock tree                  +72.9      +20.4     +208.4     +5.6      \-        \-      46,445
global route                +57.9      +19.2     +218.4     +4.6      0         \-      46,446
detailed route, extracted   +55.6      +20.1     +223.5     +5.0      \-        0       46,446
sign-off, extracted         +66.6      +19.8     +233.1     +4.9      \-        0       46,446
==========================  =========  ========  =========  ========  ========  ======  ===========

Slacks are in ps. Global route removed its first overflow of 2,085 tracks in three rounds, with
M3 at 50% and M5 at 45% of their tracks; its tightest spot, 112% near (56, 62) um, covers 0.1%
of the die. Detailed routing ended with no violation after five rounds (6,628 in the first).
The whole flow from the placed tile takes about four minutes on four threads.

Sign-off
--------

Every layout, timing and logic check passed: placement, grid, routing, drc (no marker outside
the rules that stock blocks break), lvs, ir (0.095% on VDD against 0.48%), power (4.46 mW at
TT on the workload run), slack, clocks, electrical, sdc, constrained, exceptions, equiv and
rtl. The clock latency was 200 ps at SS, 148 ps at TT and 119 ps at FF.

The run failed on the testbench's ``reset_core`` run (bench, and gatesim on both netlists, with
coverage and mutants unable to start). That run saw an ok response where it expected an error to
a ring request cut by the core reset, an exchange in which the tile takes no part. It also failed
on ``record``, since ``runs/signoff.csv`` has no row for the tile yet. Antennas
are not judged, because ASAP7 has no antenna rules.

After the testbench changed, bench, coverage, mutants and gatesim were run again alone
(``--only``, into ``build/signoff_tile_function``). All passed but mutants, which caught 21 of the
30 mutants drawn over all modules (85% needed) and 16 of the 20 in control logic. Most survivors
lie in the lanes' state store write-back, and ``signoff/pending`` lists them with ``record``.

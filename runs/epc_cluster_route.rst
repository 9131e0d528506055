Cluster routing and sign-off
============================

The placed cluster was taken through the clock tree, global and detailed routing and the GDS
merge by ``make epc_cluster``, on the commit 6b4471f with the working copy of the back-end
scripts, and then through a whole ``signoff run signoff/epc_cluster.toml --out
build/signoff_cluster``. Two floorplan faults were mended first. Stage figures are the flow's
own, with the slow and fast corners loaded and placement or global-route estimates, then the
router's extraction.

.. image:: epc_cluster_route.png
   :alt: Routed cluster: the eight tiles in the middle rows, the SRAM banks above and below,
         and the spine with its M7 wiring between the tile columns

Instruction pins on one layer
-----------------------------

The tile's ``instr_word`` pins alternated between M5 and M3. The platform's M3 tracks (0.009 um
plus 0.036 um steps) and M5 tracks (0.012 um plus 0.048 um steps) have no common mirror axis,
so the copies placed MY and R180 had their M3 pins 6 nm off track. Every instruction pin now
lies on an M5 track, snapped one by one to the nearest free track east of the previous pin
(1,536 pins on a 5.58 um column a lane, 0.083 um apart on average against the 0.048 um track
step). ``make epc_tile`` rebuilt the tile from its floorplan, and it still routes clean:

==========================  ==============  ==============
tile, detailed route        M3 and M5 pins  M5 pins only
==========================  ==============  ==============
cells                       46,446          46,092
utilization                 71.7%           71.2%
SS WNS / hold (ps)          +55.6 / +20.1   +57.8 / +19.2
FF WNS / hold (ps)          +223.5 / +5.0   +216.5 / +5.2
mean clock arrival SS / FF  199.1 / 117.7   201.1 / 118.5
router violations           0               0
==========================  ==============  ==============

Hold repair at the tile's inputs needed 354 fewer buffers, and the global route again cleared
its overflow in a few rounds (2,854 tracks at first, none left). The tile's LEF keeps its size,
and its views were taken afresh into ``build/epc_cluster/tile_views``. At the cluster every tile
now goes on track through ``place_macro`` alone, and the fallback that placed mirrored copies
by hand is gone.

Channels and keep-outs
----------------------

The channels between tiles were planned at 10 um, and ``place_macro`` then moved each tile to
its pin tracks, which left the four channels between the tile rows at 10.008 um. The floorplan
now plans 9.990 um (185 sites, or 37 rows), and moves a tile back by one track pitch while its
channel is wider than 10 um. The channels came out at 9.984 um across and 9.960 um between the
rows. Every tile and SRAM has a halo of 0.54 um, the width that the taps keep, beside the soft
blockages of the SRAMs' pin gaps. ``make check-floorplan-cluster`` passes, and ``make
test-checks`` passes 23 of 23.

Clock tree
----------

The first tree, built from the clock mux output with no bound on skew, spread the register
arrivals from 327 to 755 ps at SS, and clocked the SRAMs as macros, up to 90 ps after the flops
that feed them::

    [INFO CTS-0901]  Latency 111.4 - 715.6 ps, skew 604.2 ps, largest slew at a register 38.9 ps
    slow sram clock pins: 96, early 574.2..664.8, late 654.4..755.0 ps

The port registers then missed their budgets (``link_out_valid`` at -37 ps), and repair left
-25.7 ps. Each SRAM clock pin now sits behind a buffer of its own beside the pin, which the
tree builder balances with the registers like a clock gate's branch, and the tree is held to
40 ps of skew. The SRAM pins then arrive with the registers (785 to 824 ps against a mean of
745 ps at SS, late edges), and the tiles' pins about 200 ps ahead, as their views' insertion
delay asks (505 to 596 ps).

The tree is deep: 20 levels from the mux, which the clock reaches 130 ps after the ``clk``
port on the west edge, and the tiles' insertion delay adds its 200 ps on top of the longest
branch. Registers lie 147 ps apart by the timer, derates included.

Hold and cell count
-------------------

Hold repair after the tree added 17,041 buffers at 3,114 endpoints, and the one at global route
16,161 more. Of the 33,528 hold buffers, the chains of 14,257 end at a scan flop's ``SI`` pin,
and 629 at SRAM inputs. The ``SI`` pins keep their hold checks in functional mode, where
``scan_en`` is held low, and the repair also pads endpoints that already meet the margin. The
cluster ends with 93,207 cells, against 57,463 after placement. The next run should repair
hold with ``-hold_missed_only`` and a smaller margin, and shorten the tree.

Routing
-------

Global routing with a 0.2 adjustment on M2 to M7 started at 579,126 tracks of overflow and ended
after 26 rounds with none on the real tracks; 172 gcell edges use part of the 20% reserve, and
the tightest spot is 109% at (219, 265) um in the west channel. Detailed routing on M2 to M7
took 50 s and left no violation. M8 and M9 carry only the supply grid.

Results
-------

========================  =========  ========  =========  ========  ========  =========  ======  ======
stage                     SS WNS     SS TNS    SS hold    FF WNS    FF hold   overflow   DRC     cells
========================  =========  ========  =========  ========  ========  =========  ======  ======
placement (ideal clocks)  +12.2      0         \-         \-        -10.9     \-         \-      57,463
tree, unbounded           -25.7      -51.5     +12.0      +130.9    +9.9      \-         \-      75,473
tree, SRAMs buffered      -37.3      -163.8    +21.5      +132.4    +10.0     \-         \-      76,714
global route              +0.9       0         +30.4      +163.3    +0.3      0          \-      93,207
detailed route            -10.1      -10.1     +23.2      +158.6    -1.3      \-         0       93,207
========================  =========  ========  =========  ========  ========  =========  ======  ======

Slacks are in ps. The mean register arrival after routing is 707 ps at SS and 427 ps at FF.
The last setup miss is ``scan_in[12]`` into ``u_bank_1.wdata_q[70]/SI``, whose clock arrives
95 ps before the register that the input budget counts from, and the last hold miss is
``u_bank_0.we_q[7]`` into ``u_bank_0.u_sram[7].u_macro/we_in`` (-1.3 ps).

Sign-off
--------

The whole run (``build/signoff_cluster``) could not finish in the time at hand. The kit's DRC
deck checks a fifth of the die's 10 um windows, 670 here, and had done 79 after half an hour,
so the run was stopped once the other checks of the logic and function had reported. What it
judged:

==============  =======  ===============================================================
check           verdict  figure or cause
==============  =======  ===============================================================
lock, rebuilt   pass
design, bench   pass     17 bench runs
coverage        pass     2 of 415 points left out, with reasons
mutants         pass
gatesim         pass     24 of 24
size            pass
structure       pass
placement       pass
equiv           fail     64 of 26,000 macro inputs differ, all tile ``scan_in`` pins
rtl             fail     the same 64 pins, and 37 registers left undecided by them
crossings       fail     49 crossings without an entry (ring bridge data, one scan link)
lvs             fail     12 cells not at their place in the GDS (the mirrored tiles)
==============  =======  ===============================================================

The tile ``scan_in`` pins are rewired by the scan stitching, which ``[[inserted]]`` now covers.
The ring bridge's request and answer data cross between the clocks held stable, and are loaded
only on the synchronized request or acknowledge; they now have ``qualified`` entries, and the
scan link into ``u_tile_2`` an entry of its own. Neither change has been run yet.

The LVS fault was the merge's. It passed the tile's LEF by a path relative to the project, and
KLayout takes a relative LEF path from the DEF's folder, so the tile macro had no size when the
DEF was read. Every mirrored tile then stood one width or height from its place (``u_tile_5``
at x 191.1 to 327.2 um in place of 327.2 to 463.3 um). The merge now makes every LEF path
absolute, and the GDS in ``build/epc_cluster`` was merged again with the tiles in place. DRC
and LVS have not run on it.

A second run of slack, clocks, electrical and routing alone (``build/signoff_cluster_timing``)
was stopped after 20 minutes, before any of them reported, so the timing figures above are
the flow's own.

Not checked: drc, power, ir, grid, macros, the timing checks but those above, levels and goals.
The tile's own DRC and LVS have not run on its new GDS either, which the cluster's LVS needs
for the tile's cells.

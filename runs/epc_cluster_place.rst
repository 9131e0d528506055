Cluster placement
=================

The cluster was synthesized from the full RTL and placed with the tile views of the placed tile
(``build/epc_tile/views``, 136.08 x 69.12 um), through ``make epc_cluster-place``. Timing is at
SS with the fast corner loaded, scan flops in, 5% derates and the specification's uncertainty,
with ideal clocks. Five runs decided the floorplan and the placement settings.

Scan outputs
------------

With every scan output on the south edge at the spine, the chains through the northern tiles
missed the functional output budget::

    u_tile_0/scan_out[5] (epc_tile)    147.9  147.9
    rebuffer30679/Y (INVx6_ASAP7_75t_SL) ...  415.6
    scan_out[5] (out)                          448.6   slack -25.6

Fourteen repeaters carried the tile's last flop across 460 um of die. Each scan output now leaves
the south edge below the column of the tile that ends its chain, which takes 160 um off the
longest of these paths.

Scan clock in functional mode
-----------------------------

``scan_clk`` had an input delay in functional mode, so the timer saw it as data at the core
clock mux and checked clock gating there (-46.9 ps setup, -448.3 ps hold). The functional
constraints now hold ``scan_clk`` at 0, as the tester does outside test.

Schedule table and routing demand
---------------------------------

The first placement put the crossbar's 9,216-flop schedule table and the crossbar itself in the
middle of the spine, where the tiles' exchange buses and the middle channel meet. Global routing
(with a 0.3 layer adjustment) overflowed by 115,135 tracks, up to 283% near the south-west
corner of ``u_tile_5``. A fence for the schedule table in the north of the spine made things
worse (the estimate went from 1.43 to 8.1 times the target in its worst 1%), for two reasons:
the scan swap replaced the table's flops after they had joined the group, so only the 256 row
clock gates stayed in the fence, and a fence keeps out the buffers that the table's broadcast
write data needs. The swap now runs before any group is made, the fence is gone, and global
placement is routability driven.

Reset synchronizers
-------------------

Placed freely, the reset synchronizers sat near the logic they reset, and ``rst_n`` needed 16
buffers to reach them (-6.1 ps of recovery). They are now fixed beside their reset ports, and the
synchronized resets have a whole cycle to spread.

Results
-------

================================  ===========  ========  ========  ========
run                               WNS (ps)     TNS (ps)  overflow  cells
================================  ===========  ========  ========  ========
scan outputs at the spine         -46.9        -183.1    115,135   57,755
schedule fence, swap after it     +29.6        0         (8.1x)    86,649
routability driven                -6.1         -12.2     760       58,310
reset synchronizers fixed         +9.0         0         231       58,592
================================  ===========  ========  ========  ========

Overflow is counted by a separate global route with a 0.3 adjustment on M2 to M7; the stage's
own estimate, without adjustment, has none, and its tightest spot is 117% at the east end of
bank 2's strip. Hold is -11.5 ps at ideal clocks, on SRAM write data, and is left to the clock
tree stage.

The worst path of each group in the last run:

================  ===========================================================  ==========
group             endpoint                                                     slack (ps)
================  ===========================================================  ==========
core_clk          ``u_crossbar.slot_row[15]`` (schedule read, 256 to 1)         9.0
ring_clk          ``u_ring.u_node.out_busy``                                   3,173.5
from_tile         ``scan_out[1]``                                              20.7
to_tile           ``u_tile_4/scan_in[2]``                                      151.9
from_sram         ``u_bank_6.fail[5]`` (BIST compare)                          117.5
to_sram           ``u_bank_0.u_sram[1]/wd_in[112]``                            207.1
sram_to_tile      ``u_tile_2/instr_word[1408]``                                404.2
inputs            ``u_bank_1.fail[8]/SI``                                      48.6
crossing bounds   ``u_ring.u_bridge.reg_addr_q[0]``                            651.8
================  ===========================================================  ==========

The schedule read is the limit of the top: 8-bit slot to a 256-way decode and an AND-OR tree
over a table that spans 120 um of the spine, 841 ps in one cycle. A register between two
16-way stages would give it the margin that the clock tree will take.

Not checked here: the mirrored tiles (``u_tile_4`` to ``u_tile_7``) have their M3 instruction
pins 6 nm off track, because the tile view puts them on M3 and M5, whose tracks share no mirror
axis. Routing, clock tree and IR drop were not run.

r11: the top with a clock balanced on global routes
====================================================

Run: the top from its clock tree stage on r10's placement (frozen RTL, tile
of run r09), with the clock balanced on a global route of the whole top, a
leaf buffer for each SRAM clocked 40 ps early, and the exchange centre
clocked 50 ps late (commit 74c3036), then the ECO stage with the mending of
the routed database (commit 55c4dc7) and the views. The whole sign-off run
is ``signoff run signoff/baddeck_fec.toml`` (build/signoff/baddeck_fec.r11).

============== =========== =========== =========== ===========
stage          setup SS    TNS SS      hold FF     hold SS
============== =========== =========== =========== ===========
clock tree     -107.8 ps   -415.3 ps   -2.4 ps     +8.6 ps
global route   -54.9 ps    -230.3 ps   -5.1 ps     -4.5 ps
final (flow)   +12.2 ps    0.0 ps      -26.3 ps    -24.7 ps
============== =========== =========== =========== ===========

The setup figures before routing include the flow's own scan_in paths,
whose input delay of half a period applies to the 1 ns flow mode only. Global
routing left no overflow (6.6% of the tracks used, M2 10.6%, M7 5.5%).
Detailed routing took 91 minutes and 22.3 GB on 10 threads and left 6
markers, shorts and spacing between VDD and tile pin wires on M5 (see
below). The ECO stage swapped 14 cells to SLVT on the reset fan-out into
register_file. Setup is met at SS in both modes. Hold misses at SS and FF
on the stream inputs and the band's short paths (s_axis_tdata[5] into
ingress/in_data[5], -26.3 ps at FF; ingress/in_flag into write_data,
-24.7 ps at SS), about 30 endpoints, in both modes.

Hold buffers after each stage, by the pin that their chain ends on
(``make top-hold-buffers``):

================================ ============ =============
load                             clock tree   global route
================================ ============ =============
port input buffers (streams)     1,099        1,183
D pins of ingress registers      689          689
scan inputs (SI)                 952          1,086
SRAM inputs                      114          114
tile inputs (cross-level)        0            0
other logic and registers        433          464
total                            3,287        3,536
================================ ============ =============

The stream inputs take most: their minimum input delay of 0 ps counts from
the mean clock arrival, and the 5% derates on some 640 ps of clock path put
the capture register up to 60 ps later than the reference at FF. The scan
inputs take the shift paths between flops on different leaves, whose delay
lines differ. No path from a tile into the top needed one at these stages.

The balance held at the clock tree stage, on global-route estimates, and
moved once extracted. Mean arrival at SS (late) by group, in ps:

============= ==================== ===================
group         clock tree stage     final, extracted
============= ==================== ===================
tile pins     390 (registers 640)  315 (registers 565)
SRAM pins     601                  593
port regs     640                  611
band          642                  630
centre        693                  652
core          644                  600
============= ==================== ===================

The tiles' H-tree is mostly wire and came 19% earlier than estimated, while
the delay lines are buffers with almost no wire and kept their delay, so the
tiles' registers now lead the top's by 35 ps (core) to 87 ps (centre) at SS,
and by 17 to 48 ps at FF. The drive net of the west half's H-tree, 139 um,
extracts to 13.6 fF and at most 1,821 ohm, where the M5 estimate gives
23.9 fF and 2,683 ohm. The port registers spread from 576 to 647 ps at SS,
and the hold misses above sit on that spread. The centre's lead over the
core stayed at 52 ps, and the exchange request meets setup.

The six router markers sat where the top's M5 straps in the channels run on
past their last via to the M6 strap at a row of tiles' south edge, on the
same track as a tile pin. ``flow/eco_grid.tcl`` cut five strap ends back to
250 nm from the markers. The same step drops the backslashes that the
tiles' escaped instance names left in 42 clock buffer and net names, on
which the first extraction's SPEF failed to read (STA-1670).

The first final database of this run read very different figures (hold
-69.1 ps at SS, tile pins at 214 ps): the trunk and the delay stages had the
names of the nets that they drive (clk_band_root as both), and the SPEF's
parasitics of those nets did not reach them. The same clash stopped the first
sign-off run in Yosys. The mending step now renames 975 such nets apart from
their drivers before extraction, and the figures above come from the database
after it.

Next: balance on delays that match extraction, by calibrating the clock wire
estimate against the extracted wires (about 0.6 of the capacitance and 0.7
of the resistance per um on the H-tree's nets) or by a last balance on the
extracted database with threshold-voltage swaps, which keep every wire; and
hold buffers on the routed database for the stream inputs (ECO_HOLD=1).

Sign-off (build/signoff/baddeck_fec.r11, every check but drc, which ran on
its own in build/signoff/baddeck_fec.r11_drc): function, equivalence,
gate-level simulation, crossings, LVS, placement, grid connectivity, power,
macros, corners and constraints pass; setup passes at every corner. It fails
on hold (-25.3 ps at FF, -24.7 ps at SS, -23.1 ps at TT), port skew at SS
(61.6 ps on two scan chain heads in the centre), data slew at SS (3 pins,
347.3 ps) and static IR drop: 11.6% on VDD at (337.2, 270.8) um and 3.6% on
VSS, against 1.78% in r08. The drop sits in the horizontal channels between
tile rows, whose short M5 straps now reach the grid only where an M6 strap
crosses the channel, and the grid generator removed those vias next to the
tiles. The grid's DRC is clean. The routing check had not finished when this
record was written. The drc-only run passed every rule beyond a stock
block's, on 527 of the die's 2,632 windows.

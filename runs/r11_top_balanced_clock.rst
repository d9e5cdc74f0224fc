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
routed         -28.8 ps    -65.4 ps    -47.2 ps    -69.1 ps
ECO            -23.9 ps    -23.9 ps    -47.2 ps    -69.1 ps
final (flow)   -9.7 ps     -9.7 ps     -47.2 ps    -69.1 ps
============== =========== =========== =========== ===========

The setup figures before routing include the flow's own scan_in paths,
whose input delay of half a period applies to the 1 ns flow mode only; the
final figure is the exchange request. Global routing left no overflow
(6.6% of the tracks used, M2 10.6%, M7 5.5%). Detailed routing took 91
minutes and 22.3 GB on 10 threads and left 6 markers, shorts and spacing
between VDD and tile pin wires on M5 (see below).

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
fell apart after routing. Mean arrival at SS (late) by group, in ps:

============= ==================== ===================
group         clock tree stage     final, extracted
============= ==================== ===================
tile pins     390 (registers 640)  214 (registers 464)
SRAM pins     601                  423
port regs     640                  484
band          642                  492
centre        693                  603
core          644                  562
============= ==================== ===================

Extraction gives the clock wires far less delay than either estimate. The
drive net of the west half's H-tree, 139 um, extracts to 13.6 fF and at
most 1,821 ohm, where the M5 estimate gives 23.9 fF and 2,683 ohm. The
tiles' H-tree is mostly wire and came 45% earlier, while the delay lines are
buffers with almost no wire and kept their delay, so the tiles' registers
ended about 100 ps ahead of the core's and 140 ps ahead of the centre's.
Hold then misses from the band into the core (egress/word into
ingress/partner, -69.1 ps at SS) and into register_file, and the exchange
request lost the centre's lead:

::

   clock: tiles 16 205.0 213.6 229.8 110.6 115.0 123.7
   clock: centre 497 559.2 602.5 633.0 308.4 333.1 351.9
   clock: core 1588 505.3 561.9 587.1 279.3 309.7 330.0

   6_final_func SS -9.7 -9.7 -69.1 -708.0
   6_final_func FF 117.5 0.0 -47.2 -2121.2

The six router markers sat where the top's M5 straps in the channels run on
past their last via to the M6 strap at a row of tiles' south edge, on the
same track as a tile pin. ``flow/eco_grid.tcl`` cut five strap ends back to
250 nm from the markers. The same step drops the backslashes that the
tiles' escaped instance names left in 42 clock buffer and net names, on
which the first extraction's SPEF failed to read (STA-1670).

Next: balance on delays that match extraction, either by calibrating the
clock wire estimate against the extracted wires (about 0.6 of the
capacitance and 0.7 of the resistance per um) or by a last balance on the
extracted database with threshold-voltage swaps, which keep every wire. A
trial of the second on this final database, in a scratch session and not
applied, swapped the 26 buffers of the trunk and the tiles' H-tree to RVT and
the 606 delay stages of the centre and the core to SLVT. Mean late arrival
at SS then read 511 ps at the tiles' registers (with their 250 ps), 501 ps at
the port registers, 509 ps in the band, 556 ps in the core and 582 ps in the
centre: the core's gap to the tiles fell from 98 to 45 ps, at FF from 82 to
48 ps. The rest needs the core's own tree buffers swapped too, or a new
balance.

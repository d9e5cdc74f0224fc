Floorplan
=========

The die is a rectangle 1.2 times as wide as it is high, long edge north. From
north to south it holds the north band, the 4 x 4 array of tiles and a south
strip. The sizes below follow from the tile's cell area, so the scripts derive
them on every run (``flow/floorplan_tile.tcl``, ``flow/floorplan_top.tcl``)
from the settings in ``flow/settings.tcl``. The measured figures below come
from the flow on the RTL of this revision and move with it.

Tile
----

The tile's core was sized at the RTL freeze so that its scan netlist and its
taps filled 58% of it. Synthesis buffers are removed first, and the estimate
of the taps counts two end caps and one tap every 25 um in each row. The core
is then shaped so that the top's die comes out at the target aspect:

* width: 4 tiles, 3 channels of 12 um, 6 um on each side of the array and the
  top's 0.54 um core inset,
* height: 4 tiles, 5 channels (three between rows, one under the band, one
  over the south strip), a 96 um band and a 12 um strip.

With W = 4w + 49.08 and H = 4h + 169.08 (w and h the tile's outer width and
height), W = 1.2 H and a given tile area, w follows from a quadratic. The
width is then rounded to 4 mod 8 sites (a multiple of 0.054 um that is 0.024
mod 0.048 um), so that the M5 pins of mirrored copies fall on the top's
tracks, and the height to whole rows. The core is inset by 1.08 um from the
tile's edge.

The outline is frozen in the die line of the tile's pin file, and the
floorplan takes it from there. It also prints the outline that the current
netlist would be given at 58%, so that a change of cell area shows at once.
The outline was sized again after the stand-back rule (see the
specification) added 129 flops and 4% of cell area to the tile, as described
under RTL freeze.

===================== ====================================
tile figure           measured
===================== ====================================
cells                 40,376 after synthesis, 4,952 flops
outline               128.952 x 75.330 um (9,714 um2)
utilization           58.0% at the floorplan, 59.3% placed
===================== ====================================

Pins are on M4 and M5, evenly spread along each edge in the order below,
and placed from the tile's pin file (see Pin files):

========= ===== ===================================================================
edge      layer ports
========= ===== ===================================================================
north     M5    word_data[x], word_flag[x] and flip_bits[x] for x = 0 to 7, then
                word_valid, word_first, word_last, word_round, flip_request_valid,
                flip_request_round, then the triplets for x = 8 to 15
east      M4    exchange_out_*, exchange_grant, exchange_in_*
south     M5    scan_in, scan_en, test_mode, tile_index, pass_limit, reset, clk,
                failed_valid, failed_count, scan_out
========= ===== ===================================================================

Its grid is M1 and M2 rails and M5 straps of 0.12 um at a pitch of 2.976 um,
which are its supply pins. Signals route on M2 to M5.

Top
---

The array is 4 tile widths, 3 channels and 6 um on each side. Tile corners
lie on a grid of 0.432 um in x and 2.16 um in y, which keeps the tiles' M4 and
M5 pins on the top's tracks and their edges on the rows, so the column and row
pitches are rounded down and every channel is at most 12 um. The height is the
width over 1.2, rounded to rows, and what is left above the array and one
channel is the band.

===================== ====================================
top figure            measured
===================== ====================================
die                   556.308 x 463.590 um (1.200)
band                  100.17 um
channels              11.880 um between columns, 10.530 um between rows
===================== ====================================

Tile t sits in column t[3:2], under its own 32 lanes, and in row t[1:0] counted
from the band down. The floorplan reads t from the ties on each tile's
tile_index pins. The west half is placed R0 and the east half MY, so that the
exchange ports of both middle columns face the vertical centre channel, which
holds the exchange with the horizontal centre channel.

Band
~~~~

The band holds the stream registers along the north edge and the three SRAMs
standing upright at its floor. Their M4 pins lie on one long edge. Rotated,
they would lie along a horizontal edge inside the SRAM's M4 obstruction, so
the SRAMs stay R0 or MY with their pins facing sideways into the band's logic.
Buffer 0 faces west, buffer 1 faces west into a 16 um gap between it and
buffer 0, and buffer 2 is mirrored, back to back with buffer 1, facing east.
The gap lies on the die's centre line.

The band's height is set by the SRAMs (84 um and a 1.08 um keep-out on each
side) and by the nets that cross its vertical centre line:

=========================================== =====
nets across the centre line                 count
=========================================== =====
write data, every lane to all three SRAMs   256
read data to the lanes of the other half    192
ingress partner network, h[3] stage         256
egress partner network, h[3] stage          128
total                                       832
=========================================== =====

Per um of band height the horizontal layers offer 27.8 M2 tracks, 20.8 on M4
and 15.6 on M6. Counting 30% of M2 (cell pins and rails), 60% of M4, and 60% of
the M6 tracks that the grid's M6 straps leave (they cover 5%), about 29
tracks per um are usable, so the cut needs 29 um of band. With the gap on the centre line, the cut crosses about 100 um of logic,
about 2,700 tracks. A cut through an SRAM has only M6 over 84 um and the
strip above it, about 1,000 tracks, and carries only the nets of the lanes on
its far side, fewer than 500. The band is therefore as high as the SRAMs, their
keep-outs and a strip of about 12 um for the stream registers require. The
flow's setting of 96 um shapes the tile, and the band takes what the rounding
of the die leaves over it (101.52 um in the measured run). Global routing of the top
must confirm that the band has no overflow.

North pins, on M5, run s_axis_tdata[k], s_axis_tuser[k], m_axis_tdata[k] from
lane 0 at the west end to lane 127 at the east, followed by s_axis_tvalid,
s_axis_tlast, m_axis_tvalid and m_axis_tlast. South pins hold the APB ports in
the west half, clk and rst_n at the middle, where the clock enters, and the
test ports in the east half.

Keep-outs and taps
~~~~~~~~~~~~~~~~~~

Every macro has a hard placement blockage 1.08 um wider on each side, and the
rows are cut back by the same distance. Taps go every 25 um in every row, with
no minimum row width, so the short rows in the channels get taps too.

Power grid
~~~~~~~~~~

====== =============== ============ ========== ====================================
layer  use             width        pitch      connects to
====== =============== ============ ========== ====================================
M1, M2 rails           0.018 um     row        each other and M5
M5     straps          0.12 um      10.8 um    M6 (band, channels, strip)
M5     SRAM gap straps 0.12 um      5.4 um     M6, VDD only, between the SRAMs
M5     SRAM side strap 0.12 um      one a side M6, VSS only, beside each SRAM
M5     tile pins       0.12 um      2.976 um   M6
M5     SRAM straps     0.12 um      2.976 um   SRAM M4 pins and M6
M6     straps          0.288 um     10.8 um    M5 and M7, over the whole die
M6     channel pairs   0.288 um     1.8 um     M5 and M7, one VDD and one VSS
                                               in each gap between tile rows
                                               and at the band's floor
M7     straps          0.544 um     10.8 um    M6 and M8, over the whole die
M8     mesh            1.6 um       10 um      M7 and M9
M9     mesh, pins      1.6 um       10 um      M8
====== =============== ============ ========== ====================================

Each pair of neighbouring layers is joined on its own. A stack of vias from M5
straight to M8 leaves an M6 pad as tall as the M8 strap, 1.5 um against the
deck's limit of 640 nm for M6 (M6.W.2), and puts V7 cuts at the edge of a
54 nm M7 pad (V7.M7.EN.1). The via arrays from M5 to M8 use a cut pitch of
0.078 um and those between M8 and M9 one of 0.114 um, because the kit's
defaults break the cut spacing rules. The M6 and M7 straps cover 5.3% and
10.1% of those layers, which the top's signal routing can spare.

The horizontal channels' M5 straps reach the grid only through the M6 straps
that cross the channel. The regular M6 set falls where it may, and in the
channel under the top row of tiles both VDD straps lie on the channel's
edges, so run r11 had no VDD via there and read 11.6% of static drop on VDD.
Every gap between tile rows, and the band's floor, therefore gets its own
VDD and VSS M6 pair, centred between two straps of the regular set. The
rails in the gap between the first two SRAMs are fed from one side only
and get VDD M5 straps at the midpoints of the regular set. The core grid
leaves out the rail on the edge of an SRAM's halo, which feeds the row below
the halo too, so that row stops at the SRAM's halo as the rows within it do
(r11 read 3.6% on VSS at a cell there). Every M5 strap of the band lies on a
grid of a quarter pitch (2.7 um), and no VSS strap of the regular set falls
beside an SRAM's halo. In run r18 the rows at the west end of the gap between
buffers 0 and 1 were 8 um from VSS and read 2.64% of drop. Each side of an
SRAM that faces rows therefore gets one VSS strap half a grid step off the
grid, just outside the halo, which puts every cell of the band within about
3.4 um of a VSS strap.
Bumps are 50 um apart for each rail, VSS offset by 25 um in x and y
from VDD, with 16 um pads. The grid stage writes one feed point on every M9
strap of the bump's rail under each pad, at the pad's centre, into
``build/flow/baddeck_fec/power_sources.toml``, for the drop analysis. The drop
limits are 2.5% at the top and 0.5% in the tile.

Pin files
---------

Every pin of a level is placed from its pin file, ``constraints/fec_tile.pins``
for the tile and ``constraints/baddeck_fec.pins`` for the top, and the
floorplan check holds every placed pin to it. The files are generated by
``flow/pin_order.tcl`` from the orders given above and the level's outline:

.. code-block:: sh

   tclsh flow/pin_order.tcl fec_tile 128.952 75.330 > constraints/fec_tile.pins
   tclsh flow/pin_order.tcl baddeck_fec 564.948 470.880 > constraints/baddeck_fec.pins

The generator divides each group of pins evenly over its stretch of the edge
and moves every pin to the nearest routing track of its layer (M5 tracks in x
and M4 tracks in y, both 0.048 um apart from 0.012 um).

================== ===================================================
group              stretch of the edge
================== ===================================================
tile, every edge   from 1.08 um after its start to 1.08 um before its end
top, north         from 0.54 um to 0.54 um before the east end
top, APB           from 0.54 um to 10 um west of the middle
top, rst_n and clk from 4 um west to 4 um east of the middle
top, test          from 10 um east of the middle to 0.54 um before the east end
================== ===================================================

A line that begins with ``#`` is a comment. The line ``die W H`` gives the
outline in um that the file is written for. Every other line describes one
port in five fields separated by blanks, in order along each edge:

======= ===================================================================
field   content
======= ===================================================================
port    port name, with a bus bit as name[k]
edge    north, east, south or west
layer   routing layer of the pin
index   position in the edge's order, from 0 at the west end of the north
        and south edges and at the south end of the east and west edges
offset  distance in um of the pin's centre from that same end
======= ===================================================================

A pin is a rectangle on the die edge, 0.024 um wide along the edge and 0.2 um
deep. The floorplan stops when the outline that it derives differs from the
file's die line, and the file must then be generated again for the new
outline. The floorplan check fails on a port that the file does not list, a
line for a port that does not exist, and a pin whose edge, layer, offset or
place in its edge's order differs from the file.

Clocking
--------

clk enters at the middle of the south edge. The top's tree is built by
``flow/clock_top.tcl`` in five parts, each placed by the script from the
floorplan's geometry:

* a trunk of BUFx24 from the clk pin to a hub in the vertical centre channel
  at the height of the middle of the tile array, and on through the gap
  between the first two SRAMs into the band;
* an H-tree of BUFx24 from the hub to the sixteen tile pins: one branch to
  each half's vertical channel (139 um), one to the middle of each quarter's
  two rows of tiles (84 um), and a leaf buffer in the channel under each
  row of clock pins, halfway to its tile's pin, so that every level has the
  same length in both halves;
* one tree from the tree builder for each group of the top's registers: the
  stream port registers along the north edge, the rest of the north band,
  the exchange centre, and the core logic in the channels and the south
  strip, with leaves of at most 16 sinks within 30 um;
* a leaf buffer beside each SRAM's clock pin, fed from the root of the
  band's tree;
* delay lines of BUFx12 that bring every leaf to its group's arrival, first
  one line in front of each group's root for what all its leaves lack, then
  one in front of each leaf.

A sink more than 40 um from its leaf driver gets a leaf buffer of its own
beside it, before the balance, shared by the net's other far sinks within
10 um of it. In run r12 one leaf ran 125 um to egress/m_axis_tlast, whose
clock pin had a slew of 64 ps at TT against the limit of 60 ps. A sink on
the other side of an SRAM from its driver counts as far too, because the
wire has to go round the SRAM. In run r18 a leaf east of buffer 0 clocked
four ingress registers on its west side, 38 um away, at 101.7 ps at TT. The
check runs after the sinks of nets that also feed buffers have been moved
to a leaf of their own at their centre, so that those leaves are checked as
well, and the split runs once more after it. A leaf that keeps some sinks
beside its new near buffer feeds both, and the balance delays leaves only:
in run r19 the sinks that stayed on eight such leaves got no delay stages,
and 28 stream port registers came up to 82 ps before the mean at SS. pclk gets its own tree from the tree builder, since its 85
registers hang on the port otherwise and a slew repair buffers only some of
them.

The tiles set the arrival. A tile's registers are reached the tile's own
insertion after its clock pin, 250.4 ps at SS and 133.4 ps at FF (mean late
and early arrival, from the tile's views). Every leaf of the register groups
is delayed to the tiles' registers, except that the exchange centre is
clocked 85 ps later and the SRAMs 40 ps earlier:

* The centre's lead gives the exchange request, which runs from a tile's
  output register across the die and through the arbiters within one cycle,
  time that the centre's registers return on their paths back to the tiles
  and to the band. Run r11 met the request by 12.2 ps at SS with the centre
  87 ps behind the tiles' registers once extracted, while the paths out of
  the centre had 136 ps to spare, so the lead is set to 85 ps.
* Each SRAM input needs 50 ps of hold, while its read path has over 300 ps
  to spare, so the SRAMs are clocked ahead of the registers that feed them.
* The port registers are held to within 50 ps of the mean arrival of every
  clk sink, and the port delays count from that mean. The centre's lead
  raises the mean, and in run r12 the port registers' mean came out 25 ps
  before it at SS once extracted (527 against 552 ps), with the earliest
  60 ps before it. The port registers are therefore aimed 25 ps later than
  the other registers. In run r13 they came out 29 ps before that aim, level
  with the band and the core (561 to 571 ps at SS), and every stream port
  register lay within the limit.

The balance reads arrivals from a global route of the whole top, because
the placement estimate, with every clock wire on M5, put leaves that the
router takes to M6 and M7 up to 60 ps away from their routed arrival. A
stage is about 24 ps at SS, so a leaf lands within about 12 ps of its
target, and a leaf that ends up later than that loses stages. The tree
builder's own trees spread their leaves over 120 to 190 ps within one group,
which is why every leaf has its own line. The SRAMs' clock pins are taken off
the tree before it is built, because the tree builder would put them on the
tiles' macro tree.

The global-route estimate is slower than extraction, and not by one factor:
in run r11 the H-tree, which is mostly wire, reached the tile pins 73 ps
earlier once extracted, the register groups 14 to 50 ps earlier, and the
band's trunk no earlier at all. No scaling of the layers' resistance and
capacitance matched every group at once (tried on r11's global route with
0.68 of the resistance and 0.57 of the capacitance, on M2 to M7, on M4 and
M5, and on M6 and M7). The balance therefore subtracts from each leaf's
estimate its group's mean excess, measured as the difference between the
tree stage's clock report and the final one. Runs r12 to r17 were balanced
on r11's figures. They were measured again on r17, whose port registers,
centre and core had moved by 9 to 13 ps from them, and the flow now uses
r17's:

============= ============ ============
group         excess, r11  excess, r17
============= ============ ============
tile pins     73.0         74.8
SRAM pins     16.8         11.0
port regs     26.0         39.0
band          13.9         18.7
centre        34.6         45.4
core          49.8         40.4
============= ============ ============

For the repairs of the tree stage, the H-tree's cells and nets are derated
by 0.85 on top of the constraints' derates, which brings the tile pins'
excess down to the register groups' mean of 37 ps (checked on r11's global
route; r17 measured 74.8 ps at the tile pins and 36.8 ps for the register
groups, so the factor stands). Without it, hold from the tiles into the top's registers would read
36 ps better than extracted. The later stages repair on the plain estimate,
and leaves of one group moved apart by up to 40 ps once extracted in r11,
so the tree stage repairs hold with a margin of 25 ps, against 8 ps at the
later stages. Scan paths between groups also carry the difference of the
two groups' estimate errors, and into the centre its lead. In run r12 nine
of them missed hold by up to 15 ps at FF once extracted, so at the tree
stage a flop whose scan input comes from another group is repaired with a
hold margin 15 ps wider, and 30 ps wider in the centre.

The top's flops that a tile output reaches through logic alone (the
centre's message registers, the egress registers that take the flip bits,
register_file's failure terms and the flops that end the scan chains) are
repaired at the tree stage with a margin 25 ps wider. A flop of several of
these kinds takes the widest of its margins. A tile's view holds one table
for each output arc, and
``write_timing_model`` makes it slower than the tile's shortest path (at FF,
219.3 ps from clk to exchange_out_index[3] at 6 fF, where the tile's own
paths take 202.8 to 211.9 ps at 10 fF). In run r18 flat timing read 13.3 ps
of hold miss at FF from tile 9's out_index into the centre's in_index,
where the views read 2.5 ps to spare (207.3 ps from the tile's clk pin with
sign-off's early derate, against 191.2 ps flat). Run r20 gave the margin to
the exchange and scan outputs only, and flat timing read 7.1 ps of hold
miss at FF from tile 15's failed_count into register_file.

The stream input registers are repaired at the tree stage with a margin
15 ps wider as well, 40 ps in all. Their hold at FF depends on their own
clock against the reference of the port delays. In r17 extraction took up
to 33.3 ps off what the tree stage had left on them (s_axis_tdata[2] into
ingress/in_data[2], from 36.0 ps to +2.7 ps), and a second routing of one
netlist read up to 5.5 ps less on such a path, which makes 38.8 ps.

In run r11, balanced on the estimate alone, the extracted clock reached the
groups as below (mean late arrival at SS and early arrival at FF, in ps):

============= ============ ============ ============ ============
group         SS, tree     SS, final    FF, tree     FF, final
============= ============ ============ ============ ============
tile pins     390          315          236          187
SRAM pins     601          593          348          347
port regs     640          611          376          362
band          642          630          364          362
centre        693          652          393          369
core          644          600          361          337
============= ============ ============ ============ ============

"Tree" is the clock tree stage, on global-route estimates, and "final" the
extracted final database. A tile's registers come 250.4 ps (SS) and
133.4 ps (FF) after its pin, so in r11 they led the core's registers by
35 ps and the port registers by 46 ps at SS. The figures of the corrected
balance are in the run records of r12 and r13. Run r17 on r11's excess
figures left the port registers and the centre 43 ps, almost two stages,
ahead of their aims at SS once extracted. Run r18, on the new die and on
r17's figures, brought every group to within 13 ps of its aim, about half
a stage (run record r18, section Top). In release 1.1 (run r22), with the
tiles' registers at 555.3 ps at SS (their pins' mean of 313.0 ps and the
tile's own 242.3 ps), the extracted groups land within 15 ps of their aims:
the SRAM pins 11.8 ps early, the band 9.0 ps early, and the core, the port
registers and the centre 11.1, 13.4 and 14.2 ps late.

The flat check's skew bar is derived from this structure. Registers that
share a group lie within the port-register bar of 50 ps of each other, and
the groups are brought to one arrival within a delay stage, so that every
register of the die, the tiles' included, lies within 100 ps, a tenth of the
period, once the centre's 85 ps lead and the SRAMs' 40 ps lag are taken off
their arrivals. The check takes both offsets from ``flow/clock_top.tcl``.
The same bar holds at FF, where the offsets are scaled by 0.65, the mean
ratio of FF to SS arrivals in r17 (the checks document, Flat timing).

Scan
----

Every flop but the reset synchronizers (the only flops with an asynchronous
reset) is replaced by its scan twin, SDFH for DFFHQN and SDFL for DFFLQN, after
synthesis and before the tile's outline is sized. The chains are stitched
after global placement:

* tile: four chains, each over a quarter of the flops by x, running up and
  down in 5 um bands, from scan_in[i] to scan_out[i];
* top: chains 0 to 7 each over an eighth of the clk flops by x, then through
  the four chains of tile 2j and of tile 2j + 1, and last the top flop
  nearest scan_out[j]; chain 8 over the pclk flops.

The path into a scan_out port is timed in the functional mode at half a
period, like every output. The scan_out pins lie in the east half of the
south edge, and in run r18 the wire from tile 1's last chain to scan_out[0]
took 339 ps and missed by 7.2 ps. Each chain therefore ends on the top flop
nearest its scan_out pin that lies outside the centre and in no
synchronizer. The tile's chains still go in order of their clock-to-output
in the tile's model, the fastest last (in run r17 the order 3, 2, 0, 1, since
the tile of r16 had chain 3 at 470 ps and chain 1 at 394 ps at SS).

A flop on a scan_in port is a port register, which must lie within 50 ps of
the others, and the exchange centre is clocked 85 ps later. The scan inputs
have only half a period, and a chain stitched by x can begin at the north
edge (in run r12 chain 0 began there, and its scan input missed setup by
9.7 ps at SS). Each chain therefore begins on its flop
nearest the scan_in pin that lies outside the centre, has the head's edge
and is in no synchronizer. That flop is moved to the chain's head at the
clock tree stage (``flow/scan_heads.tcl``), and each chain keeps its length.

SDFH has only QN, so data inverts at every stage. Falling-edge flops lead a
chain. The first stage of a synchronizer, a flop fed by a flop of the other
clock, is followed directly by its second stage, so that it drives nothing
else.

RTL freeze
----------

The RTL is frozen at the revision that moved the exchange grant registers
into the centre (commit 6f341a2), which is the last change that the first
full pass of both levels called for. Its outlines, derived as above from the
tile's synthesized cell area, were a tile of 126.792 x 73.710 um and a die of
556.308 x 463.590 um. A later change to the RTL needs a reason from a report,
a review or a failing test, and is recorded with it.

The tile's RTL changed once since, for the faults R14 and R15 of the design
review (the stand-back rule, review row R21). It added 129 flops and 4% of
the tile's cell area, which at the frozen outline raised the utilization to
60.0% at the floorplan and 61.6% placed (run r16), outside the target of
58% +- 2 points. The outlines were therefore sized again from the new
netlist and its taps, with the same rules, pin order and edges: a tile of
128.952 x 75.330 um and a die of 564.948 x 470.880 um. The pin files were
regenerated for them::

   tclsh flow/pin_order.tcl fec_tile 128.952 75.330 > constraints/fec_tile.pins
   tclsh flow/pin_order.tcl baddeck_fec 564.948 470.880 > constraints/baddeck_fec.pins

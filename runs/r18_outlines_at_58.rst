r18: both outlines sized at 58% for the stand-back netlist
==========================================================

Run r16 left the tile at 61.6% placed in the outline frozen before the
stand-back rule, and the die limits have since been raised to 9,750 um2 for
the tile and 267,000 um2 for the top. Run r18 sizes both outlines again
from the stand-back netlist with the rules of the floorplan document (a
tile of 128.952 x 75.330 um, a die of 564.948 x 470.880 um with a band of
98.82 um and channels of 11.880 um between columns and 11.070 um between
rows), and brings in the fixes that r16 and r17 called for: a balance of
the tile's clock leaves, scan chains that end beside their scan_out pins,
a wider hold margin on the stream inputs, the top's clock balanced on the
estimate excess measured in r17, and a repeated slew repair at global
route. The flat check now takes its port reference from the top's own
registers (checks document, Flat timing), and the cells are mirrored in a
new session at the global route stage (back-end document, Repeatability).

Tile
----

The tile went through three passes from the floorplan.

* Pass 1 balanced the clock leaves in ``flow/clock_tile.tcl`` and routed.
  Its sign-off stopped at once, because the delay stages and their nets
  had one name each, which the netlist reader refuses. Stages and nets
  now have names of their own.
* A trial of the top's stages up to global route on pass 1's views missed
  setup by 99.5 ps at SS, on the paths from a tile's last scan chain to a
  scan_out port. The tile's scan_out pins all lie at the east end of its
  south edge, and chains that ended in the west of the tile had 412 to
  509 ps from clk to scan_out at SS in the tile's view. Pass 2 ends each
  chain on the rising-edge flop nearest its scan_out pin, which brought
  all four to 357 to 364 ps.
* Pass 2 signed off but for one item: sign-off's DRC found one corner
  spacing clash on M2 between net5047 and flip_lists/net4649 (at 15.327,
  14.985 um), which the router's own check had passed. Pass 3 takes those
  two nets' wires out in the ECO stage and runs the router once more.

The leaves' spread, on the tree stage's placement estimate and at SS:

========================= ============= ============= =============
tree stage                leaves, ps    registers, ps skew, ps
========================= ============= ============= =============
builder alone             n/a           280.6 - 318.3 37.7
balanced (pass 2)         322.1 - 342.9 306.7 - 327.3 20.5
========================= ============= ============= =============

The balance needs four rounds: a BUFx2 stage in front of a leaf's buffer
moves it by about 20 ps at SS, and each round corrects the last. A leaf
still more than 4 ps early gets the RVT twin of its buffer, about 8 ps
later (203 leaf buffers in pass 2).

Pass 3 is the tile of this run. Its clock at SS and FF, from the tile's
timing views (late arrival at SS, early arrival at FF, from the clk pin):

============================ =================== ===================
figure                       r16                 r18
============================ =================== ===================
clock skew, SS (late)        49.2 ps             19.4 ps
mean insertion, SS           238.5 ps            242.0 ps
clock skew, FF (early)       31.9 ps             13.7 ps
mean insertion, FF           127.2 ps            127.4 ps
scan_out at SS, per chain    394 to 470 ps       357 to 364 ps
============================ =================== ===================

r15's views gave 28.9 ps of skew at SS. The latest sinks of r16 were the
register tree's leaves at flip_lists/flip_bits and commit_control
/update_index (322 ps), the earliest the gated subtree of decode-bank
component 3 (272 ps), so both the decode bank's new registers and the
register tree's own spread set it.

========================= ==================== ====================
tile figure               r16                  r18
========================= ==================== ====================
outline                   126.792 x 73.710 um  128.952 x 75.330 um
utilization, floorplan    60.0%                58.0%
utilization, placed       61.6%                59.3%
utilization, final        66.2%                64.1%
cells (final)             n/a                  44,952
setup at SS (flow)        +2.6 ps              +2.5 ps
hold at FF (flow)         +10.2 ps             +10.0 ps
detailed routing          57 min, 4 threads    27 min, 8 threads
ECO stage                 1 min                38 min (one more
                                               routing run)
========================= ==================== ====================

Sign-off of pass 2 passed every check but one corner spacing clash on M2
(``SIGNOFF FAIL fec_tile``, routing 5 of 6), and pass 3's first sign-off
run passed every check but the record, which compares the die area with
the row that r16 recorded (9,714 against 9,345.8 um2). The run with
``--record`` that writes the new row is described below.

Top
---

The top was built from the floorplan on pass 2's views, with the tile
chains in the order 2, 1, 3, 0 (clock-to-output of the tile's chains, the
fastest last). Pass 3 changed only the tile's routing, but its views are
new, so the top of this run is one pass behind the tile and is a first
pass on the new die, not a candidate for sign-off.

============== =========== =========== =========== ===========
stage          setup SS    TNS SS      hold FF     hold SS
============== =========== =========== =========== ===========
clock tree     -58.1 ps    -58.1 ps    +22.0 ps    +43.5 ps
global route   -112.1 ps   -977.5 ps   -8.2 ps     +33.2 ps
slew repair    -131.1 ps   -5,975.3 ps -8.2 ps     +33.2 ps
routed         -47.0 ps    -74.1 ps    -6.7 ps     +20.3 ps
ECO            -11.2 ps    -11.2 ps    +0.1 ps     +20.3 ps
final (flow)   -5.9 ps     -5.9 ps     +0.1 ps     +20.3 ps
============== =========== =========== =========== ===========

The worst path from the tree stage to global route is the scan output of
tile 1's last chain into scan_out[0], which crosses from the west column
to the east half of the south edge (-112.1 ps at global route, with 392 ps
of buffered wire on the top). The final miss is the exchange request from
tile 1 into exchange_centre/in_index[52].

The slew repair at global route, against a limit 20% lower, buffered 33
nets but left two pins of the exchange centre at 370 ps after its
incremental routes (exchange_centre/net21559, 203 um from a BUFx16f), and
cost 19 ps of setup and most of the TNS. Repeated on the same tree
database with a setup repair and the incremental routes in each round
(``flow/grt_slew.tcl`` as committed), it left no pin over the limit after
two rounds and setup at -115.4 ps with a TNS of -146.0 ps. That version
has not yet been taken through routing. After the ECO stage's swap of one
driver, no pin of this top is over the slew limit in the flow's timing.

The clock groups landed as below (mean late arrival at SS, in ps). The
aim of a group is the tiles' registers plus its offset: the centre 85 ps
later, the port registers 25 ps later and the SRAMs 40 ps earlier. A
tile's registers come 242.0 ps after its pin (the tile's slow view).

============= ============ ============ ============ ================
group         tree stage   final        from aim     r17, from aim
============= ============ ============ ============ ================
tile regs     644.3        569.3        0            0
SRAM pins     545.1        520.6        -8.7         -25.3
port regs     631.9        582.0        -12.3        -43.5
band          590.8        566.9        -2.4         -36.2
centre        700.3        666.9        +12.6        -43.1
core          609.3        563.3        -6.0         -21.5
============= ============ ============ ============ ================

Balanced on r17's estimate excess, every group lands within 13 ps of its
aim, about half a delay stage, where r17 on r11's figures left the port
registers and the centre 43 ps early.

Hold buffers
------------

Counted by ``flow/check/hold_buffers.tcl`` on each stage's database. The
ECO stage adds none unless ``ECO_HOLD=1``, and in r16 and r17 the counts
after it equal those after global route:

================================ ======= ======= ======= =======
pin served                       r16/17  r16/17  r18     r18
                                 tree    grt     tree    grt
================================ ======= ======= ======= =======
tile: scan inputs (SI)           3,277   3,426   3,578   3,621
tile: port input buffers         213     223     204     204
tile: D pins and logic           113     120     178     182
tile: all                        3,603   3,769   3,960   4,007
top: scan inputs (SI)            3,780   3,780   4,633   4,639
top: port input buffers          1,338   1,338   1,085   1,085
top: D pins in ingress           711     711     683     683
top: SRAM inputs                 129     128     154     154
top: other D pins and logic      981     984     1,082   1,085
top: all                         6,939   6,941   7,637   7,646
================================ ======= ======= ======= =======

r16's tree stage log reports 2,405 hold buffers inserted against the
3,603 that the script counts on its database, and the two were not
reconciled; for r18 both give 3,960. The runs index gives the repair
log's figures up to r17.

Checks
------

Flat timing of this top with the pass 3 tile, with the port reference
taken from the top's own registers as sign-off takes it:

.. code-block:: text

   func_SS: setup worst slack (ps)     -20.4   >= 0     FAIL
   func_SS: hold worst slack (ps)       18.4   >= 0     pass
   func_SS: clk skew (ps)               81.9   <= 100.0 pass
   func_FF: setup worst slack (ps)     122.7   >= 0     pass
   func_FF: hold worst slack (ps)      -13.3   >= 0     FAIL
   func_FF: clk skew (ps)               72.9   <= 100.0 pass
   shift_SS: setup 218.5, hold 18.4 ps  pass
   shift_FF: setup 528.0, hold -13.3 ps FAIL

The flat clock skew is within its bar at both corners (r17: 103.7 ps at
SS), with the centre's lead and the SRAMs' lag scaled by 0.65 at FF. The
stream inputs that missed hold at FF in r17 now meet it. The misses are
new and sit on the exchange, between the tiles and the centre:

* setup at SS in func on the grant from exchange_centre/grant[12] into
  tile 12's exchange_queue/count[3] (9 endpoints, -93.5 ps in all);
* hold at FF in both modes from tile 9's exchange_queue/out_index[3] into
  exchange_centre/in_index[39] and in_index[23] (3 endpoints).

The top was timed and repaired against pass 2's views, while the flat
netlist holds pass 3's tile, whose routing differs everywhere. How much
of each miss that difference explains, and how much the new die, was not
separated in this run.

Sign-off
--------

The tile's whole sign-off run with ``--record`` (build/signoff/fec_tile)
ends in ``SIGNOFF PASS fec_tile: 27 passed`` and wrote the tile's row of
runs/signoff.csv: setup +2.5 ps at SS, hold +10.7 ps at FF, die
9,714 um2, power 7.72 mW in the workload at TT.

The top's whole sign-off run (``signoff run signoff/baddeck_fec.toml -j 8``,
build/signoff/baddeck_fec, without ``--record``) passed lock, design,
equivalence, LVS, DRC, placement, mutants, coverage, power, crossings,
parasitics, corners, grid and macros. Data slew is met at every pin, and
the only electrical item that failed was the pending row of r17's slew
pin, under which nothing fails any more (the row is removed). Hold is
met in both modes: +20.3 ps at SS, +10.9 ps at TT and +0.1 ps at FF.
It failed on:

.. code-block:: text

   fail output_setup/func/SS: -0.007235 ns (at least 0), tile[1].fec_tile/scan_out[0]
        to scan_out[0]; 1 of 173 endpoints miss
   fail drop/VSS: 2.6421 % (at most 2.5), 18.5 mV at
        clk_delay_clk_split_clknet_leaf_25_clk_band_root_1_0 (276.372, 442.26)

The setup miss is the scan output path of the flow's global route stage,
which routing and the ECO stage brought from -112.1 to -7.2 ps. The IR
drop rose from r17's 1.50% to 2.64% in the new band, near the north
edge, and was not looked into in this run. Both are listed in
``signoff/pending``, as are the two flat misses. The clock check also
failed, on the clock pin slew at TT:

.. code-block:: text

   fail slew/func/TT: 101.7 ps (at most 60), ingress/write_data[108]$_DFF_P_/CLK; 4 of 3186 pins over

These four ingress registers were not looked into in this run, and the
miss is listed too. The run ends in ``SIGNOFF FAIL baddeck_fec (not signed
off): 24 passed; failed: ir, slack, clocks, electrical, levels, record``.
Routing passed. The levels check found no run of the tile's own that had
judged its GDS, since the tile's recorded run started after the top's and
emptied the tile's folder. The record check compares the run with r17's
row, from the old outline, and failed on the die, core and cell areas and
on power, which it read as 50.75 mW in the workload at TT against r17's
172.1 mW. That drop of more than two thirds is not explained by the
outline and was not looked into; until it is, the top's power figure of
r18 is not to be used.

Not done in this run: a clean-checkout ``make signoff`` of the revision,
the release runs, the integration notes' figures on the new layout, the
project's other layout checks (scan shift, workload figures on the
netlists, design checks) on r18, and the rebuild of the top on the tile's
third pass with the repeated slew repair.

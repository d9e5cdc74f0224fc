r21: release 1.1, third clean build
===================================

Run r20 signed off both levels but missed flat hold at FF by 7.1 ps on four
paths from tile 15 into register_file, which the tree stage's margin for the
error of the tiles' output arcs had not reached. Commit 9f30f6d gives that
margin to every flop that a tile output reaches. This run is one ``make
signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a clone of commit
f3f62dc with an empty build folder, started at 14:58. That commit also runs
the top's sign-off beside the layout's checks, in place of one after the
other.

Tile
----

The tile's stages repeated r20's exactly: its final DEF and netlist have
the same checksums, and its sign-off figures are the same.
``SIGNOFF PASS fec_tile: 27 passed`` with ``--record`` (build/signoff/fec_tile),
which left runs/signoff.csv unchanged, and its release run (``signoff run
signoff/fec_tile.toml --release -j 4``, build/signoff/fec_tile.release, beside
the top's routing) ended in ``SIGNOFF PASS fec_tile: 28 passed`` with the
record check passing.

Top
---

============== =========== =========== =========== ===========
stage          setup SS    TNS SS      hold FF     hold SS
============== =========== =========== =========== ===========
clock tree     +5.4 ps     0.0 ps      +21.2 ps    +33.8 ps
global route   -2.3 ps     -2.3 ps     +3.0 ps     +29.5 ps
slew repair    +0.5 ps     0.0 ps      +3.0 ps     +29.5 ps
routed         +12.0 ps    0.0 ps      -18.8 ps    +1.0 ps
ECO            +12.0 ps    0.0 ps      -13.8 ps    +14.2 ps
final (flow)   +12.0 ps    0.0 ps      +0.6 ps     +26.1 ps
============== =========== =========== =========== ===========

The tree and global route stages repeated the trial of 9f30f6d on r19's
tile (runs/r20_release_1_1_second.rst). Routing took 47.4 min at 12 threads
and 22.8 GB and ended with 0 violations. The top's cell area is 5,698.6
um2, 63,210 cells (r20: 5,656.0 um2, 62,621).

The routed and ECO rows are wrong on hold. The ECO scripts read the SPEF
after the SDC, whose port delays take their reference register from the
clock arrivals at the time it is read, so they counted the stream inputs
from a register 14.5 ps earlier at FF than the one that sign-off and the
final report take (330.5 against 316.0 ps). Their worst path was
s_axis_tdata[125] into ingress/in_data[125] at -13.8 ps, which reads +0.7
ps with the SPEF read first. Read that way the routed database misses hold
at FF by 8.4 ps, and the ECO's eleven threshold-voltage swaps for hold
covered those paths too, so the final database met hold at +0.6 ps.

Hold buffers, counted by ``flow/check/hold_buffers.tcl``:

================================ ======= ======= ======= =======
pin served                       r20     r20     r21     r21
                                 tree    grt     tree    grt
================================ ======= ======= ======= =======
top: scan inputs (SI)            4,972   4,976   5,474   5,478
top: port input buffers          979     979     979     979
top: D pins in ingress           629     629     629     629
top: SRAM inputs                 154     154     154     154
top: other D pins and logic      1,581   1,599   1,670   1,691
top: all                         8,315   8,337   8,906   8,931
================================ ======= ======= ======= =======

The 591 more buffers at the tree stage are the wider margin on the flops
that the tiles' outputs reach, most of them on the scan inputs of the
chains' ends and register_file's D pins. The tile's counts equal r20's.

Sign-off
--------

The top's sign-off with ``--record`` (build/signoff/baddeck_fec, 62 min at
``-j 8``, beside the layout's checks) passed every check and wrote the
top's row of runs/signoff.csv:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2011 s
   PASS  clocks       16 of 16 items passed, 2500 s
   PASS  ir           2 of 2 items passed, 3212 s
   PASS  routing      6 of 6 items passed, 3700 s
   SIGNOFF PASS baddeck_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================ ==================== ====================
top figure                   r20 (sign-off)       r21 (sign-off)
============================ ==================== ====================
setup at SS                  +31.0 ps             +12.0 ps
hold at SS, TT, FF           +19.8, +9.1, +0.6    +26.1, +13.9, +0.6
port register skew, SS/TT/FF 38.5, 24.4, 24.8 ps  29.2, 26.0, 34.8 ps
clock pin slew at TT         52.3 ps              52.3 ps
static drop VSS, VDD         1.43%, 0.93%         1.41%, 0.95%
slew at the tiles' inputs    71.3 ps at SS (80)   71.0 ps at SS (80)
power in the workload, TT    173.4 mW             173.4 mW
cell area (sign-off)         5,078.9 um2          5,121.6 um2
wire length                  729,037 um           728,028 um
mutants, control             29 of 30, 16 of 20   29 of 30, 16 of 20
coverage, lines and branches 100%, 99.7%          100%, 99.7%
============================ ==================== ====================

The worst setup path is tile 0's exchange_out_tile[0] into
exchange_centre/in_round[80]. The make ended with an error, because flat
timing and one of its bad inputs failed (below), after 219.9 minutes in all.

Checks
------

The make ran the layout's checks beside the top's sign-off, and they took
about half an hour. The design checks pass at both levels, the scan shift
simulation passes through every chain of both levels, and the workload on
the final netlists gives 111.533 Gb/s, 261 cycles of latency with a spread
of 0, and at most 3 cycles for the 470 uncontended exchange messages. Flat
timing now meets hold at FF, and misses its clock skew bar at SS:

.. code-block:: text

   func_SS: setup worst slack (ps)       2.5   >= 0     pass
   func_SS: hold worst slack (ps)       26.1   >= 0     pass
   func_SS: clk skew (ps)              102.3   <= 100.0 FAIL
   func_FF: hold worst slack (ps)        0.6   >= 0     pass
   func_FF: clk skew (ps)               73.3   <= 100.0 pass
   shift_SS: hold worst slack (ps)      26.1   >= 0     pass
   shift_FF: hold worst slack (ps)       0.6   >= 0     pass

The paths from tile 15 into register_file/failed_terms that missed in r20
now meet hold at FF, and the worst hold path at FF is the scan path from
egress/mask[119] into egress/mask[126] (+0.6 ps). This was the fourth
attempt at flat hold at FF (r18 -13.3 ps, r19 -4.7 ps, r20 -7.1 ps).

``flat-timing-bad`` refused the clock at 1.2 GHz, but not tile 8 clocked
45 ps late at FF: that session read 97.6 ps of skew, under the bar, and
failed on hold alone. The input was calibrated on r17, where the tiles'
registers were among the latest sinks; since r20 they are not. The same
had happened in r20 (86.4 ps), and its record said wrongly that every bad
input was refused. ``flat-spef-bad``, ``scan-bad`` and ``flow-check-bad``
refused their inputs.

Clock skew at SS
----------------

The flat check's earliest sink is ingress/word_flag[48] (522.3 ps, r20:
543.9 ps) on the band's leaf 1, and its latest egress/mask[126] (624.6 ps,
r20: 605.9 ps) on the core's leaf 47. The tree stage's clock report is
the same as r20's, and both paths have the same cells in the same places.
Two long wires differ. Arrival at SS at the output of each stage, in ps:

.. code-block:: text

                                          r20     r21
   clk_trunk_1                          106.9   110.9
   clk_band_trunk_0  (133 um on)        208.1   193.3
   clkbuf_leaf_1_clk_band_root          542.7   521.1
   max_length17018                      388.5   394.9
   clk_delay_..._leaf_47_..._1_0 (160 um on)
                                        477.4   495.4
   clkbuf_leaf_47_clk_core_root         602.7   621.3

The wire from clk_trunk_1 into the band's trunk came 18.8 ps faster and the
wire from max_length17018 to leaf 47's delay stages 11.6 ps slower. The
router gave them other layers or detours, in a netlist that differs from
r20's by the 591 hold buffers of 9f30f6d. The tree stage balances on the
global route's estimate and cannot see this.

Commit d260ce0 adds a window to the ECO stage's skew step. It takes the
top's clock arrivals at SS as the flat check does (less the centre's lead
and the SRAMs' lag, a tile's registers at its pin plus its own insertion),
and while they spread over 80 ps it gives the leaf at the end farther from
the mean the faster or slower threshold-voltage twin of one of its own
stages at a time. The same commit makes the ECO scripts read the SPEF ahead
of the SDC, and sets the flat skew's bad input 110 ps late.

Those scripts were run from the ECO stage on a copy of this run's routed
database (8 threads, the tile's final views of this run), followed by the
final stage, the stream-out and flat timing at both corners:

.. code-block:: text

   slack: 5_4_eco_routed FF 198.0 0.0 -8.4 -27.9
   eco: 7 clock buffers swapped for the skew window, offset arrivals 522.3 to 601.3 ps at SS
   eco: 9 threshold-voltage swaps for hold
   slack: 5_4_eco_hold_swapped FF 200.7 0.0 0.7 0.0

========================= ============= =============
flat timing               r21           r21 with d260ce0's ECO
========================= ============= =============
setup at SS               +2.5 ps       +2.5 ps
hold at SS                +26.1 ps      +26.1 ps
hold at FF                +0.6 ps       +1.1 ps
clk skew at SS            102.3 ps      79.0 ps
clk skew at FF            73.3 ps       73.3 ps
flat-timing-bad, tile 8   97.6 ps       184.5 ps, refused
========================= ============= =============

The window took the seven stages of leaf 47 (its leaf buffer, five delay
stages and one split buffer) from LVT to SLVT. The worst hold path at FF in
flat timing is now tile 15's failed_count[0] into
register_file/failed_terms[75] (+1.1 ps).

The top's sign-off on that database, with its views and GDS made by hand
from the same scripts and this run's tile (``signoff run
signoff/baddeck_fec.toml -j 6``, 65 min, in a separate checkout), passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2820 s
   PASS  clocks       16 of 16 items passed, 3149 s
   SIGNOFF PASS baddeck_fec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +12.0 ps at SS, hold +26.1, +13.9 and +1.3 ps at SS, TT and FF
(the worst at FF from s_axis_tdata[125] into ingress/in_data[125]), the port
registers span 29.0, 26.0 and 34.9 ps, and the static drop and power are
this run's. The make's own stages have not built that database: a clean
``make signoff`` of d260ce0 should, since the tree, global route and routing
stages read the same inputs as here and repeated exactly from r20 to r21 at
the tile and from a trial to this run at the top's tree and global route.

The integration notes' figures (insertion, power by part, static drop,
scan chain lengths, the Liberty arcs against flat timing) were taken on
that database, its sign-off run and views made by hand from
``flow/final_views.tcl``, and this run's tile.

Not done in this run: the top's release run. The release needs one clean
``make signoff`` of d260ce0 or later.

r20: release 1.1, second clean build
====================================

Run r19's top failed its sign-off only on the skew of its port registers
(82.1 ps at SS against 50 ps), and flat timing missed its clock skew bar
from the same cause and hold at FF by 4.7 ps on one scan path. Commit
6e38c6d split the clock leaves again after the far-sink check, and 9620ea7
widened the tree stage's hold margin to the flops that the tiles' scan
outputs reach. This run is one ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clone of commit 03364b3 with an empty build
folder, started at 08:59 and alone on the machine apart from a dry run of
CI on the same commit and the runs named below.

Tile
----

The tile's stages repeated r19's exactly: its final DEF and netlist have
the same checksums. ``SIGNOFF PASS fec_tile: 27 passed`` with ``--record``
(build/signoff/fec_tile), which left runs/signoff.csv unchanged, and its
release run (``signoff run signoff/fec_tile.toml --release -j 4``,
build/signoff/fec_tile.release) ended in ``SIGNOFF PASS fec_tile: 28
passed`` with the record check passing. Its hold buffers equal r19's.

Top
---

============== =========== =========== =========== ===========
stage          setup SS    TNS SS      hold FF     hold SS
============== =========== =========== =========== ===========
clock tree     +5.4 ps     0.0 ps      +21.2 ps    +33.8 ps
global route   +3.6 ps     0.0 ps      +11.3 ps    +37.8 ps
slew repair    +3.6 ps     0.0 ps      +11.3 ps    +37.8 ps
routed         +31.0 ps    0.0 ps      -1.7 ps     +18.5 ps
ECO            +31.0 ps    0.0 ps      +0.6 ps     +19.8 ps
final (flow)   +31.0 ps    0.0 ps      +0.6 ps     +19.8 ps
============== =========== =========== =========== ===========

Global route had no overflow (798,145 um), and the slew repair found no pin
over its limit in its first round. Routing took 66.6 min at 12 threads and
23.0 GB and ended with 0 violations. The ECO stage swapped one cell
(place15807, BUFx3 from LVT to RVT) for the one path that routing had left
at -1.7 ps at FF. The worst hold path of the final database at FF is a scan
path from ingress/word_data[138] into egress/provided[106] (+0.6 ps). The
top's cell area is 5,656.0 um2, 62,621 cells (r19: 5,717.9 um2, 63,369).

The split after the far-sink check gave the stream port registers their
delay stages. At the tree stage the port group spans 618.6 to 643.6 ps at
SS (r19: 531.2 to 644.6 ps), and in the final database 545.2 to 581.6 ps
(r19: 496.6 to 623.1 ps). Mean late arrival at SS, in ps (a tile's
registers come 242.0 ps after its pin):

============= ============ ============ ============ ================
group         tree stage   final        from aim     r19, from aim
============= ============ ============ ============ ================
tile regs     634.2        552.0        0            0
SRAM pins     531.2        518.5        +6.5         +7.9
port regs     631.2        565.8        +13.8        +8.1
band          584.4        565.2        +13.2        +0.4
centre        697.9        666.0        +29.0        +20.3
core          605.9        566.1        +14.1        +14.0
============= ============ ============ ============ ================

Hold buffers
------------

Counted by ``flow/check/hold_buffers.tcl``. The tile's counts equal r19's
(3,960 at the tree stage, 4,007 after global route).

================================ ======= ======= ======= =======
pin served                       r19     r19     r20     r20
                                 tree    grt     tree    grt
================================ ======= ======= ======= =======
top: scan inputs (SI)            5,097   5,097   4,972   4,976
top: port input buffers          1,070   1,070   979     979
top: D pins in ingress           725     725     629     629
top: SRAM inputs                 181     181     154     154
top: other D pins and logic      1,969   1,969   1,581   1,599
top: all                         9,042   9,042   8,315   8,337
================================ ======= ======= ======= =======

Sign-off
--------

The top's sign-off with ``--record`` (build/signoff/baddeck_fec, 94 min at
``-j 8``) passed every check and wrote the top's row of runs/signoff.csv:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2833 s
   PASS  clocks       16 of 16 items passed, 3326 s
   PASS  ir           2 of 2 items passed, 4708 s
   PASS  routing      6 of 6 items passed, 5424 s
   SIGNOFF PASS baddeck_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================ ==================== ====================
top figure                   r19 (sign-off)       r20 (sign-off)
============================ ==================== ====================
setup at SS                  +26.8 ps             +31.0 ps
hold at SS, TT, FF           +24.2, +14.1, +0.1   +19.8, +9.1, +0.6
port register skew, SS/TT/FF 82.1, 59.9, 47.3 ps  38.5, 24.4, 24.8 ps
clock pin slew at TT         52.3 ps              52.3 ps
static drop VSS, VDD         1.38%, 0.95%         1.43%, 0.93%
slew at the tiles' inputs    66.9 ps at TT (80)   71.3 ps at SS (80)
power in the workload, TT    173.9 mW             173.4 mW
cell area (sign-off)         5,140.8 um2          5,078.9 um2
wire length                  729,145 um           729,037 um
mutants, control             29 of 30, 16 of 20   29 of 30, 16 of 20
coverage, lines and branches 100%, 99.7%          100%, 99.7%
============================ ==================== ====================

The worst setup path is tile 0's exchange_out_tile[0] into
exchange_centre/in_round[82], and the worst hold path at every corner the
scan path from ingress/word_data[138] into egress/provided[106]. The port
registers' earliest clock at SS is register_file/frames[16] at 507.1 ps
against a mean of 545.6 ps.

Checks
------

The layout checks were run by hand in the same checkout beside the top's
sign-off (``make`` of each check, with their processes marked to go first
under memory pressure). The make's own pass over them after the sign-off
gave the same results (design checks, scan shift, workload figures, flat
timing in func with -7.1 ps at FF, and the bad inputs as below) and was
stopped in its flat sessions of shift mode when these records were
written. The design checks pass at both levels (SLVT 2.1% in the tile and 0.3% at the
top). The scan shift simulation passes through the 4 chains of the tile and
the 9 of the top (10,291 or 10,292 flops on chains 0 to 7, 83 on chain 8).
The workload on the final netlists gives 111.533 Gb/s, 261 cycles of latency
with a spread of 0, and at most 3 cycles for the 470 uncontended exchange
messages. The bad inputs of the layout checks were refused but one:
``flat-timing-bad`` refused the clock at 1.2 GHz, but with tile 8 clocked
45 ps late its session read 86.4 ps of skew at FF and failed on hold
alone, so the check reported a failure that was not on the skew bar
(``flat-timing-bad: the check failed, but not on the skew bar at FF``).
This was found in run r21, where the same input read 97.6 ps; the input
was then made 105 ps late (see runs/r21_release_1_1_third.rst). Flat
timing:

.. code-block:: text

   func_SS: setup worst slack (ps)       2.5   >= 0     pass
   func_SS: hold worst slack (ps)       19.8   >= 0     pass
   func_SS: clk skew (ps)               83.7   <= 100.0 pass
   func_FF: hold worst slack (ps)       -7.1   >= 0     FAIL   4 endpoints
   func_FF: clk skew (ps)               62.3   <= 100.0 pass
   shift_SS: hold worst slack (ps)      19.8   >= 0     pass
   shift_FF: hold worst slack (ps)      -7.1   >= 0     FAIL   the same 4 endpoints

The clock skew now meets its bar at both corners (r19: 151.5 and
113.1 ps). The four hold misses at FF all end on register_file/failed_terms,
from tile 15:

.. code-block:: text

   tile[15] failed_count[1]           -> register_file/failed_terms[76] D   -7.1 ps
   tile[15] failed_count[0]           -> register_file/failed_terms[75] D   -2.7 ps
   tile[15] exchange_queue/entry_round[20]
                                      -> register_file/failed_terms[71] SI  -1.4 ps
   tile[15] failed_count[2]           -> register_file/failed_terms[77] D   -0.4 ps

Two causes. The tree stage's wider margin for the error of the tile's
output arcs covered only the exchange and scan outputs, and failed_count
reaches register_file through an output buffer of the tile and a wire,
with no cell of the top between: its view's arc is slower than the tile's
own path, so the top's repairs read it with room to spare. And the flops
that end the chains are both fed by a tile's scan output and counted among
the scan paths between groups, whose 15 ps setting came later in the script
and replaced the 25 ps. Commit 9f30f6d gives every flop that any tile
output reaches the 25 ps margin, and each flop the widest margin of its
kinds. At the tree stage on this run's tile 833 flops take it (504 here),
at an unchanged setup slack of +5.4 ps and 591 cells more. Taken on to
global route in a separate checkout with the same tile, that top reads
+0.5 ps of setup at SS after the slew repair and +3.0 ps of hold at FF
(r19: +0.7 and +3.9 ps, r20: +3.6 and +11.3 ps at the same stage).
It was not routed. The top has to be rebuilt from its tree stage.

The top's Liberty arcs at the stream and APB ports against flat timing of
the same ports (``make port-arcs`` in the same checkout, after the layout
checks), in ps from the clock edge at the clock pin, view then flat:

.. code-block:: text

   s_axis_tdata           setup  FF       128    -200.7    -177.2    -26.3 to  -20.2
   s_axis_tdata           hold   FF       128     287.0     309.7    -26.8 to  -20.7
   m_axis_tdata           max    FF       128     558.4     579.4    -20.9 to  -13.8
   m_axis_tdata           min    FF       128     409.9     371.5     37.9 to   59.2
   APB inputs             hold   FF        47      26.1      33.5     -8.3 to   -6.1
   APB outputs            min    FF        34     150.3     126.1     24.2 to   35.4

As on release 1.0, the view is optimistic at every input in both setup and
hold, and its one clock-to-output arc is later than the earliest flat
clock-to-output. These figures are not in the integration notes, because
the top is to be rebuilt.

Not done in this run: the top's release run, and the integration notes'
figures.

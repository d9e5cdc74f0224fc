r09: the tile with a wider hold margin
======================================

Run: the tile from its floorplan to its views on the frozen RTL (commit
6f341a2), with the pins placed from the tile's pin file and a hold margin of
16 ps in place of 8 ps (commit e4f6c1c), then the whole sign-off run
``signoff run signoff/fec_tile.toml --record`` (build/signoff/fec_tile.r09).
The floorplan and the pins came out identical to r07's.

Flat timing of the top read hold inside a tile a few ps worse than the tile
alone, and r07 left only +2.8 ps at FF, so the tile's hold repair now aims at
16 ps. Sign-off gives +9.9 ps at FF. The margin cost hold buffers and 12 ps
of setup:

===================== ================== ==================
figure                r07                r09
===================== ================== ==================
hold margin (flow)    8 ps               16 ps
hold buffers          1,402 and 110      3,647 and 52
setup at SS           +20.9 ps           +12.5 ps
hold at FF            +2.8 ps            +9.9 ps
hold at TT            not kept           +18.2 ps
cell area             5,492 um2          5,652 um2
power (workload, TT)  7.55 mW            7.58 mW
IR drop               0.12%              0.14%
clock skew            28.5 ps            28.9 ps
detailed routing      35 min             54 min on 4 threads
===================== ================== ==================

Hold buffers are counted after the clock tree and after global routing.
Detailed routing ended with no marker. The ECO stage found no setup miss.

The tile's views now also state its insertion from the clk pin to its
registers, one file a corner (``fec_tile_<corner>.clock``), for the top's
tree:

======= ============= ============== =============
corner  late mean     early mean     late range
======= ============= ============== =============
SS      250.4 ps      216.8 ps       231 to 265 ps
TT      188.4 ps      163.6 ps       174 to 200 ps
FF      153.0 ps      133.4 ps       141 to 163 ps
======= ============= ============== =============

Sign-off: ``SIGNOFF PASS fec_tile: 27 passed``, with setup +12.5 ps at SS,
hold +9.9 ps at FF, mutants 28 of 30 and 19 of 20 in control logic (the
tile's own testbench added since r07 catches three more), coverage 100% of
lines and branches, DRC and LVS clean, IR drop 0.14%. The run wrote the
tile's row of runs/signoff.csv.

r07: the tile after the grant register's move
=============================================

Run: the tile from synthesis to GDS on the RTL of commit 6f341a2, in which
each source's grant register sits in the exchange centre and exchange_grant
takes the tile's ordinary input budget of 60%, then the ECO stage and the
whole sign-off run ``signoff run signoff/fec_tile.toml --record``.

============== =========== =========== =========== ===========
stage          setup SS    TNS SS      hold FF     overflow
============== =========== =========== =========== ===========
clock tree     +5.5 ps     0.0 ps      +5.8 ps     n/a
global route   -1.9 ps     -1.9 ps     +6.5 ps     0
routed         -4.1 ps     -4.1 ps     +0.6 ps     0
ECO            +21.5 ps    0.0 ps      +0.6 ps     n/a
final (flow)   +20.1 ps    0.0 ps      +2.8 ps     0
sign-off       +20.9 ps    0.0 ps      +2.8 ps     n/a
============== =========== =========== =========== ===========

The only miss after routing was the stale bit of component 3 in the decode
bank, -4.1 ps at SS. The ECO stage gave the 15 cells of that path their SLVT
twins and left every wire in place.

=============================== ==========================================
figure                          value
=============================== ==========================================
cells placed                    40,286 before fill (38,682 synthesized,
                                4,823 flops)
cell area, utilization          5,523 um2, 61.9% of the core
SLVT share                      931 of 40,286 cells, 2.3%
hold buffers (tree, route)      1,402 and 110
router markers                  0
detailed routing                35 min, 14.1 GB on 8 threads
Berlekamp-Massey loop           +75.9 ps into the unit, +58.8 ps through
                                it, at SS after extraction
clock latency, skew, slew       283 ps, 28.5 ps, 28.6 ps at SS
port register skew              13.9 ps
power (workload, typical)       7.55 mW, of which 2.60 mW clock
static IR drop                  0.12% (limit of the tile's share 0.5%)
mutants, coverage               28 of 30 and 16 of 20; 100% of lines and
                                branches
=============================== ==========================================

The first sign-off run of this layout failed routing, DRC and LVS: 15,447
minimum-area markers on M2, 3,508 corner-spacing markers on M3 and a wire
missing from the GDS. The ECO stage had extracted the wires and written its
database in one session, and extraction drops the router's patches from the
database in memory. Extraction now runs in a session of its own
(flow/extract.tcl), and the run below is on the layout built that way.

The whole sign-off run on that layout (build/signoff/fec_tile.r07b) passed
every check of the design: function, equivalence, crossings, timing in both
modes at all corners (setup +20.9 ps at SS, hold +2.8 ps at FF, shift hold
+2.8 ps at FF), electrical, clocks, routing, grid, IR drop, DRC (no marker
outside the stock blocks' classes) and LVS. Its verdict was FAIL only on the
two rows that signoff/pending still held from run r05 (the slack miss and the
missing record), which sign-off asks to remove once nothing fails under
them. They were removed, the run wrote runs/signoff.csv (``--record``), and
run r07c repeated the whole run without them (build/signoff/fec_tile.r07c):
``SIGNOFF PASS fec_tile: 27 passed; not applicable: frozen, macros, antenna,
rebuilt, levels, goals, faults``.

Project checks on this layout: the scan shift simulation passes (chains of
1,205, 1,206, 1,206 and 1,206 flops, all intact), and the design check
passes with 2.3% SLVT. The picture runs/tile_routed.png is unchanged from
run r05 in kind and was not renewed.

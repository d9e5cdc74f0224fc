r05: first full pass of the tile
================================

Run: the tile from placement through scan stitching, clock tree, repair at SS
and FF, global and detailed routing, fill and GDS (flow/backend.mk), then the
whole sign-off run ``signoff run signoff/fec_tile.toml`` into
build/signoff/fec_tile, on the RTL of commit 60a5c8a.

============== =========== =========== =========== ===========
stage          setup SS    TNS SS      hold FF     overflow
============== =========== =========== =========== ===========
clock tree     -11.3 ps    -11.3 ps    0.0 ps      n/a
global route   -17.8 ps    -38.9 ps    -0.5 ps     0
final (flow)   -10.4 ps    -10.4 ps    -0.1 ps     0
sign-off       -9.1 ps     -9.1 ps     +0.1 ps     n/a
============== =========== =========== =========== ===========

Detailed routing ended with no violations, and the sign-off checker found no
router marker and no DRC beyond the stock blocks' classes. Every other figure
of the sign-off run:

=============================== ==========================================
figure                          value
=============================== ==========================================
cells placed                    39,218 (38,712 synthesized, 4,824 flops)
cell area, utilization          5,495 um2, 61.8% of the core
wire length, vias               181,449 um, 421,418
clock latency, skew, slew       262 ps, 29 ps, 26.5 ps
power (workload, typical)       7.49 mW, of which 2.54 mW clock
static IR drop                  0.132% (limit 0.5%)
mutants, coverage               28 of 30 and 16 of 20; 100% lines and branches
=============================== ==========================================

The verdict was FAIL on three items. The structure check found test_mode
unread: nothing inside the tile reads it, because the tile has no reset
synchronizer or test multiplexer. It is now listed under [[allow]] with that
reason. The slack check found one endpoint at -9.1 ps, exchange_grant into its
boundary register (grant_q). The tile's budget lets the grant arrive at 85% of
the period, and after a clock insertion of 262 ps the input buffer and setup
no longer fit. The record check failed because runs/signoff.csv has no row
yet. The last two stand in signoff/pending. The fix for the grant is either a
smaller budget for the tile, paid for on the top's side, where the same path
already misses at placement (run r04), or a registered grant, which changes
the exchange protocol. It has not been made.

Not run on this layout: the project's own scan flush, four-state simulation
and clock-slew scripts.

The picture runs/tile_routed.png is build/flow/fec_tile/final.png, written by
flow/picture.py from the GDS, reduced to 640 pixels and 32 colours.

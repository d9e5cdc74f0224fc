r01: first synthesis of both levels
===================================

Run: ``make tile-synth top-synth`` (flow/synth.tcl, ASAP7 LVT with SLVT where
ABC needs it, SS Liberty), at commits c4a9911 (CHIEN_P = 32) and 196c468
(CHIEN_P = 24).

================= ========= ========= =====================================
level             cells     flops     estimate
================= ========= ========= =====================================
fec_tile, P = 32  40,026    4,941     24,000
fec_tile, P = 24  38,712    4,824     24,000
baddeck_fec       27,502    2,930     16,000 (own cells, tiles and SRAMs
                                      as black boxes)
================= ========= ========= =====================================

The tile's largest modules at P = 24 (synth_stat.txt):

==================== ======
module               cells
==================== ======
tile_decode_bank     8,097
flip_lists           7,519
commit_control       4,418
tile_receive_bank    4,310
berlekamp_massey     3,858
chien_search         3,441
exchange_queue       2,013
error_evaluator      1,459
forney_check         1,358
==================== ======

CHIEN_P moves only the Chien search, so the lowest accepted value, 24, brings
the tile nearest its estimate, and it was chosen. The tile still exceeds the
estimate by 61%, because the two banks of state for 16 components (syndromes,
four erasure slots, six flip-list entries, trackers) were not in it. The top
exceeds its estimate by 72%, most of it in the per-tile lane networks of
ingress (about 11,000 cells) and egress (about 8,400). Neither level was
padded or cut. Both stay within the size bar of sign-off (1.5 times the
planned 48,000 and 32,000 cells).

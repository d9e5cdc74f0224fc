Runs
====

Every run that decided something, at both levels. Timing is at SS (0.63 V,
100 C) with 5% derates and 30 ps of setup uncertainty; before the clock tree
the clocks are ideal. Areas are standard-cell areas without fill or taps.

=== ========================= =========== ============ ======== ========= ========= ========== ============ =========== ========== ====================
id  run                       level       stage        WNS (ps) TNS (ps)  hold (ps) overflow   DRC          hold bufs   clk (ps)   area
=== ========================= =========== ============ ======== ========= ========= ========== ============ =========== ========== ====================
r01 first synthesis, P = 32   fec_tile    synthesis    n/a      n/a       n/a       n/a        n/a          n/a         n/a        40,026 cells
r01 first synthesis, P = 24   fec_tile    synthesis    n/a      n/a       n/a       n/a        n/a          n/a         n/a        38,712 cells
r01 first synthesis           baddeck_fec synthesis    n/a      n/a       n/a       n/a        n/a          n/a         n/a        27,502 own cells
r02 model, workload frames    model       decode       n/a      n/a       n/a       n/a        n/a          n/a         n/a        8 of 8 frames clean
r03 tile placement            fec_tile    detail place +4.2     0.0       not run   not run    n/a          n/a         ideal      5,308 um2, 59.3%
r04 top placement             baddeck_fec detail place -42.7    -266.9    not run   not run    n/a          n/a         ideal      4,427 um2, 63.0% [1]_
r05 tile first full pass      fec_tile    sign-off     -9.1     -9.1      +0.1      0          0 / 0        not kept    not kept   5,495 um2, 61.8%
r06 top first full pass       baddeck_fec sign-off     -83.4    -371.0    -33.9     0          0 / not run  not kept    not kept   5,150 um2, 63.3% [1]_
r07 tile, grant in the centre fec_tile    sign-off     +20.9    0.0       +2.8      0          0 / 0        not kept    283        5,492 um2, 61.9%
r08 top on the frozen RTL     baddeck_fec sign-off     -15.8    -16.7     -21.8     0          0 / 2,517    3,197+1,395 573, 705   5,064 um2, 63.5% [1]_
r09 tile, hold margin 16 ps   fec_tile    sign-off     +12.5    0.0       +9.9      0          0 / 0        3,647+52    281        5,652 um2, 63.7%
r10 top, clock by groups      baddeck_fec global route -34.7    -204.6    -28.8     0          not run      3,442+584   n/a        stopped in routing [1]_
r11 top, balanced on routes   baddeck_fec sign-off     +12.2    0.0       -26.3     0          6 / 0        3,287+249   611, 683   5,183 um2, 63.5% [1]_
r12 top, calibrated balance   baddeck_fec sign-off     -9.7     -9.7      -14.9     0          7 / 0        6,058+19    560, 676   5,392 um2, 63.6% [1]_
r13 top, heads at their pins  baddeck_fec sign-off     +9.7     0.0       +0.7      0          6 / 0        6,998+101   564, 679   5,462 um2, 63.6% [1]_
r14 r13 with slew, skew ECO   baddeck_fec sign-off     +9.7     0.0       +0.7      0          6 / 0        6,998+101   564, 679   5,462 um2, 63.6% [1]_
r15 clean rebuild, tile       fec_tile    sign-off     +12.5    0.0       +9.9      0          0 / 0        3,647+52    281        5,652 um2, 63.7%
r15 clean rebuild, top        baddeck_fec sign-off     +9.7     0.0       +0.7      0          6 / 0        6,998+101   564, 679   5,462 um2, 63.6% [1]_
r16 stand-back rule, tile     fec_tile    sign-off     +2.6     0.0       +10.2     0          0 / 0        2,405+166   271        5,873 um2, 66.2%
r16 stand-back rule, top      baddeck_fec global route -115.8   -819.7    +5.8      0          not run      not kept    n/a        stopped in routing [1]_
r17 top, chain order, slew    baddeck_fec sign-off     +9.1     0.0       +2.6      0          7 / 0        6,939+2     545, 655   5,445 um2, 63.6% [1]_
r18 outlines at 58%, tile     fec_tile    sign-off     +2.5     0.0       +10.7     0          0 / 0        3,960+47    242        5,906 um2, 64.1%
r18 outlines at 58%, top      baddeck_fec final (flow) -5.9     -5.9      +0.1      0          0 / see rec. 7,637+9     547, 684   5,575 um2, 63.9% [1]_
r19 clean rebuild, tile       fec_tile    sign-off     +2.5     0.0       +10.7     0          0 / 0        3,960+47    242        5,906 um2, 64.1%
r19 clean rebuild, top        baddeck_fec sign-off     +26.8    0.0       +0.1      0          0 / 0        9,042+0     548, 682   5,718 um2, 64.0% [1]_
r20 clean rebuild, tile       fec_tile    sign-off     +2.5     0.0       +10.7     0          0 / 0        3,960+47    242        5,906 um2, 64.1%
r20 clean rebuild, top        baddeck_fec sign-off     +31.0    0.0       +0.6      0          0 / 0        8,315+22    546, 701   5,656 um2, 64.0% [1]_
r21 clean rebuild, tile       fec_tile    sign-off     +2.5     0.0       +10.7     0          0 / 0        3,960+47    242        5,906 um2, 64.1%
r21 clean rebuild, top        baddeck_fec sign-off     +12.0    0.0       +0.6      0          0 / 0        8,906+25    539, 690   5,699 um2, 64.0% [1]_
r22 release 1.1, tile         fec_tile    sign-off     +2.5     0.0       +10.7     0          0 / 0        3,960+47    242        5,906 um2, 64.1%
r22 release 1.1, top          baddeck_fec sign-off     +12.0    0.0       +1.3      0          0 / 0        8,906+25    539, 686   5,699 um2, 64.0% [1]_
=== ========================= =========== ============ ======== ========= ========= ========== ============ =========== ========== ====================

Hold is the worst hold slack at FF. DRC gives the router's markers, then the
markers of the sign-off deck in classes beyond a stock block's (r08: M6.W.2
2,160 and V7.M7.EN.1 357); 0 means that the deck's check passed. Hold buffers
are those that the clock tree stage and the global route stage added. The
clock column gives the mean arrival of clk at the level's registers at SS,
from sign-off's clock report (r11 to r13: the port registers, from the
flow's final report), and at the top also the latest arrival at any
register, tiles' registers included, from the flat check. r11's slack is the
flow's final report; its router markers were mended in the ECO stage, as
were those of r12 and r13. The slack and hold of r12 to r14 are sign-off's;
r12's setup miss is a scan input, and the exchange request meets setup by
5.5 ps in r12 and 9.7 ps in r13 and r14. r14 is r13's routed database
through the ECO stage again, and signs off the top. r15 is one ``make
signoff`` from a clean checkout, which repeated r09's tile and r14's top
(runs/r15_clean_rebuild.rst). r16 and r17 carry the stand-back rule
(runs/r16_r17_standback_rule.rst). r18 sizes both outlines again at 58%
(runs/r18_outlines_at_58.rst); its tile's clock column is the mean from the
tile's slow view, its top is a first pass on the tile's second pass, and
its slack is the flow's final timing. r19 is one ``make signoff`` from a
clean checkout with the fixes of r18's misses (runs/r19_release_1_1.rst);
its tile repeats r18's, and its top fails only the port register skew.
r20 is one ``make signoff`` from a clean checkout with the clock leaves
split again (runs/r20_release_1_1_second.rst); both levels sign off, and
flat timing misses hold at FF by 7.1 ps. r21 is one ``make signoff`` from a
clean checkout with the tile-output margin widened
(runs/r21_release_1_1_third.rst); both levels sign off, flat timing meets
hold at FF and misses its skew bar at SS by 2.3 ps. r22 is one ``make
signoff`` from a clean checkout with the ECO stage's skew window
(runs/r22_release_1_1.rst); it repeats r21 through routing, both levels
sign off, every project check passes, and it is release 1.1.
"not kept" marks a figure whose log was
overwritten by a later run.

.. [1] Top utilization counts the sixteen tiles and three SRAMs as macros.

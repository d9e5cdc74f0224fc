r08: the top on the frozen RTL
==============================

Run: the top from synthesis to GDS on the RTL of commit 6f341a2 with the
views of the tile of run r07, leaf clusters of the top's tree at most 25 um
across (commit 70af3a9) and the ECO stage, then the whole sign-off run
``signoff run signoff/baddeck_fec.toml`` (build/signoff/baddeck_fec.r08) and
the project's own checks.

============== =========== =========== =========== ===========
stage          setup SS    TNS SS      hold FF     overflow
============== =========== =========== =========== ===========
clock tree     -91.2 ps    -3,414 ps   +1.5 ps     n/a
global route   -13.9 ps    -36.3 ps    -15.4 ps    0
routed         -33.2 ps    -279.9 ps   -21.8 ps    0
ECO            -15.8 ps    -15.8 ps    -21.8 ps    n/a
final (flow)   -15.8 ps    -18.0 ps    -21.8 ps    0
sign-off       -15.8 ps    -16.7 ps    -21.8 ps    n/a
============== =========== =========== =========== ===========

=============================== ==========================================
figure                          value
=============================== ==========================================
cells before fill               56,336
cell area, utilization          5,064 um2, 63.5% of the core with macros
die                             556.308 x 463.590 um, aspect 1.200
hold buffers (tree, route)      3,197 and 1,395
global route overflow           0, all layers (M2 11.0% used, M7 4.9%)
router markers                  0 after detailed routing
detailed routing                67 min, 22.3 GB on 10 threads
ECO                             390 cells to SLVT, no wire moved
=============================== ==========================================

With the grant register in the centre, the exchange grant no longer limits
the clock. The worst setup path is now the request itself, from a tile's
exchange_out_tile through the destination decode (an OR4 that drives the
requests of every arbiter, 230 ps), the arbiter and the message select into
centre register in_round[101]: -15.8 ps at SS after the ECO, one endpoint
left. The worst hold path runs from tile 6's flip_bits into egress
(provided[51]): the tile's clock pin is reached at 166 ps at FF and the
egress register at 463 ps, so the top's registers are clocked about 140 ps
after the tiles' own (whose insertion is about 160 ps at FF). That skew
between the macro tree and the register tree is the main open item of the
top, and it is what the flat check measures.

::

   325.4  325.4   clock network delay (propagated)
   399.7  725.2 v tile[0].fec_tile/exchange_out_tile[0] (fec_tile)
   230.1  978.5 v exchange_centre/_5709_/Y (OR4x2_ASAP7_75t_SL)
    63.2 1194.0 v exchange_centre/destination[12].arbiter/_228_/Y (AO33x2_ASAP7_75t_SL)
    46.5 1473.9 v exchange_centre/in_round[101]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                -15.8   slack (VIOLATED)

Sign-off verdicts, by class (build/signoff/baddeck_fec.r08), ending in
``SIGNOFF FAIL baddeck_fec (not signed off): 25 passed; failed: drc, slack,
clocks, electrical, record``:

=========== ================================================================
result      checks
=========== ================================================================
pass        lock, size, structure, design, equiv, rtl, bench, coverage,
            gatesim, mutants (28 of 30, 15 of 20 in control), placement,
            lvs, power, parasitics, corners, grid, crossings, constrained,
            exceptions, sdc, ir (1.78% against the top's 2.5%), macros,
            routing, levels, goals
fail        slack: setup -15.8 ps at SS (2 endpoints, the exchange request),
            hold -21.8 ps at FF (29 endpoints) and -1.4 ps at TT (1), tile
            flip_bits into egress, in both modes
fail        electrical: data slew up to 419.6 ps at SS against 320 ps, 29
            pins on long wires in the centre
fail        clocks: port register skew 67.0 ps at SS against 50 ps (22 of 395
            registers, 93 ps in r06), clock pin slew 145.4 ps at TT against
            60 ps (4 pins, 208 ps in r06)
fail        drc: M6.W.2 (2,160 markers, M6 wider than 640 nm) and V7.M7.EN.1
            (357), both in the top's grid at the centre of the die
fail        record: runs/signoff.csv has no row for the top yet
=========== ================================================================

Against run r06 the setup miss fell from 83.4 ps on 13 endpoints to 15.8 ps
on 2, the FF hold miss from 33.9 ps on 47 endpoints to 21.8 ps on 29, and
the ingress registers' clocks no longer differ by 156 ps. Every miss stands
in signoff/pending with its figure.

Project checks on this layout:

=================== ======================================================
check               result
=================== ======================================================
scan-top            9 chains intact, 10,033 or 10,034 flops on each clk
                    chain (387 or 388 of the top's own), 83 on pclk
top-final-check     pass: constraints, macros, supplies; SLVT 2,286 of 56,336
                    cells (4.1%)
flat-timing         fail: setup -20.9 ps at SS (2 endpoints, the exchange
                    request), hold -4.6 ps at SS (an input port), -26.0 ps
                    at FF (34 endpoints, tile to egress), clk skew 177.9 ps
                    (tile registers from 527.3 ps, top registers to
                    705.2 ps) against 100 ps; on r06 it read -115.5 ps,
                    -33.9 ps and 191.5 ps
=================== ======================================================

The picture runs/top_routed.png is flow/picture.py's picture of this GDS
(signal metal M2 to M7 and the outline), reduced with ImageMagick's
``convert -resize 640x -colors 32``.

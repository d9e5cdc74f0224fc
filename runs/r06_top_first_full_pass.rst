r06: first full pass of the top
===============================

Run: the top from placement through clock tree, repair at SS and FF, global
and detailed routing, fill and GDS, with the views of the routed tile of run
r05, then ``signoff run signoff/baddeck_fec.toml`` on the RTL of commit
7936f46 (the grant register still in the tile). The sign-off run was stopped
by the machine's memory limit after 18 checks, and the rest ran in a second
run with ``--only``, after the crossings were listed (see below).

============== =========== =========== =========== ===========
stage          setup SS    TNS SS      hold FF     overflow
============== =========== =========== =========== ===========
clock tree     -154.3 ps   -5,318 ps   -0.8 ps     n/a
global route   -89.3 ps    -1,058 ps   -22.7 ps    0
final (flow)   -83.4 ps    -371.0 ps   -33.9 ps    0
sign-off       -83.4 ps    -371 ps     -33.9 ps    n/a
============== =========== =========== =========== ===========

=============================== ==========================================
figure                          value
=============================== ==========================================
cells before fill               57,083 (27,502 synthesized)
cell area, utilization          5,150 um2, 63.3% of the core with macros
hold buffers (tree, route)      2,801 and 105
global route overflow           0, all layers (M2 11.1% used, M7 5.2%)
router markers                  0 after detailed routing
detailed routing                95 min, 21.4 GB on 8 threads
=============================== ==========================================

Setup misses on 13 endpoints, all the exchange grant: from one tile's
exchange_out registers through the request decode and the centre's arbiters
back to another tile's grant register. The top's part of that path alone is
729 ps (tile pin at 727.8 ps, grant at the far tile's pin at 1,456.7 ps), of
which 115 ps is the last unbuffered wire to tile 3. The tiles' clock pins
arrive 58 ps apart (298 ps at tile 0, 240 ps at tile 3), against the path.

::

   298.3  298.3   clock network delay (propagated)
   429.5  727.8 ^ tile[0].fec_tile/exchange_out_valid (fec_tile)
   149.8  927.1 ^ exchange_centre/_5815_/Y (AND4x2_ASAP7_75t_SL)
    99.5 1306.9 v exchange_centre/_5479_/Y (OR5x2_ASAP7_75t_SL)
   114.8 1456.7 v tile[3].fec_tile/exchange_grant (fec_tile)
                -83.4   slack (VIOLATED)

Hold misses at FF on 47 ingress registers. Neighbouring registers got clocks
156 ps apart after routing (in_data[30] at 319 ps, write_data[60] at 476 ps),
against 63 ps in the estimate after the clock tree. Their leaf nets span up to
50 um, the tree builder's own choice, and run on the crowded lower layers of
the north band. Hold repair at global route could not close them (RSZ-0064).

Sign-off verdicts, by class:

=========== ================================================================
result      checks
=========== ================================================================
pass        size, structure, design, bench, coverage, gatesim, placement,
            grid, mutants (28 of 30, 15 of 20 in control), lvs, macros,
            power, parasitics, corners, constrained, exceptions, sdc
fail, fixed crossings: 512 unlisted, all of the APB handshake. The top's
            configuration had no [[crossing]] entry. Listed since, and the
            check passes on this layout (7 of 7).
fail, fixed equiv and rtl: the tiles' scan_in pins, tied low in the RTL and
            joined to the chains after placement, differed. Held at 0 with
            scan_en since, and both pass on this layout.
fail        slack: setup -83.4 ps at SS (13 endpoints, the grant), hold
            -33.9 ps at FF (47 endpoints, ingress), -1.7 ps at SS and -9.1 ps
            at TT (scan paths in the centre's arbiters)
fail        electrical: clock slew at the inputs of leaf buffers, 365 ps at
            SS against the Liberty's 320 ps (61 pins)
fail        clocks: port register skew 93 ps against 50 ps (59 of 395 ingress
            registers), clock pin slew 208 ps at TT against 60 ps (2 pins)
=========== ================================================================

Not run on this layout: drc, ir and routing. The second run was stopped
during them to free memory for the routing of the next revision, whose
sign-off covers them. The lock check read no shared limits in this run, because the run was made
from a separate checkout; the limits files are those of the repository.

The grant path led to the RTL change of commit 6f341a2: the grant register
of each source now sits in the centre, and the path ends there. The hold and
clock misses led to smaller leaf clusters in the top's tree (commit 70af3a9).

Flat timing of this layout (the project's own check, after the run): setup
-115.5 ps at SS on the same grant path, hold -29.2 ps at SS from
s_axis_tdata[6] and -33.9 ps at FF, clk skew 191.5 ps over 80,291 sinks
(tile registers from 491 ps, ingress and egress registers up to 683 ps).

The picture runs/r06_top_routed.png is flow/picture.py's picture of this GDS
(signal metal M2 to M7 and the outline), reduced with ImageMagick's
``convert -resize 640x -colors 32``.

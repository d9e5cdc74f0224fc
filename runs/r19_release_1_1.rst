r19: the top rebuilt on the final tile, and release 1.1
=======================================================

Run r18's top, a first pass on the new die built on the tile's second pass,
failed its sign-off on one scan output path, the static drop on VSS and the
clock pin slew at TT, and flat timing missed on the exchange in both
directions. Its power of 50.75 mW had no explanation at the time. This run
finds the cause of each, fixes it in the flow, and rebuilds both levels
from a clean checkout with one ``make signoff``.

Causes and fixes
----------------

Power. The top's sign-off of r18 read its macros at 26.6 mW, the SRAMs
alone, against 148.4 mW in r17, whose report notes that each fec_tile
counts with the 7.608 mW of its own run. The tile's recorded run of r18
started after the top's sign-off and emptied build/signoff/fec_tile, so the
top found no tile run, counted each tile at nothing, and failed the levels
check for the same reason. The drop is an artefact of the order of the two
runs, and ``make signoff`` runs the tile's first.

Static drop on VSS. The worst cells of r18 (18.5 mV) sat at the west end of
the rows in the gap between buffers 0 and 1 (x from 275.8 um), and 3,493
rail points above 7 mV lay in the 25 um square at (275, 425) um, 1,132 more
west of buffer 0. The gap had VDD straps at 278.6, 281.3 and 286.7 um but
only one VSS strap, at 284.0 um, so those rows were 8 um from VSS and drew
their current along the 18 nm rails. Every M5 strap of the band lies on a
grid of 2.7 um, and no VSS strap of the regular set falls beside an SRAM's
halo. ``flow/pdn_top.tcl`` now puts one VSS strap half a grid step off the
grid just outside each SRAM side that faces rows: at 239.49, 277.29, 288.09
and 360.99 um on this die.

Clock pin slew at TT. ingress/write_data[97], [99], [102] and [108] lie west
of buffer 0, at x 237 to 239 um, on a leaf whose buffer stood east of it at
275.9 um. That leaf was made by the split of a net that also fed buffers,
which puts the new leaf at the centre of its sinks, after the check for
sinks far from their driver had run. The wire of 38 um, under the 40 um
limit, had to go round the SRAM, and the four pins read 101.7 ps at TT.
The split now runs first, a sink on the other side of an SRAM from its
driver counts as far, and the far sinks of one net within 10 um of each
other share one new leaf buffer.

Scan output setup. The path from tile 1's last chain to scan_out[0] ran
from the west column to the east half of the south edge, 339 ps of
buffered wire, and missed by 7.2 ps. Each top chain now ends on the top
flop nearest its scan_out pin (register_file/failed_terms flops in this
run), after the tiles' chains.

Flat setup into the tiles. The net from exchange_centre/grant[12] into
tile 12 was driven by a BUFx3 over about 200 um and reached the tile's pin
at 647 ps of slew at SS (sign-off's own parasitics). A tile's view takes
its input checks at a sharp edge and gives the pin no slew limit, so
neither the flow nor sign-off saw it, while flat timing read the slow edge
into the tile's input buffer and missed by 20.4 ps. Every input pin of
both levels' views now gets a ``max_transition`` of 80 ps
(``flow/final_views.tcl``), which the top's repairs and sign-off hold.

Flat hold into the centre. Sign-off read the path from tile 9's
exchange_out_index[3] into exchange_centre/in_index[39] at +2.45 ps at
FF, flat timing at -13.3 ps. The view's arc from clk to that output is one
table, 219.3 ps at 6 fF, which sign-off's early derate takes to 207.3 ps,
while the tile's own paths to it take 202.8 (shortest) to 211.9 ps
(longest) at 10 fF without derates, and flat timing read 191.2 ps with
them. Writing the view without the SDC's derates gave the same tables, so
``write_timing_model`` leaves derates out and takes a slower path. The
top's flops that a tile output reaches through logic alone (496 of the
centre's 497 flops) are now repaired at the tree stage with a hold margin
25 ps wider.

The run
-------

The build was ``make signoff SIGNOFF_JOBS=8`` in a clone of commit 72c47dd
with an empty build folder. The first start passed ``--release --record``
to both sign-offs, which the command refuses (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``),
so the make was started once more with ``--record`` only, and reused the
stages already built by their hashes. Its tile sign-off was then stopped by
mistake with the sub-make that held it, while the top's flow went on under
the top's own sign-off target, and ``make signoff-tile`` ran it again in the
same checkout. The release runs are separate runs of ``signoff run
--release`` on the same layouts.

Tile
----

The tile's stages repeated r18's third pass exactly: its final DEF and
netlist equal r18's line for line, and its recorded figures equal r18's row
of runs/signoff.csv, which the record run therefore left unchanged. The
views differ from r18's only in the new slew limit of the inputs.

Top
---

============== =========== =========== =========== ===========
stage          setup SS    TNS SS      hold FF     hold SS
============== =========== =========== =========== ===========
clock tree     +5.3 ps     0.0 ps      +21.0 ps    +33.8 ps
global route   -2.1 ps     -2.7 ps     +3.9 ps     +36.2 ps
slew repair    +0.7 ps     0.0 ps      +3.9 ps     +36.2 ps
routed         +26.8 ps    0.0 ps      -7.2 ps     +20.7 ps
ECO            +26.8 ps    0.0 ps      +2.3 ps     +24.2 ps
final (flow)   +26.8 ps    0.0 ps      +1.3 ps     +24.2 ps
============== =========== =========== =========== ===========

Against r18 (-58.1, -112.1, -131.1, -47.0, -11.2 and -5.9 ps of setup at
the same stages), setup stays within 2.1 ps of its limit from the tree
stage on, and the slew repair at global route found no pin over its limit
in its first round. Routing took 62.7 min at 12 threads and 22.6 GB.
The ECO stage's five threshold-voltage swaps for hold took the routed
database from -7.2 to +2.3 ps at FF. The top's cell area is 5,717.9 um2 (r18:
5,575), 63,369 cells, at 64.0% of the core with the tiles and SRAMs as
macros. A trial of the same commit's top with 8 threads (6 up to global
placement) reached the same slack to the tenth of a ps at the tree stage
and at global route, and was stopped in routing to leave memory for this
run.

The clock tree stage gave 15 sinks that lay more than 40 um from their
leaf driver or behind an SRAM 8 leaf buffers of their own. The clock
groups landed as below (mean late arrival at SS, in ps; a tile's registers
come 242.0 ps after its pin):

============= ============ ============ ============ ================
group         tree stage   final        from aim     r18, from aim
============= ============ ============ ============ ================
tile regs     634.4        556.9        0            0
SRAM pins     537.0        524.8        +7.9         -8.7
port regs     625.1        590.0        +8.1         -12.3
band          579.6        557.3        +0.4         -2.4
centre        696.7        662.2        +20.3        +12.6
core          606.1        570.9        +14.0        -6.0
============= ============ ============ ============ ================

Hold buffers
------------

Counted by ``flow/check/hold_buffers.tcl``. The tile's counts equal r18's.
At the top, the margin on the flops that tile outputs reach added about
700 buffers in the exchange centre, and the scan inputs took 460 more than
in r18:

================================ ======= ======= ======= =======
pin served                       r18     r18     r19     r19
                                 tree    grt     tree    grt
================================ ======= ======= ======= =======
tile: all                        3,960   4,007   3,960   4,007
top: scan inputs (SI)            4,633   4,639   5,097   5,097
top: port input buffers          1,085   1,085   1,070   1,070
top: D pins in ingress           683     683     725     725
top: SRAM inputs                 154     154     181     181
top: other D pins and logic      1,082   1,085   1,969   1,969
top: all                         7,637   7,646   9,042   9,042
================================ ======= ======= ======= =======

Sign-off
--------

The tile's sign-off with ``--record`` (build/signoff/fec_tile) ends in
``SIGNOFF PASS fec_tile: 27 passed``, and its release run
(``signoff run signoff/fec_tile.toml --release``, build/signoff/fec_tile.release)
in ``SIGNOFF PASS fec_tile: 28 passed``.

The top's sign-off with ``--record`` (build/signoff/baddeck_fec, 94 min)
passed 28 checks and failed one:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.082132 ns (at most 0.05), ingress/in_flag[50]$_DFF_P_/CLK
        at 0.4656, mean 0.5477; 28 of 404 port registers over
   fail port_skew/func/TT/clk: 0.059899 ns (at most 0.05), ingress/in_flag[50]$_DFF_P_/CLK
        at 0.369, mean 0.4289; 16 of 404 port registers over
   SIGNOFF FAIL baddeck_fec (not signed off): 28 passed; failed: clocks

============================ ==================== ====================
top figure                   r18 (sign-off)       r19 (sign-off)
============================ ==================== ====================
setup at SS                  -7.2 ps              +26.8 ps
hold at SS, TT, FF           +20.3, +10.9, +0.1   +24.2, +14.1, +0.1
static drop VSS, VDD         2.64%, 1.16%         1.38%, 0.95%
clock pin slew at TT         101.7 ps             52.3 ps
port register skew at SS     33.5 ps              82.1 ps
worst data slew at SS        under 320 ps         314 ps
slew at the tiles' inputs    not limited          66.9 ps at TT (80)
power in the workload, TT    50.75 mW (tiles 0)   173.9 mW
cell area                    n/a                  5,140.8 um2
wire length                  n/a                  729,145 um
mutants, control             n/a                  29 of 30, 16 of 20
============================ ==================== ====================

The port skew is a fault of this run's change to the clock tree stage.
The check for sinks far from their leaf driver, now run after the split of
mixed nets, gave eight leaves a near buffer for some of their sinks, which
left those leaves driving both sinks and a buffer. The balance delays
leaves only, so the delay stages went in front of the near buffers, and the
sinks that stayed on the leaf got none: ingress/in_flag[50] hangs on
clknet_leaf_10_clk_ports_root, which drives ten more port registers and
the first of two delay stages in front of clk_near_1. The order of r18 had hidden this,
since its split ran after the far check and took such leaves apart.
Commit 6e38c6d runs the split again after the far check. The top has to be
rebuilt from its clock tree stage and signed off again, then recorded and
released.

The record check wrote the top's figures into the run's own copy of
runs/signoff.csv. They are not committed, because the run did not pass.

Checks
------

The make's layout checks after the top's sign-off: the design checks pass
at both levels (SLVT 2.1% in the tile, 0.3% at the top), and the scan shift
simulation passes through all 4 chains of the tile and all 9 of the top
(chains 0 to 7 of 10,291 or 10,292 flops, 387 or 388 of them the top's).
Flat timing in func:

.. code-block:: text

   func_SS: setup worst slack (ps)       2.5   >= 0     pass
   func_SS: hold worst slack (ps)       24.2   >= 0     pass
   func_SS: clk skew (ps)              151.5   <= 100.0 FAIL
   func_FF: setup worst slack (ps)     207.2   >= 0     pass
   func_FF: hold worst slack (ps)       -4.7   >= 0     FAIL
   func_FF: clk skew (ps)              113.1   <= 100.0 FAIL

The exchange grant into tile 12 and the message paths from tile 9 into the
centre, r18's two misses, now meet setup and hold; the worst setup path is
inside tile 10 (its own +2.5 ps). The clock skew comes from the early port
registers above (insertion 471.6 ps at the earliest sink against 681.5 ps
at the latest, at SS). The hold miss is one path at FF from tile 15's
exchange_queue/entry_round[20] on its last scan chain into
register_file/failed_terms[71], the top flop that now ends chain 7: the
tree stage's wider hold margin covered only the tiles' exchange outputs,
and now covers their scan outputs as well. The shift sessions and the
workload figures on the netlists had not finished when these records were
written.

Not done in this run: the top's release run, and the integration notes'
figures.

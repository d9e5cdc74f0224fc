r22: release 1.1
================

Run r21 signed off both levels and met flat hold at FF, but flat timing
read 102.3 ps of clock skew at SS against its 100 ps bar, because two long
clock wires of the top had routed differently from r20. Commit d260ce0 gave
the top's ECO stage a window that holds the clock arrivals at SS, as the
flat check takes them, within 80 ps by threshold-voltage swaps on the end
leaves' own stages, and made the flat check's bad input for the skew bar
110 ps late. This run is one ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clone of commit 25910fc with an empty build
folder, started at 20:33. Since d260ce0 only documents and the pending list
have changed.

Tile
----

The tile's stages repeated r21's exactly: its synthesized netlist and final
DEF have the same checksums. ``SIGNOFF PASS fec_tile: 27 passed`` with
``--record`` (build/signoff/fec_tile), which left the tile's row of
runs/signoff.csv unchanged. Its release run (``signoff run
signoff/fec_tile.toml --release -j 4``, build/signoff/fec_tile.release, 21
min, beside the top's flow) ended in ``SIGNOFF PASS fec_tile: 28 passed``
with the record check passing.

Top
---

============== =========== =========== =========== ===========
stage          setup SS    TNS SS      hold FF     hold SS
============== =========== =========== =========== ===========
clock tree     +5.4 ps     0.0 ps      +21.2 ps    +33.8 ps
global route   -2.3 ps     -2.3 ps     +3.0 ps     +29.5 ps
slew repair    +0.5 ps     0.0 ps      +3.0 ps     +29.5 ps
routed         +12.0 ps    0.0 ps      -8.4 ps     +18.0 ps
ECO            +12.0 ps    0.0 ps      +0.7 ps     +26.1 ps
final (flow)   +12.0 ps    0.0 ps      +0.7 ps     +26.1 ps
============== =========== =========== =========== ===========

Every stage through routing repeated r21: the routed SPEF equals r21's but
for its date line, so the cells, hold buffers and wires are r21's
(8,906 hold buffers at the tree stage and 25 at global route, 728,028 um of
wire). Routing took 43.4 min at 12 threads and 23.1 GB and ended with 0
violations. The routed row now reads the SPEF before the SDC, and gives
r21's routed database the -8.4 ps at FF that its record found by hand.

The ECO stage did what the trial of d260ce0 on r21's routed database had
done, and its final DEF has the same checksum as that trial's, although the
trial ran at 8 threads and the make at 12:

.. code-block:: text

   eco: 2 clock buffers swapped for the scan heads
   eco: 7 clock buffers swapped for the skew window, offset arrivals 522.3 to 601.3 ps at SS
   eco: 1 threshold-voltage swaps for slew, 0 pins left over the limit
   eco: 9 threshold-voltage swaps for hold
   slack: 5_4_eco_hold_swapped FF 200.7 0.0 0.7 0.0

The window took leaf 47's leaf buffer, its five delay stages and one split
buffer from LVT to SLVT. The top's SLVT share is 0.4% (231 of 63,210
cells).

Sign-off
--------

The top's sign-off with ``--record`` (build/signoff/baddeck_fec, 62 min at
``-j 8``, beside the layout's checks) passed every check and wrote the
top's row of runs/signoff.csv (hold and power changed from r21's row):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2198 s
   PASS  clocks       16 of 16 items passed, 2530 s
   PASS  ir           2 of 2 items passed, 3375 s
   PASS  routing      6 of 6 items passed, 3752 s
   SIGNOFF PASS baddeck_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The make ended without error after 203.8 minutes.

Checks
------

Every check of ``make checks`` and every refusal of ``make checks-bad``
passed. The design checks pass at both levels, the scan shift simulation
passes through every chain of both levels (tile 4 chains of 1,235 to 1,239
flops, top 9 chains of up to 10,292), and the workload on the final
netlists gives 111.533 Gb/s, 261 cycles of latency with a spread of 0, and
at most 3 cycles for the 470 uncontended exchange messages. Flat timing:

.. code-block:: text

   func_SS: setup worst slack (ps)        2.5   >= 0     pass
   func_SS: hold worst slack (ps)        26.1   >= 0     pass
   func_SS: clk skew (ps)                79.0   <= 100.0 pass
   func_FF: hold worst slack (ps)         1.1   >= 0     pass
   func_FF: clk skew (ps)                73.3   <= 100.0 pass
   shift_SS: hold worst slack (ps)       26.1   >= 0     pass
   shift_FF: hold worst slack (ps)        1.1   >= 0     pass

The worst hold path at FF runs from tile 15's failed_count[0] into
register_file/failed_terms[75]. ``flat-timing-bad`` refused the clock at
1.2 GHz and tile 8 clocked 110 ps late at FF (184.5 ps of skew),
``flat-spef-bad`` the SPEF with a missing net, and ``scan-bad`` and
``flow-check-bad`` their damaged inputs.

Release runs
------------

The top's release run (``signoff run signoff/baddeck_fec.toml --release
-j 6``, build/signoff/baddeck_fec.release) was started once the layout's
checks had ended, beside the tail of the top's sign-off and the
integration figures, and took 82 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2642 s
   PASS  routing      6 of 6 items passed, 3732 s
   PASS  drc          3 of 3 items passed, 4888 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS baddeck_fec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal the recorded run's: setup +12.0 ps at SS, hold +1.3 ps at
FF, static drop 1.41%, power 173.4 mW, mutants 29 of 30 and 16 of 20. Both
levels therefore pass their release runs on r22's layout, and the pending
list is empty.

The integration notes' figures were taken on this layout with ``make
integration-figures`` (23 min): power by part, and the Liberty arcs against
flat timing. Both equal those taken on the trial of d260ce0 on r21's routed
database, as do the clock insertion per corner, the scan chain lengths and
the outlines in the LEFs.

Before and after
----------------

The stand-back rule entered in r16 and r17, in the outlines frozen before
it. Release 1.0 is r15.

============================== ============ ============ ============ ============
figure                         r15          r16 / r17    r21          r22
============================== ============ ============ ============ ============
tile placed utilization        59.4%        61.6%        59.3%        59.3%
tile clock skew at SS (views)  28.9 ps      49.2 ps      19.4 ps      19.4 ps
tile setup SS, hold FF         +12.5, +9.9  +2.6, +10.2  +2.5, +10.7  +2.5, +10.7
top setup SS (sign-off)        +9.7 ps      +9.1 ps      +12.0 ps     +12.0 ps
top hold FF (sign-off)         +0.7 ps      +2.6 ps      +0.6 ps      +1.3 ps
worst data slew at SS          within 320   321.5 ps     within 320   within 320
flat clock skew SS / FF        77.0 / n/a   103.7 / n/a  102.3 / 73.3 79.0 / 73.3
flat hold at FF                +0.5 ps      -1.6 ps      +0.6 ps      +1.1 ps
top static drop, VSS           1.42%        1.50%        1.41%        1.41%
top power, workload at TT      171.6 mW     172.1 mW     173.4 mW     173.4 mW
============================== ============ ============ ============ ============

The r16 and r17 column gives the tile of r16 and the top of r17. Release
1.0's tile and top were r09's and r14's, which r15 repeated.

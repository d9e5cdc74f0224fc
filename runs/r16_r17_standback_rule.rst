r16 and r17: both levels with the stand-back rule
=================================================

The stand-back rule closes the review faults R14 and R15 (design review,
Changed stand-back rule). It keeps a stand-back bit on each flip-list entry
and a retry bit in each component of the decode bank, and holds the rounds
that a component stands back on at its commit (R21). The tile's RTL grew by
1,694 cells and 129 flops in synthesis, 4% of its cell area.

Run r16: the tile from synthesis to its views and the whole sign-off run
``signoff run signoff/fec_tile.toml --record`` (build/signoff/fec_tile), then
``signoff run --release`` on it (build/signoff/fec_tile.release), and a first
pass of the top, which was stopped in detailed routing. Run r17: the top
again from global placement with two fixes that r16's global route called
for, and its whole sign-off run.

Tile
----

The outline stays as frozen at the RTL freeze, 126.792 x 73.710 um, because
the top's floorplan and both die limits rest on it. The floorplan now takes
it from the die line of the tile's pin file and prints the outline that 58%
would give: 128.952 x 75.330 um (9,714 um2), over the die limit of 9,350 um2.
At the frozen outline the netlist fills 60.0% of the core at the floorplan
and 61.6% after global placement, outside the floorplan check's tolerance of
2 points around 58%. The miss is listed in ``signoff/pending``, and the check
reports it as open.

=========================== ================== ==================
figure                      r15 (as r09)       r16
=========================== ================== ==================
cells after synthesis       38,682             40,376
flops                       4,823              4,952
utilization, floorplan      57.8%              60.0%
utilization, placed         59.4%              61.6%
utilization, final          63.7%              66.2%
cell area                   5,652 um2          5,873 um2
hold buffers                3,647 and 52       2,405 and 166
setup at SS                 +12.5 ps           +2.6 ps
hold at FF / TT / SS        +9.9 / +18.2 /     +10.2 / +20.5 /
                            +34.6 ps           +37.9 ps
clock skew                  28.9 ps            49.1 ps
port register skew          13.7 ps            31.9 ps
clock pin slew              26.3 ps            17.5 ps
mean clock arrival, SS      281 ps             271 ps
wire length                 182,390 um         193,220 um
IR drop                     0.14%              0.16%
power (workload, TT)        7.58 mW            7.61 mW
detailed routing            49 min             57 min, 13.4 GB
=========================== ================== ==================

Global routing left no overflow, at -3.5 ps before its repairs, and
detailed routing ended with no marker. Sign-off ends in ``SIGNOFF PASS
fec_tile: 27 passed``, with mutants 28 of 30 and 19 of 20 in control logic
and coverage 100% of lines and branches, and the release run passes too
(``SIGNOFF PASS fec_tile: 28 passed``).

Top, first pass (r16)
---------------------

The top's first pass read the new tile's views and was otherwise r15's
flow. Global routing left no overflow, but setup missed by 115.8 ps at SS
(TNS -819.7 ps) against r15's 49.7 ps, and the pass was stopped in detailed
routing. The four worst paths ran from a tile's scan_out[3] to a scan_out
port of the top, which like every output has half a period in the
functional mode:

.. code-block:: text

   Startpoint: tile[1].fec_tile (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[0] (output port clocked by clk)
        1   12.4   66.0  502.3  901.8 v tile[1].fec_tile/scan_out[3] (fec_tile)
                             -115.8   slack (VIOLATED)

Each top chain ends on the last of the tile's four chains. The tile's
chains are stitched in 5 um bands up and down, so where a chain ends
depends on its number of bands. In the new tile the last flop of chain 3
lies 59 um north of the scan_out[3] pin (48 um in r15), and the chain's
clock-to-output at SS rose from 399 ps to 470 ps, while chain 1's is 394 ps.
Global routing also left two nets of the north band at 405 ps, over the
320 ps slew limit, after setup repair and the incremental routes.

Two fixes went into r17 (commits 78655c9 and 0913765):

* the top's chains take each tile's chains in order of their clock-to-output
  in the tile's model, the fastest last (3, 2, 0, 1 for this tile);
* at the top, ``flow/grt_slew.tcl`` repairs slew once more on the final
  global routes.

Top, second pass (r17)
----------------------

``make top-final top-final-views`` from global placement (TOP_THREADS = 12),
then ``signoff run signoff/baddeck_fec.toml --record -j 8``
(build/signoff/baddeck_fec).

============== =========== =========== =========== ===========
stage          setup SS    TNS SS      hold FF     hold SS
============== =========== =========== =========== ===========
clock tree     -58.9 ps    -885.6 ps   +21.8 ps    +30.3 ps
global route   -58.1 ps    -197.5 ps   +9.3 ps     +16.1 ps
routed         -13.1 ps    -48.2 ps    +2.6 ps     +15.8 ps
final (flow)   +9.1 ps     0.0 ps      +2.6 ps     +15.8 ps
============== =========== =========== =========== ===========

The worst path at global route is now the scan output of tile 3's chain 1
(-50.3 ps before the slew step), as in r13. Global routing left no overflow
(6.69% of the tracks), and the slew step buffered one net. Detailed routing
took 74 minutes and 23.3 GB on 12 threads and left 7 markers where VDD M5
straps end beside tile pin wires, which the mending step cut back (5 strap
ends). The clock tree stage added 6,939 hold buffers and global routing 2.
The ECO stage took the routed miss to +9.1 ps by SLVT swaps in the
exchange centre, and moved the head of chain 7 from 42.2 to 26.6 ps ahead
of the port registers by two RVT swaps. One slew pin was left over the
limit after the ECO's swap of its driver (ingress/_2189_/A, 321.5 ps at SS,
driven by ingress/place11932, BUFx3 SLVT, over a long wire).

Sign-off and checks
-------------------

The top's sign-off ends in ``SIGNOFF FAIL baddeck_fec (not signed off): 28
passed; failed: electrical``, on one pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst ingress/_2189_/A 0.3215 ns (at most 0.32)
   fail slew/shift/SS: 1 pins over; worst ingress/_2189_/A 0.3215 ns (at most 0.32)

The pin's driver, ingress/place11932, a BUFx3 on a long net of the north
band, already has its SLVT twin from the ECO stage, which reads the same
321.5 ps, so a fix needs a larger driver or a repeater and new routes. The
pin is listed in ``signoff/pending``. Every other check passes:

================================ ==================== ====================
item                             r15                  r17
================================ ==================== ====================
setup, SS                        +9.7 ps              +9.1 ps
hold, SS / TT / FF               +21.1 / +11.9 /      +15.8 / +11.8 /
                                 +0.7 ps              +2.6 ps, both modes
port register skew, SS / TT / FF 40.1 / 33.8 / 34.2   45.2 / 34.9 / 37.0 ps
clock pin slew, TT               40.5 ps              36.1 ps
mean clk arrival, SS             564 ps               545.2 ps
static IR drop                   1.42%                1.50% (VSS), 1.31% (VDD)
mutants                          29 of 30, 17 of 20   29 of 30, 16 of 20
coverage                         100%, 99.7%          100%, 99.7%
power (workload, TT)             171.6 mW             172.1 mW
cell area (flow, before fill)    5,462 um2            5,445 um2
================================ ==================== ====================

The run took 78 minutes at -j 8 and wrote the top's row of
runs/signoff.csv.

The project's checks on r16 and r17 (``make -k`` of the layout's checks and
their bad inputs, and of the RTL's): the scan shift passes through every
chain of both levels (the top's chains now hold up to 10,291 flops), the
workload figures on the final netlists equal the RTL's (111.53 Gb/s, 261
cycles, spread 0, uncontended exchange at most 3 cycles), the four-state
simulation and the exchange latency pass on the RTL, the final design
checks pass (SLVT 2.1% of the tile's cells and 2.9% of the top's), and every
bad input is refused. Flat timing fails:

.. code-block:: text

   clk insertion min (ps)                      521.5
   clk insertion max (ps)                      654.7
   clk skew (ps)                               103.7   <= 100.0 FAIL

At FF the func mode misses hold by 1.6 ps on three stream input registers
(ingress/in_data[2], in_flag[4] and in_flag[0], 3.2 ps in all), which the
top's own sign-off meets; the shift mode passes at SS and FF. Both misses
are listed in ``signoff/pending``.

The latest clk sinks are the flip-list and commit registers of tile 8
(627.7 ps at SS), the earliest the exchange centre's input registers
(524.0 ps with the centre's 85 ps lead taken off). r15 had 77.0 ps. The
tile's own clock skew rose from 28.9 ps to 49.1 ps with the new netlist,
which the top's tree, balanced to the tile's mean insertion, does not see.

Not done: a clean-checkout ``make signoff`` of this revision and the top's
release run.

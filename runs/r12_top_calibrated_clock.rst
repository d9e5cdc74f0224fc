r12: the top with a calibrated clock balance and fed channels
============================================================

Run: the top from its floorplan (frozen RTL, tile of run r09) with four
changes against r11 (commits cd9a092 to 05b2c01):

* the clock balance subtracts each group's excess of the global-route
  estimate over extraction, as measured on r11, the exchange centre is
  clocked 85 ps later in place of 50 ps, and the tree stage repairs with the
  H-tree derated to match extraction and a hold margin of 25 ps;
* chains that began on a flop of the exchange centre begin on their first
  flop outside it (five of the nine);
* every gap between tile rows and the band's floor get their own VDD and VSS
  M6 pair, the gap between the first two SRAMs VDD M5 straps, and the row
  below each SRAM's halo stops at the SRAM;
* long nets are buffered against 30% below the slew limit before routing.

``make top-final top-final-views THREADS=12``, then the whole sign-off run
``signoff run signoff/baddeck_fec.toml -j 10 --record``
(build/signoff/baddeck_fec.r12).

============== =========== =========== =========== ===========
stage          setup SS    TNS SS      hold FF     hold SS
============== =========== =========== =========== ===========
clock tree     -105.9 ps   -173.4 ps   +14.8 ps    +37.3 ps
global route   -59.5 ps    -393.6 ps   -4.1 ps     +11.4 ps
final (flow)   -7.5 ps     -7.5 ps     -14.9 ps    -8.0 ps
============== =========== =========== =========== ===========

The setup figures of the flow include its own scan_in paths, whose input
delay of half a period applies to the 1 ns flow mode only (the final -7.5 ps
is scan_in[0] into ingress/in_data[21]). The worst path of the design is the
exchange request, tile[2] into exchange_centre/in_flip[12], at +5.5 ps. The
hold miss at SS is the shift path from ingress/in_data[124] into
exchange_centre/in_flip[12] (SI), across the centre's lead. Global routing
left no overflow (6.7% of the tracks, M2 10.7%). Detailed routing took 72
minutes and 22.6 GB on 12 threads and left 7 markers, all where VDD M5
straps end at 278.54 um beside tile pin wires; the mending step cut 5 strap
ends back. The ECO stage swapped 49 cells on the exchange request to SLVT.

Clock arrival by group, mean late at SS and early at FF, in ps, at the tree
stage (global-route estimate) and on the extracted final database. A tile's
registers come 250.4 ps (SS) and 133.4 ps (FF) after its pin.

============= ============ ============ ============ ============ ============
group         SS, tree     SS, aimed    SS, final    FF, tree     FF, final
============= ============ ============ ============ ============ ============
tile pins     393.0        320.0        329.0        237.5        195.6
SRAM pins     542.6        525.8        526.2        319.2        311.2
port regs     596.9        570.9        560.2        351.9        331.6
band          583.8        569.9        567.4        332.9        326.6
centre        687.7        653.1        650.1        389.9        366.8
core          619.5        569.7        583.6        352.2        331.9
============= ============ ============ ============ ============ ============

"Aimed" is the tree stage's estimate less the group's excess in r11. Every
group came within 14 ps of it. The tiles' registers now sit at 579 ps at SS
and 329 ps at FF, level with the top's registers (560 to 584 ps at SS, 327 to
332 ps at FF), where r11 had them 35 to 87 ps ahead. The centre stands 71 ps
behind the tiles' registers at SS (87 ps in r11).

Hold buffers by the pin that their chain ends on (``flow/check/hold_buffers.tcl``
on each stage's database):

================================ ============ ============= ========
load                             clock tree   global route  r11
================================ ============ ============= ========
port input buffers (streams)     1,060        1,060         1,183
D pins of ingress registers      654          655           689
scan inputs (SI)                 3,535        3,540         1,086
SRAM inputs                      120          120           114
tile inputs (cross-level)        0            0             0
total                            6,058        6,077         3,536
================================ ============ ============= ========

The scan inputs took most of the increase: the tree stage's margin of 25 ps
comes on top of the centre's longer lead on every chain that crosses into or
out of the centre.

The ECO stage's hold repair (``ECO_HOLD=1``) was tried on a copy of this
run's database beside the sign-off run: it placed 21 buffers and destroyed
42 nets' wires, and the detailed router reported 3 violations at 10% of its
first pass after 4 minutes, when the process was killed at 20.4 GB, the
machine's memory being taken by the sign-off run. A second trial after the
sign-off run, on 8 threads, placed the same 21 buffers; the router's first
iteration took 30 minutes and left 61 markers, and its second was at 46
markers after 9 minutes when the trial was stopped at the end of the working
session. The stage has still not been seen to finish.

Sign-off (build/signoff/baddeck_fec.r12, the whole run, 72 minutes at -j 10):
function, equivalence, gate-level simulation, coverage, mutants, crossings,
LVS, the grid's connectivity, DRC (on the 527 of the die's 2,632 windows
that the deck draws, the new M5 and M6 straps included), routing, placement,
power and the macros pass. The static IR drop passes at 1.43% (10.0 mV), so
its two pending rows go. The run fails on:

================================ ============================ ==================
item                             r12                          r11
================================ ============================ ==================
setup, func, SS                  -9.7 ps, 1 endpoint          met (+12.2 ps)
hold, SS                         -8.0 ps, 1 endpoint          -24.7 ps, 11
hold, TT                         -7.3 ps, 1 endpoint          -23.1 ps, 12
hold, FF                         -14.9 ps, 9 endpoints        -25.3 ps, 32
port register skew, SS           59.7 ps, 34 of 395           61.6 ps, 2 of 395
clock tree, pclk                 3 registers on the port      met
clock pin slew, TT               64.2 ps at 1 pin             met
data slew, SS                    2 pins, 347.9 ps             3 pins, 347.3 ps
static IR drop                   1.43%, met                   11.6% VDD, 3.6% VSS
================================ ============================ ==================

The setup miss is scan_in[0] into ingress/in_data[21] SI, a wire of about
470 ps from the south edge to the north band against half a period, which
lost the 50 ps by which the band's registers are now clocked earlier. The
hold misses are scan paths into the exchange centre, across its lead. The
port registers spread from 526 to 590 ps at SS once extracted, so the port
group needs a narrower balance. pclk has no tree of its own, and a slew
repair after placement left three of its registers on the port. The run's
--record wrote the top's row of runs/signoff.csv, which was not kept, because
the run fails.

Flat check on r12 (``make -f flow/check/flat.mk flat-timing``): setup
-11.4 ps at SS in func (the same scan_in path), hold -8.0 ps at SS and
-14.9 ps at FF (11 endpoints in func, 16 in shift), clk skew 99.1 ps at SS
with the centre's lead and the SRAMs' lag taken off (pass; 157.4 ps without),
90.7 ps at FF. In r11 the same check read hold -60.5 ps and -49.1 ps and a
skew of 122.0 ps. scan-top passes (9 chains, chains 1 to 7 of 10,033 flops),
and the workload figures on the final netlists are unchanged (111.53 Gb/s,
261 cycles, exchange at most 3 cycles without contention).

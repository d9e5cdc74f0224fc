r13 and r14: the top with chain heads at their pins, and its last ECO
=====================================================================

Run r13: the top from its clock tree stage (frozen RTL, tile of run r09),
with four changes against r12 (commit b5a22c7):

* every scan chain begins on its flop nearest its scan_in pin, outside the
  centre, in place of a head that could lie in the north band;
* pclk gets its own tree, a sink more than 40 um from its leaf driver gets
  a leaf buffer of its own, and the clock nets are fixed against the later
  repairs;
* the stream port registers are aimed 25 ps later than the other registers,
  since in r12 their mean came out 25 ps before the mean arrival of every clk
  sink, to which sign-off holds them;
* the tree stage repairs a flop whose scan input comes from another clock
  group with a hold margin 15 ps wider, 30 ps wider in the centre (91 such
  flops in the centre, 214 elsewhere).

``make top-final top-final-views THREADS=12``, then the whole sign-off run
``signoff run signoff/baddeck_fec.toml -j 10 --record`` (build/signoff/baddeck_fec.r13)
and ``make checks``.

============== =========== =========== =========== ===========
stage          setup SS    TNS SS      hold FF     hold SS
============== =========== =========== =========== ===========
clock tree     -61.1 ps    -120.9 ps   +16.3 ps    +43.6 ps
global route   -49.7 ps    -173.4 ps   +3.0 ps     +36.2 ps
routed         -9.7 ps     -10.5 ps    +0.7 ps     +21.1 ps
final (flow)   +9.7 ps     0.0 ps      +0.7 ps     +21.1 ps
============== =========== =========== =========== ===========

r12 had -59.5 ps and -4.1 ps (hold at FF) at global route. The setup misses
before routing are the flow's own scan paths (scan_in[0] and the tiles'
scan outputs to scan_out, at half a period) on estimates, and the exchange
request. The routed miss of -9.7 ps was the exchange request, which the ECO
stage's 23 SLVT swaps took to +9.7 ps. Global routing left no overflow
(6.67% of the tracks). Detailed routing took 62 minutes and 23.1 GB on 12
threads and left 6 markers, all where VDD M5 straps end at 278.53 um beside
tile pin wires, which the mending step cut back (5 strap ends).

The tree stage placed 6,998 hold buffers and global route 101 more (r12:
6,058 and 19): 1,369 on the stream inputs (1,060), 3,883 on scan inputs
(3,535), 719 on ingress D pins (654) and 121 on SRAM inputs (120). The
inputs took more because the port registers are clocked later, and the scan
inputs because of the wider margins between groups.

Clock arrival by group, mean late at SS and early at FF, in ps. "Aimed" is
the tree stage's estimate less the group's excess in r11.

============= ============ ============ ============ ============ ============
group         SS, tree     SS, aimed    SS, final    FF, tree     FF, final
============= ============ ============ ============ ============ ============
tile pins     392.8        319.8        316.7        237.2        186.6
SRAM pins     546.7        529.9        514.8        320.3        301.8
port regs     618.9        592.9        563.5        363.2        330.4
band          582.1        568.2        560.5        329.8        321.6
centre        688.3        653.7        644.2        390.1        362.3
core          619.8        570.0        570.9        352.8        324.5
============= ============ ============ ============ ============ ============

The port registers came out 29 ps before their aim, so the 25 ps by which
they were aimed later was mostly lost to a larger excess than r11's. They
now sit level with the band and the core (561 to 571 ps), where r12 had them
7 to 23 ps ahead. The tiles' registers sit at 567 ps at SS and 320 ps at FF.

Sign-off (build/signoff/baddeck_fec.r13, the whole run, 63 minutes at -j 10)
met setup and hold in both modes at every corner, with the exchange request
the worst setup path, so the pclk tree and the clock pin slew (40.5 ps at
TT). Function, equivalence, gate-level simulation, coverage, mutants (29 of
30, 17 of 20), crossings, LVS, DRC, the grid, static IR drop (1.42% VDD,
1.40% VSS), routing, placement, power (171.6 mW) and the macros pass. The
run failed only on pending rows that nothing failed under any more, and on:

================================ ============================ ==================
item                             r13                          r12
================================ ============================ ==================
setup, func, SS                  +9.7 ps                      -9.7 ps
hold, SS                         +21.1 ps                     -8.0 ps
hold, TT                         +11.9 ps                     -7.3 ps
hold, FF                         +0.7 ps                      -14.9 ps, 9
port register skew, SS           58.4 ps, 1 of 396            59.7 ps, 34 of 395
clock tree, pclk                 met                          3 registers on the port
clock pin slew, TT               met (40.5 ps)                64.2 ps at 1 pin
data slew, SS                    3 pins of one net, 346.0 ps  2 pins, 347.9 ps
================================ ============================ ==================

The one port register over is register_file/failed_terms[79], the head of
chain 7, 58.4 ps before the mean of 543.8 ps. A chain's head is a port
register on scan_in but stays on a leaf of the core's tree, whose leaves
spread wider than the stream port registers'. The slew miss is the output
of ingress/partner[38], a long net to its inverter and to the scan input of
ingress/partner[45]. The run's --record wrote the top's row of
runs/signoff.csv, which was not kept, because the run fails.

The project's checks (``make checks``) all passed on r13: the flat timing
of the hierarchy met setup and hold in both modes at SS and FF (worst hold
+0.5 ps at FF in func, from the tiles' failed counts into the register
file) and the skew bar (96.8 ps at SS, with the centre's lead and the SRAMs'
lag taken off), the scan shift simulation of all nine chains, the workload
figures on the final netlist, and the design checks (SLVT 0.9%).

Run r14 is r13's routed database through the ECO stage again, with two
steps added (commit b3c01f1). ``flow/eco_slew.tcl`` gave
ingress/partner[38] its SLVT twin, which cleared the slew miss in the flow's
timing. ``flow/eco_skew.tcl`` gave the leaf buffer of chain 7's head and
the one delay stage that feeds only it their RVT twins, which moved the head
19.8 ps later (45.5 to 25.7 ps before the stream port registers' mean in the
flow's timing). Worst setup and hold in the flow were unchanged.

Sign-off of r14 (build/signoff/baddeck_fec.r14, the whole run with
``--record``, 67 minutes at -j 10 beside ``make checks``) ends in
``SIGNOFF PASS baddeck_fec``, with ``signoff/pending`` empty:

================================ ============================ ==================
item                             r14                          r13
================================ ============================ ==================
setup, func, SS                  +9.7 ps                      +9.7 ps
hold, SS / TT / FF               +21.1 / +11.9 / +0.7 ps      +21.1 / +11.9 / +0.7 ps
port register skew, SS           40.1 ps                      58.4 ps, 1 of 396
port register skew, TT / FF      33.8 / 34.2 ps               42.6 / 34.3 ps
clock pin slew, TT               40.5 ps                      40.5 ps
data slew, SS                    met, worst 310.8 ps          346.0 ps, 3 pins
static IR drop                   1.42%                        1.42%
================================ ============================ ==================

The run wrote the top's row of runs/signoff.csv, which is kept. An earlier
sign-off run of r14 was killed at 00:29 when the disk's quota filled (with a
trial ``--release`` run of the top and ``make checks`` beside it). It had
passed every check up to the electrical, slack and DRC checks. Old sign-off
folders were deleted and the run was started again.

``make checks`` passed on r14: the flat timing met setup and hold in both
modes at SS and FF with a clk skew of 77.0 ps at SS (96.8 ps in r13; the
earliest core register in the flow's report moved from 517.8 to 537.5 ps
with the leaf under chain 7's head), the scan shift of the nine
chains, the workload figures on the RTL and on the final netlist, the
four-state simulation and the exchange latency. The tile's
``signoff run --release`` (build/signoff/fec_tile.rel1) passed too. At a
release run the tile's extra bench case does not count, and three control
mutants of commit_control that only it reaches survived (16 of 20 caught,
19 of 20 in r09's whole run).

Not run: one ``make signoff`` from a clean checkout, and the top's
``signoff run --release``.

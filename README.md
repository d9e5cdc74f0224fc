# baddeck-fec

baddeck-fec is the inner forward error correction decoder of one 106.25 Gb/s
lane: an extended half-product code with errors-and-erasures BCH(256,239)
components over GF(2^8), decoded iteratively by sixteen copies of a hardened
decoder tile (`fec_tile`) that trade corrections through a central exchange.
The top level (`baddeck_fec`) holds the AXI4-Stream ports, three 256 x 256
frame buffer SRAMs, the exchange, the frame schedule and an APB register slave.
It is built for ASAP7 at 1.0 GHz.

![plan view of the top level](runs/top_plan.png)

The top's final layout (run r21), cells coloured by the module that they
belong to: the 4 x 4 tiles, the three SRAMs in the north band with the
stream logic around them, and the exchange on the central cross of
channels. The routed signal metal of the top is in
[runs/top_routed.png](runs/top_routed.png) and that of the tile in
[runs/tile_routed.png](runs/tile_routed.png), both from run r21.

This revision is not signed off, and release 1.1 is not made. It adds the
stand-back rule, which closes the faults R14 and R15 of the design review,
in outlines sized at 58% for it: a tile of 128.952 x 75.330 um and a die of
564.948 x 470.880 um, with the pin order unchanged. Run r21 built it with
one `make signoff` from a clean checkout of commit f3f62dc. The tile ends
in `SIGNOFF PASS fec_tile` and passes its release run, and the top ends in
`SIGNOFF PASS baddeck_fec`. Flat timing now meets hold at FF, but its clock
skew at SS is 102.3 ps against its 100 ps bar, because two long clock wires
of the top routed differently from run r20 (83.7 ps). Commit d260ce0 adds
a skew window to the top's ECO stage, which on r21's routed database gave
79.0 ps, and the top has to be rebuilt from that stage. Release 1.0
(commit f6c8bbb, run r15), the design before the stand-back rule, is signed
off at both levels (see *Release*).

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| information throughput | at least 106.25 Gb/s | 111.53 Gb/s (K = 28,441 bits each 255 cycles), RTL and final netlist | workload-figures on the RTL and on the final netlists of r21 (f3f62dc); bench in sign-off r21 |
| latency, last word in to first word out | at most 280 cycles, the same for every frame | 261 cycles, spread 0 | as above |
| exchange latency without contention | at most 3 cycles | 3 cycles over the workload's 470 uncontended messages; 4 to 5 cycles for the 40 contended | workload-figures as above |
| core clock, tile | 1.0 GHz at SS, 0.63 V, 100 C; hold at FF | setup +2.5 ps at SS, hold +10.7 ps at FF | sign-off r21 (the tile of r18, repeated exactly) |
| core clock, top | 1.0 GHz at SS; hold at FF | setup +12.0 ps at SS; hold +26.1, +13.9 and +0.6 ps at SS, TT and FF | sign-off r21, f3f62dc |
| tile size | about 24,000 cells | 40,376 cells at CHIEN_P = 24 | r16 synthesis, RTL of a3cbf44 |
| top own size | about 16,000 cells | 28,027 cells | r21 synthesis |
| tile utilization | 58% | 58.0% floorplan, 59.3% placed, in the outline sized again for the stand-back netlist | r18 |
| die | 1.2:1, long edge north | 564.9 x 470.9 um, 1.200 (tile 128.952 x 75.330 um) | r18 |
| channels between tiles | at most 12 um | 11.88 um (columns), 11.07 um (rows) | r18 |
| SLVT share | at most 25% of cells | 2.1% tile, 0.4% top (final) | tile-final-check and top-final-check on r21 |
| static IR drop | 3% in all, 0.5% tile and 2.5% top | tile within its limit; top 1.41% on VSS and 0.95% on VDD | sign-off r21 |
| mutants caught | 26 of 30, 14 of 20 in control | tile 28 and 19 (28 and 17 in the release run, where the extra bench cases do not count), top 29 and 16 | sign-off r16 and its release run, r21 |
| coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.7% | sign-off r16, r21 |
| scan chains | every chain shifts | tile 4 chains, top 9 chains (up to 10,292 flops), intact | scan-tile and scan-top on r21 |
| data slew | at most 320 ps (Liberty), 80 ps at a view's input | top within 320 ps at SS; 71.0 ps at SS at the tiles' inputs | sign-off r21 |
| DRC | no class of error beyond a stock block's | met at both levels | sign-off r21 |
| four-state simulation | no control output unknown after reset | none unknown (RTL) | xprop in the make of r21, f3f62dc |
| port register skew | at most 50 ps | top 29.2 ps at SS, 26.0 ps at TT and 34.8 ps at FF; tile within the limit | sign-off r21 |
| clock pin slew | at most 60 ps at TT | top 52.3 ps; tile within the limit | sign-off r21 |
| clock skew, flat | at most 100 ps at SS and FF (project bar, with the centre's 85 ps lead and the SRAMs' 40 ps lag taken off, scaled by 0.65 at FF) | **102.3 ps at SS** and 73.3 ps at FF; flat setup +2.5 ps at SS and hold +26.1 ps at SS and +0.6 ps at FF. With the ECO stage of d260ce0 on r21's routed database, 79.0 ps at SS and hold +1.1 ps at FF | flat-timing on r21, and on r21's routed database through the ECO stage of d260ce0 |
| power | reported | 173.4 mW at TT in the workload (SRAMs estimated) | sign-off r21 |

The run records are in [runs/](runs/index.rst), and the project's own checks
in doc/checks.rst.

## Status

Closed: the specification with its review table (three review rounds, the
last of the stand-back rule, R20 to R26), the reference model, the RTL of
both levels, the testbenches, the constraints of both modes, the pin files,
the flow of both levels from synthesis through scan, the designed clock
tree of the top, routing, the ECO stage and GDS, the hand-off views, and
the project's own checks (doc/checks.rst).

The stand-back rule (design specification, section Stand-back) adds a
stand-back bit to each flip-list entry and a retry bit to each component,
and holds the rounds that a component stands back on at its commit. In the
reference model it leaves 6 wrong bits in 4 of 600 random frames of 40
errors, against 31 bits in 27 under the rule of release 1.0. It added 1,694
cells and 129 flops to the tile (4% of its cell area). Runs r16 and r17
laid it out in the outlines frozen before it (runs/r16_r17_standback_rule.rst),
where the tile placed at 61.6%. Run r18 sized both outlines again at 58%,
balanced the tile's clock leaves (its skew at SS fell from 49.2 to 19.4 ps),
ended each tile scan chain beside its scan_out pin, widened the stream
inputs' hold margin, balanced the top's clock on the estimate excess of r17
and repeated the slew repair at global route (runs/r18_outlines_at_58.rst).
The flat check now takes its port reference from the top's own registers,
as sign-off does, and holds the clock skew to 100 ps at FF too.

Run r19 then fixed what r18's top had missed (runs/r19_release_1_1.rst):
VSS straps beside the SRAMs for the static drop, clock leaves checked for
sinks behind an SRAM, each top scan chain ending on the flop nearest its
scan_out pin, an 80 ps input slew limit in the views, and a wider hold
margin on the top's flops that tile outputs reach, for the two flat misses
on the exchange. The power drop of r18 came from the order of its two
sign-off runs, not from the layout: the top had found no tile run and
counted each tile at nothing. One `make signoff` of 72c47dd from a clean
checkout rebuilt both levels, and its top missed only the skew of its port
registers, because the clock tree stage left the near sinks of eight
leaves without delay stages.

Run r20 is one `make signoff` from a clean checkout of 03364b3, with the
leaves split again after the far-sink check (runs/r20_release_1_1_second.rst).
Its tile repeats r19's. Its port registers span 36.4 ps at SS in the final
database (r19: 126.5 ps). Both levels pass their sign-off, and the
project's layout checks pass but for flat timing, which misses hold at FF,
and one bad input of flat timing, which the check no longer refused (see
below).

Run r21 is one `make signoff` from a clean checkout of f3f62dc, with the
tree stage's margin for the tiles' output arcs given to every flop that a
tile output reaches (commit 9f30f6d), and the top's sign-off run beside
the layout's checks (runs/r21_release_1_1_third.rst). Its tile repeats
r20's. Both levels pass their sign-off, the tile passes its release run,
and flat timing meets hold at FF (+0.6 ps), which r18 to r20 had missed
three times on different paths.

Open, and listed in `signoff/pending`:

- flat timing of r21 at SS: the clock skew is 102.3 ps against its 100 ps
  bar, from the core's leaf 47 (624.6 ps) to the band's leaf 1 (522.3 ps).
  The tree is r20's, where it read 83.7 ps, but the top's long clock wires
  route differently from one run to the next: the band's trunk came
  18.8 ps faster and the feed of leaf 47 11.6 ps slower. Commit d260ce0
  adds to the ECO stage a window that holds the top's clock arrivals at SS,
  as the flat check takes them, within 80 ps by threshold-voltage swaps of
  the end leaves' own stages. Run on r21's routed database it swapped the
  seven stages of leaf 47 and gave 79.0 ps at SS, 73.3 ps at FF and hold
  +1.1 ps at FF in flat timing, and the top's sign-off passed on it (setup
  +12.0 ps, hold +1.3 ps at FF). The same commit reads the SPEF ahead of the
  SDC in the ECO stage, whose port delays had counted from a register
  14.5 ps earlier than sign-off's. The top has to be rebuilt from its ECO
  stage, and the release from a clean checkout.
- the flat check's bad input for the skew bar (tile 8 clocked 45 ps late)
  read 86.4 ps in r20 and 97.6 ps in r21, under the bar, so
  `flat-timing-bad` failed in both; the record of r20 had said that every
  bad input was refused. Commit d260ce0 clocks tile 8 about 110 ps late,
  which read 184.5 ps on r21's routed database through the new ECO stage
  and was refused.

Also not yet done:

- release 1.1: one clean `make signoff` of d260ce0 or later, the top's
  release run on that layout, and the integration notes' figures taken
  again on it. The tile's release run passes on r20 and r21.
- the ECO stage's hold buffers (`ECO_HOLD=1`) have not been seen to finish
  at the top, and r21 needs none (back-end document, section ECO).
- at a release run the tile's extra testbench cases do not count, and
  control mutants of commit_control that only those cases reach survive
  there (17 of 20 caught, against a bar of 14).
- both levels exceed their cell estimates (tile by 68%, top by 75%); the
  reasons are in the specification's section on the choice of CHIEN_P and
  in run r01.
- the integration notes give the figures of r21's tile and of r21's
  routed top through the ECO stage of d260ce0, the layout that a clean
  build of that commit is expected to give, and not yet of a release.
- a second clean build of release 1.0 on another machine of the same kind
  passed both sign-offs but missed hold in flat timing by 5.0 ps at FF
  (s_axis_tuser[2] into ingress/in_flag[2]) where r15 read +0.5 ps. That
  flat reading took its port reference from every register, tiles'
  included; sign-off's reference leaves the tiles out (checks document,
  Flat timing). Where two builds of one commit part is described in the
  back-end document, section Repeatability.

The outlines were sized again for the stand-back netlist at a tile of
128.952 x 75.330 um and a die of 564.948 x 470.880 um (floorplan document,
section *RTL freeze*). A later change to the RTL needs a reason from a
report, a review or a failing test.

## Release

Release 1.0 is the design built by run r15 from commit f6c8bbb: one `make
signoff` on a clean checkout that ends in `SIGNOFF PASS` at both levels with
`make checks` passing, and `signoff run --release` passing at both levels on
that layout (build/signoff/fec_tile.release and
build/signoff/baddeck_fec.release, 66 min). Its figures are in
runs/r15_clean_rebuild.rst. Signed off: both levels at every target of the
specification, with `signoff/pending` empty. Open in it: the two faults of
the decoding rule from the second review round (design review R14 and R15),
which leave some bits wrong after a crossing of two commits (in the
reference model, 31 bits in 27 of 600 random frames of 40 errors, and none
in the workload's frames). Commit f6c8bbb still builds release 1.0. A
second clean `make signoff` of it on another machine of the same kind gave
`SIGNOFF PASS` at both levels, as r15 did, and repeated r15's tile exactly,
but flat timing missed hold there by 5.0 ps at FF (r15: +0.5 ps).

Release 1.1 is to be the stand-back revision in the outlines sized at 58%
(commit and run still to come). Runs r20 and r21, each one `make signoff`
from a clean checkout (of 03364b3 and f3f62dc), gave `SIGNOFF PASS` at both
levels, and the tile's release run passed on both. Flat timing missed hold
at FF in r20 and its clock skew bar at SS in r21, so neither is a release,
and the top's release run was made on neither. This revision is not a
release.

## Use

The test command is

    make ci

It runs the reference model's tests, checks that the testbench's expected
outputs are up to date with the model and `rtl/fec_pkg.sv`, runs the unit
checks of the tile and the top, runs the sign-off command's lock, design,
bench, coverage and mutants checks on both levels, takes the tile through
global placement with its constraint and floorplan checks (and shows the
floorplan check refusing a damaged tile), and runs the early sign-off checks
on the placed tile and the synthesized top.

Other targets: `make cases` regenerates the expected outputs, `make flow`
builds both levels through placement, `make checks` runs the project's own
checks on the final layout and the RTL (`make checks-bad` shows each refusing
a damaged input), and `make signoff` rebuilds every level to GDS, runs
sign-off on each level and both sets of checks (the tile's sign-off and the
checks of the RTL beside the top's flow, the top's sign-off beside the
layout's checks; 220 minutes in run r21). `SIGNOFF_FLAGS=--record` makes
its sign-off runs write runs/signoff.csv; the release runs
(`signoff run signoff/<level>.toml --release`) come after a recorded run,
since the command refuses both flags in one run. A stage reruns only when the
content of its inputs changes, and each stage runs at the thread count of
the recorded runs (back-end document), so that a rebuild repeats them. `build/` may be a link to
a cache folder. `make handoff` collects the hand-off views of both levels
(GDS, abstract LEF, netlist, SPEF, the SDC of each mode, Liberty at SS, TT
and FF) into `build/handoff/<level>/`, `make workload-figures-netlist` measures
the workload's figures on the final netlists, `make tile-hold-buffers` and
`make top-hold-buffers` count each level's hold buffers by the pin they serve, and `make top-picture RUN=<id>`
draws the plan view above. `make top-final ECO_HOLD=1` adds hold buffers on
the top's routed database (see the back-end document).

Tools: the installed `signoff` command, Yosys with read_slang, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy and pytest (CI
installs python3-pytest), and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`.

## Repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; `fec_pkg.sv` holds every shared parameter |
| tb/ | self-checking testbenches of the top and of the tile |
| model/ | bit-exact, cycle-accurate reference model and case generator |
| tests/cases/ | testbench inputs and expected outputs, generated by `make cases` |
| tests/tile/, tests/top/ | unit checks of the tile and the top |
| tests/scan/, tests/xprop/, tests/exchange/, tests/workload/ | scan shift simulation, four-state simulation, exchange latency, workload figures |
| constraints/ | SDC of both levels, modes func and shift, and the pin files |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by make |
| signoff/ | sign-off configuration and open items |
| doc/ | specification, interface, design review, constraints, floorplan, back end, project checks, integration notes |
| runs/ | table of runs and records of the runs that decided something |

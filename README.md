# baddeck-fec

baddeck-fec is the inner forward error correction decoder of one 106.25 Gb/s
lane: an extended half-product code with errors-and-erasures BCH(256,239)
components over GF(2^8), decoded iteratively by sixteen copies of a hardened
decoder tile (`fec_tile`) that trade corrections through a central exchange.
The top level (`baddeck_fec`) holds the AXI4-Stream ports, three 256 x 256
frame buffer SRAMs, the exchange, the frame schedule and an APB register slave.
It is built for ASAP7 at 1.0 GHz.

![plan view of the top level](runs/top_plan.png)

The top's final layout (run r22), cells coloured by the module that they
belong to: the 4 x 4 tiles, the three SRAMs in the north band with the
stream logic around them, and the exchange on the central cross of
channels. The routed signal metal of the top is in
[runs/top_routed.png](runs/top_routed.png) and that of the tile in
[runs/tile_routed.png](runs/tile_routed.png), both from run r22.

This is release 1.1, built by run r22 from commit 25910fc with one
`make signoff` on a clean checkout. Both levels end in `SIGNOFF PASS`,
`make checks` and `make checks-bad` pass on that layout, both levels pass
`signoff run --release` on it, and `signoff/pending` is empty. Release 1.1
adds the stand-back rule, which closes the faults R14 and R15 of the design
review, in outlines sized at 58% for it: a tile of 128.952 x 75.330 um and
a die of 564.948 x 470.880 um, with the pin order unchanged. Release 1.0
(commit f6c8bbb, run r15) is the design before the stand-back rule (see
*Release*).

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| information throughput | at least 106.25 Gb/s | 111.53 Gb/s (K = 28,441 bits each 255 cycles), RTL and final netlist | workload-figures on the RTL and on the final netlists of r22 (25910fc); bench in sign-off r22 |
| latency, last word in to first word out | at most 280 cycles, the same for every frame | 261 cycles, spread 0 | as above |
| exchange latency without contention | at most 3 cycles | 3 cycles over the workload's 470 uncontended messages; 4 to 5 cycles for the 40 contended | workload-figures as above |
| core clock, tile | 1.0 GHz at SS, 0.63 V, 100 C; hold at FF | setup +2.5 ps at SS, hold +10.7 ps at FF | sign-off r22, 25910fc (the tile of r18, repeated exactly) |
| core clock, top | 1.0 GHz at SS; hold at FF | setup +12.0 ps at SS; hold +26.1, +13.9 and +1.3 ps at SS, TT and FF | sign-off r22, 25910fc |
| tile size | about 24,000 cells | 40,376 cells at CHIEN_P = 24 | r22 synthesis (as r16, RTL of a3cbf44) |
| top own size | about 16,000 cells | 28,027 cells | r22 synthesis |
| tile utilization | 58% | 58.0% floorplan, 59.3% placed, in the outline sized again for the stand-back netlist | r18, repeated in r22 |
| die | 1.2:1, long edge north | 564.9 x 470.9 um, 1.200 (tile 128.952 x 75.330 um) | r22 |
| channels between tiles | at most 12 um | 11.88 um (columns), 11.07 um (rows) | r18, repeated in r22 |
| SLVT share | at most 25% of cells | 2.1% tile, 0.4% top (final) | tile-final-check and top-final-check on r22 |
| static IR drop | 3% in all, 0.5% tile and 2.5% top | tile 0.11%; top 1.41% on VSS and 0.95% on VDD | sign-off r22 |
| mutants caught | 26 of 30, 14 of 20 in control | tile 28 and 19 (28 and 17 in the release run, where the extra bench cases do not count), top 29 and 16 | sign-off r22 and its release runs |
| coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.7% | sign-off r22 |
| scan chains | every chain shifts | tile 4 chains, top 9 chains (up to 10,292 flops), intact | scan-tile and scan-top on r22 |
| data slew | at most 320 ps (Liberty), 80 ps at a view's input | top within 320 ps at SS; 71.0 ps at SS at the tiles' inputs | sign-off r22 |
| DRC | no class of error beyond a stock block's | met at both levels | sign-off r22 |
| four-state simulation | no control output unknown after reset | none unknown (RTL) | xprop in the make of r22, 25910fc |
| port register skew | at most 50 ps | top 29.0 ps at SS, 26.0 ps at TT and 34.9 ps at FF; tile within the limit | sign-off r22 |
| clock pin slew | at most 60 ps at TT | top 52.3 ps; tile within the limit | sign-off r22 |
| clock skew, flat | at most 100 ps at SS and FF (project bar, with the centre's 85 ps lead and the SRAMs' 40 ps lag taken off, scaled by 0.65 at FF) | 79.0 ps at SS and 73.3 ps at FF; flat setup +2.5 ps at SS and hold +26.1 ps at SS and +1.1 ps at FF | flat-timing on r22 |
| power | reported | 173.4 mW at TT in the workload (SRAMs estimated) | sign-off r22 |

The run records are in [runs/](runs/index.rst), and the project's own checks
in doc/checks.rst.

## Status

Closed: the specification with its review table (three review rounds, the
last of the stand-back rule, R20 to R26), the reference model, the RTL of
both levels, the testbenches, the constraints of both modes, the pin files,
the flow of both levels from synthesis through scan, the designed clock
tree of the top, routing, the ECO stage and GDS, the hand-off views, the
project's own checks (doc/checks.rst), and release 1.1.

The stand-back rule (design specification, section Stand-back) adds a
stand-back bit to each flip-list entry and a retry bit to each component,
and at a component's commit holds the rounds that the result flips and on
which the component stands back. In the reference model it leaves 6 wrong
bits in 4 of 600 random frames of 40 errors, against 31 bits in 27 under
the rule of release 1.0. It added 1,694
cells and 129 flops to the tile (4% of its cell area). Runs r16 and r17
laid it out in the outlines frozen before it (runs/r16_r17_standback_rule.rst),
where the tile placed at 61.6%. Run r18 sized both outlines again at 58%,
balanced the tile's clock leaves (its skew at SS fell from 49.2 to 19.4 ps),
ended each tile scan chain beside its scan_out pin, widened the stream
inputs' hold margin, balanced the top's clock on the estimate excess of r17
and repeated the slew repair at global route (runs/r18_outlines_at_58.rst).
The flat check takes its port reference from the top's own registers, as
sign-off does, and holds the clock skew to 100 ps at FF too.

Runs r19 to r21 were clean builds that each missed one bar, and each miss
was fixed before the next build. r19 (runs/r19_release_1_1.rst) missed the skew of
the top's port registers, because the clock tree stage left the near sinks
of eight leaves without delay stages. r20 (runs/r20_release_1_1_second.rst)
missed flat hold at FF by 7.1 ps on paths from tile 15 into register_file,
which the tree stage's margin for the tiles' output arcs had not reached.
r21 (runs/r21_release_1_1_third.rst) met flat hold but read 102.3 ps of
flat clock skew at SS, because two long clock wires of the top routed
differently from r20. Commit d260ce0 gave the top's ECO stage a window that
holds the clock arrivals at SS, as the flat check takes them, within 80 ps
by threshold-voltage swaps on the end leaves' own stages. Run r22
(runs/r22_release_1_1.rst) repeated r21's tile and r21's top through
routing, and the window swapped the seven stages of one core leaf, which
brought the flat skew to 79.0 ps.

Open, and not a miss of any target:

- the ECO stage's hold buffers (`ECO_HOLD=1`) have not been seen to finish
  at the top, and r22 needs none (back-end document, section ECO).
- at a release run the tile's extra testbench cases do not count, and
  control mutants of commit_control that only those cases reach survive
  there (17 of 20 caught, against a bar of 14).
- both levels exceed their cell estimates (tile by 68%, top by 75%); the
  reasons are in the specification's section on the choice of CHIEN_P and
  in run r01.
- the top's clock balance rests on the tree stage's estimate of its wires,
  and two routings of one netlist can move a leaf by 10 to 20 ps (r20 and
  r21). The ECO stage's skew window corrects that on the routed database.

The outlines were sized again for the stand-back netlist at a tile of
128.952 x 75.330 um and a die of 564.948 x 470.880 um (floorplan document,
section *RTL freeze*). A later change to the RTL needs a reason from a
report, a review or a failing test.

## Release

Release 1.1 is the design built by run r22 from commit 25910fc: one `make
signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` on a clean checkout, 204
minutes, that ends in `SIGNOFF PASS` at both levels with `make checks` and
`make checks-bad` passing, and `signoff run --release` passing at both
levels on that layout (build/signoff/fec_tile.release and
build/signoff/baddeck_fec.release). Its figures are in
runs/r22_release_1_1.rst. Signed off: both levels at every target of the
specification, with `signoff/pending` empty. What changed from release 1.0
is the stand-back rule, which closes the design review's faults R14 and
R15, and the outlines that it needed at 58%: the tile grew from 126.792 x
73.710 um to 128.952 x 75.330 um and the die from 556.308 x 463.590 um to
564.948 x 470.880 um. Every port, clock and supply and the pin order are
those of release 1.0. The integration notes (doc/integration.rst) are taken
on this layout.

Release 1.0 is the design built by run r15 from commit f6c8bbb: one `make
signoff` on a clean checkout that ends in `SIGNOFF PASS` at both levels with
`make checks` passing, and `signoff run --release` passing at both levels on
that layout (66 min). Its figures are in runs/r15_clean_rebuild.rst. Signed
off: both levels at every target of the specification, with
`signoff/pending` empty. Open in it: the two faults of the decoding rule
from the second review round (design review R14 and R15), which leave some
bits wrong after a crossing of two commits (in the reference model, 31 bits
in 27 of 600 random frames of 40 errors, and none in the workload's frames).
Commit f6c8bbb still builds release 1.0. A second clean `make signoff` of
commit d9b8eeb, which adds to f6c8bbb only r15's record and a make that
runs the top's sign-off alone, on another machine of the same kind gave `SIGNOFF PASS` at both levels, as
r15 did, and repeated r15's tile exactly, but flat timing missed hold there
by 5.0 ps at FF (r15: +0.5 ps). That flat reading took its port reference
from every register, tiles' included, where sign-off's leaves the tiles
out (checks document, Flat timing). Where two builds of one commit part is
described in the back-end document, section Repeatability.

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
layout's checks; 204 minutes in run r22). `SIGNOFF_FLAGS=--record` makes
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

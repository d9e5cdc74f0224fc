# baddeck-fec

baddeck-fec is the inner forward error correction decoder of one 106.25 Gb/s
lane: an extended half-product code with errors-and-erasures BCH(256,239)
components over GF(2^8), decoded iteratively by sixteen copies of a hardened
decoder tile (`fec_tile`) that trade corrections through a central exchange.
The top level (`baddeck_fec`) holds the AXI4-Stream ports, three 256 x 256
frame buffer SRAMs, the exchange, the frame schedule and an APB register slave.
It is built for ASAP7 at 1.0 GHz.

![plan view of the top level](runs/top_plan.png)

The top's final layout (run r11), cells coloured by the module that they
belong to: the 4 x 4 tiles, the three SRAMs in the north band with the stream
logic around them, and the exchange on the central cross of channels. The
routed signal metal of the top is in [runs/top_routed.png](runs/top_routed.png)
and that of the tile in [runs/tile_routed.png](runs/tile_routed.png).

The design is **not signed off**. The tile signs off (`SIGNOFF PASS
fec_tile`, run r09). The top has been taken to GDS and through the sign-off
command and still misses, as listed under *Status* and in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| information throughput | at least 106.25 Gb/s | 111.53 Gb/s (K = 28,441 bits each 255 cycles), RTL and final netlist | workload-figures, r08 netlist; bench in sign-off r11 |
| latency, last word in to first word out | at most 280 cycles, the same for every frame | 261 cycles, spread 0 | workload-figures; bench in sign-off r11 |
| exchange latency without contention | at most 3 cycles | 3 cycles over the workload's 470 uncontended messages; 4 to 5 cycles for the 40 contended | workload-figures, RTL at 56b2a8c and r08 netlist |
| core clock, tile | 1.0 GHz at SS, 0.63 V, 100 C; hold at FF | setup +12.5 ps at SS, hold +9.9 ps at FF, sign-off | r09, e4f6c1c |
| core clock, top | 1.0 GHz at SS; hold at FF | setup +12.2 ps at SS (met); hold -25.3 ps at FF (32 endpoints), -24.7 ps at SS and -23.1 ps at TT, in both modes, sign-off | r11, 55c4dc7 |
| tile size | about 24,000 cells | 38,682 cells at CHIEN_P = 24 | r09 synthesis, 6f341a2 |
| top own size | about 16,000 cells | 28,027 cells | r11 synthesis, 6f341a2 |
| tile utilization | 58% | 57.8% floorplan, 59.4% placed | r09 |
| die | 1.2:1, long edge north | 556.3 x 463.6 um, 1.200 | r09, r11 |
| channels between tiles | at most 12 um | 11.88 um (columns), 10.53 um (rows) | r11 |
| SLVT share | at most 25% of cells | 2.3% tile, 2.7% top (final) | r07 tile check, r11 |
| static IR drop | 3% in all, 0.5% tile and 2.5% top | 0.14% tile; top 11.6% VDD and 3.6% VSS, in the channels (1.78% in r08) | r09, r11 |
| mutants caught | 26 of 30, 14 of 20 in control | tile 28 and 19, top 29 and 17 | r09, r11 sign-off |
| coverage | 90% of lines and branches | 100% of lines and branches tile; top passes | r09, r11 |
| scan chains | every chain shifts | tile 4 chains, top 9 chains (up to 10,033 flops), intact | scan-tile, scan-top on r09 and r11 |
| data slew | at most 320 ps (Liberty) | top: 3 pins at SS, worst 347.3 ps (29 pins, 419.6 ps in r08); TT and FF met | r11 sign-off |
| DRC | no class of error beyond a stock block's | met at the top on 527 of 2,632 windows (2,517 markers in r08's grid); tile met | r11 drc-only run, r09 |
| four-state simulation | no control output unknown after reset | none unknown (RTL) | xprop, 0133eec |
| port register skew | at most 50 ps | top 61.6 ps at SS (2 of 395 registers, scan chain heads in the centre), within 50 ps at TT and FF; tile 13.7 ps | r11 sign-off |
| clock pin slew | at most 60 ps at TT | met at every clock pin of the top at TT (145 ps in r08) | r11 sign-off |
| clock skew, flat | at most 100 ps (project bar) | 139.9 ps at SS (543 to 683 ps, the centre's intended 50 ps lead included), 92.7 ps at FF; flat hold -60.5 ps at SS | flat-timing on r11 |

The run records are in [runs/](runs/index.rst), and the project's own checks
in doc/checks.rst.

## Status

Closed: the specification with its review table (a second review round of
the crossing and commit deadline rules, R14 to R19, with two faults of the
decoding rule still open), the reference model, the RTL of both levels
(frozen), the testbenches, the constraints of both modes, the pin files, the
flow of both levels from synthesis through scan, a designed clock tree at
the top, routing, the ECO stage and GDS, the hand-off views, and the
project's own checks (doc/checks.rst).

The tile signs off: the whole sign-off run ends in `SIGNOFF PASS fec_tile`
(run r09, hold margin 16 ps), and runs/signoff.csv holds its row.

The top's layout of run r11 has its clock built by group and balanced leaf
by leaf to the tiles' registers (floorplan document, section Clocking), and
its power grid joined layer by layer. A drc-only sign-off run on it finds no
class of error beyond a stock block's, where r08 had 2,517 markers in the
grid. Its whole sign-off run (r11, all but drc, which ran on its own; the routing
check had not finished when this revision was written) passes function,
equivalence, crossings, LVS, placement, the grid's connectivity, power, the
macros and the constraints, and meets setup at SS, the clock pin slew and
the port skew at TT and FF. It fails on:

- hold, -25.3 ps at FF, -24.7 ps at SS and -23.1 ps at TT, in both modes, on
  the stream inputs into ingress/in_data and short paths in the band (about
  30 endpoints): once extracted, the H-tree to the tiles came out 19% faster
  than estimated while the delay lines kept their delay, so the band's and
  port registers' clocks spread from 576 to 654 ps at SS, behind the tiles'
  registers;
- port register skew at SS, 61.6 ps against 50 ps on two scan chain heads
  in the exchange centre, which the centre's 50 ps lead clocks late;
- data slew at SS on three pins of long nets in the centre, worst 347.3 ps
  against 320 ps;
- static IR drop, 11.6% on VDD and 3.6% on VSS against 2.5%, in the
  horizontal channels between tile rows: with the grid joined layer by
  layer, the channels' short M5 straps reach it only where an M6 strap
  crosses the channel, and the grid generator removed those vias next to
  the tiles (1.78% in r08, whose grid broke the deck instead);
- the missing record row.

The flat check across the hierarchy meets setup and misses hold on the same
inputs (-60.5 ps at SS) and the 100 ps skew bar (139.9 ps at SS).

Each miss stands in `signoff/pending` with its figure and next step, and the
records of runs r09 to r11 give their causes. Both levels exceed their cell
estimates (tile by 61%, top by 75%); the reasons are in the specification's
section on the choice of CHIEN_P and in run r01.

The RTL is frozen at commit 6f341a2 with a tile of 126.792 x 73.710 um and a
die of 556.308 x 463.590 um (derived in the floorplan document, section *RTL
freeze*). A later change to the RTL needs a reason from a report, a review or
a failing test.

## Release

Release 1.0 is not made. It needs both levels to pass sign-off and
`signoff run --release`, and the top does not pass yet. This revision is the
state of the design for the next closure run: the tile signed off in run r09,
the top at run r11 with the misses above.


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
sign-off on the tile and then the top, and runs both sets of checks. A stage
reruns only when the content of its inputs changes. `build/` may be a link to
a cache folder. `make handoff` collects the hand-off views of both levels
(GDS, abstract LEF, netlist, SPEF, the SDC of each mode, Liberty at SS, TT
and FF) into `build/handoff/<level>/`, `make workload-figures-netlist` measures
the workload's figures on the final netlists, `make top-hold-buffers` counts
the top's hold buffers by the pin they serve, and `make top-picture RUN=<id>`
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

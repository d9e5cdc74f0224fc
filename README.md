# baddeck-fec

baddeck-fec is the inner forward error correction decoder of one 106.25 Gb/s
lane: an extended half-product code with errors-and-erasures BCH(256,239)
components over GF(2^8), decoded iteratively by sixteen copies of a hardened
decoder tile (`fec_tile`) that trade corrections through a central exchange.
The top level (`baddeck_fec`) holds the AXI4-Stream ports, three 256 x 256
frame buffer SRAMs, the exchange, the frame schedule and an APB register slave.
It is built for ASAP7 at 1.0 GHz.

![plan view of the top level](runs/top_plan.png)

The top's final layout (run r12), cells coloured by the module that they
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
| information throughput | at least 106.25 Gb/s | 111.53 Gb/s (K = 28,441 bits each 255 cycles), RTL and final netlist | workload-figures on the RTL at 05b2c01 and on r12's netlist; bench in sign-off r12 |
| latency, last word in to first word out | at most 280 cycles, the same for every frame | 261 cycles, spread 0 | workload-figures as above; bench in sign-off r12 |
| exchange latency without contention | at most 3 cycles | 3 cycles over the workload's 470 uncontended messages; 4 to 5 cycles for the 40 contended | workload-figures as above |
| core clock, tile | 1.0 GHz at SS, 0.63 V, 100 C; hold at FF | setup +12.5 ps at SS, hold +9.9 ps at FF, sign-off | r09, e4f6c1c |
| core clock, top | 1.0 GHz at SS; hold at FF | setup -9.7 ps at SS in func on one scan input (scan_in[0]), the exchange request +5.5 ps; hold -14.9 ps at FF (9 endpoints), -8.0 ps at SS and -7.3 ps at TT (1 each), in both modes, on scan paths into the exchange centre, sign-off | r12, 7cbc863 |
| tile size | about 24,000 cells | 38,682 cells at CHIEN_P = 24 | r09 synthesis, 6f341a2 |
| top own size | about 16,000 cells | 28,027 cells | r12 synthesis, 6f341a2 |
| tile utilization | 58% | 57.8% floorplan, 59.4% placed | r09 |
| die | 1.2:1, long edge north | 556.3 x 463.6 um, 1.200 | r09, r12 |
| channels between tiles | at most 12 um | 11.88 um (columns), 10.53 um (rows) | r12 |
| SLVT share | at most 25% of cells | 2.2% tile, 0.9% top (final) | tile-final-check on r09, design check on r12 |
| static IR drop | 3% in all, 0.5% tile and 2.5% top | 0.14% tile, 1.43% top (11.6% in r11) | r09, r12 |
| mutants caught | 26 of 30, 14 of 20 in control | tile 28 and 19, top 29 and 17 | r09, r12 sign-off |
| coverage | 90% of lines and branches | 100% of lines and branches tile; top passes | r09, r12 |
| scan chains | every chain shifts | tile 4 chains, top 9 chains (up to 10,034 flops), intact | scan-tile on r09, scan-top on r12 |
| data slew | at most 320 ps (Liberty) | top: 2 pins at SS, worst 347.9 ps (29 pins, 419.6 ps in r08); TT and FF met | r12 sign-off |
| DRC | no class of error beyond a stock block's | met at the top on 527 of 2,632 windows (2,517 markers in r08's grid); tile met | r12 sign-off, r09 |
| four-state simulation | no control output unknown after reset | none unknown (RTL) | xprop, 0133eec |
| port register skew | at most 50 ps | top 59.7 ps at SS (34 of 395 registers), within 50 ps at TT and FF; tile 13.7 ps | r12 sign-off |
| clock pin slew | at most 60 ps at TT | top 64.2 ps at 1 of 3,186 pins (egress/m_axis_tlast); met in r11 | r12 sign-off |
| clock tree | every register behind a tree | top: 3 pclk registers on the port, behind no buffer | r12 sign-off |
| clock skew, flat | at most 100 ps (project bar, with the centre's 85 ps lead and the SRAMs' 40 ps lag taken off) | 99.1 ps at SS (157.4 ps without the offsets), 90.7 ps at FF; flat hold -14.9 ps at FF | flat-timing on r12 |

The run records are in [runs/](runs/index.rst), and the project's own checks
in doc/checks.rst.

## Status

Closed: the specification with its review table (a second review round of
the crossing and commit deadline rules, R14 to R19, with two faults of the
decoding rule still open), the reference model, the RTL of both levels
(frozen), the testbenches, the constraints of both modes, the pin files, the
flow of both levels from synthesis through scan, a designed clock tree at
the top, routing, the ECO stage's threshold swaps (its hold buffers have not
yet been seen to finish at the top) and GDS, the hand-off views, and the
project's own checks (doc/checks.rst).

The tile signs off: the whole sign-off run ends in `SIGNOFF PASS fec_tile`
(run r09, hold margin 16 ps), and runs/signoff.csv holds its row.

The top's layout of run r12 has its clock built by group and balanced leaf
by leaf to the tiles' registers on estimates corrected by the extraction of
run r11 (floorplan document, section Clocking), and a power grid joined
layer by layer with M6 pairs of its own in every channel between tile rows.
Its whole sign-off run (r12) passes function, equivalence, gate-level
simulation, coverage, mutants, crossings, LVS, DRC, the grid's connectivity,
static IR drop (1.43%), routing, placement, power, the macros and the
constraints. It fails on:

- setup at SS in func, -9.7 ps on scan_in[0] into ingress/in_data[21]: the
  chain's first flop sits in the north band, about 470 ps of wire from its
  port against a budget of half a period, and the band's registers are now
  clocked about 50 ps earlier than in r11;
- hold, -14.9 ps at FF (9 endpoints), -8.0 ps at SS and -7.3 ps at TT (one
  each), in both modes, on scan paths into the exchange centre, which is
  clocked about 70 ps after the rest; the clock tree stage repaired them with
  a margin of 25 ps on the estimate, which extraction did not keep;
- port register skew at SS, 59.7 ps against 50 ps: the port registers'
  leaves spread from 526 to 590 ps once extracted;
- clock tree: 3 pclk registers hang on the port with no buffer, where a slew
  repair after placement split pclk's load;
- clock pin slew at TT, 64.2 ps against 60 ps at one pin;
- data slew at SS on two pins of long nets in the centre, worst 347.9 ps
  against 320 ps;
- the missing record row (the run wrote one, which was left out because the
  run fails).

The flat check across the hierarchy meets the skew bar (99.1 ps at SS with
the centre's lead and the SRAMs' lag taken off) and misses setup on the same
scan input (-11.4 ps) and hold on the same scan paths (-14.9 ps at FF).

Each miss stands in `signoff/pending` with its figure and next step, and the
records of runs r09 to r12 give their causes. The hold misses at the top have
now had three attempts at the clock (r10, r11, r12), and fell from -25.3 ps
and 32 endpoints to -14.9 ps and 9. The hold buffers of the ECO stage on the
routed database would close them, but that stage has not yet been seen to
finish at the top: on r12 its detailed router takes about 22 minutes an
iteration over the whole die, and the trial was stopped in its second
iteration (back-end document, section ECO). Both levels exceed their cell estimates (tile by 61%, top by
75%); the reasons are in the specification's section on the choice of
CHIEN_P and in run r01.

The RTL is frozen at commit 6f341a2 with a tile of 126.792 x 73.710 um and a
die of 556.308 x 463.590 um (derived in the floorplan document, section *RTL
freeze*). A later change to the RTL needs a reason from a report, a review or
a failing test.

## Release

Release 1.0 is not made. It needs both levels to pass sign-off and
`signoff run --release`, and the top does not pass yet. This revision is the
state of the design for the next closure run: the tile signed off in run r09,
the top at run r12 with the misses above.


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

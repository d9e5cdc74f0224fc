# baddeck-fec

baddeck-fec is the inner forward error correction decoder of one 106.25 Gb/s
lane: an extended half-product code with errors-and-erasures BCH(256,239)
components over GF(2^8), decoded iteratively by sixteen copies of a hardened
decoder tile (`fec_tile`) that trade corrections through a central exchange.
The top level (`baddeck_fec`) holds the AXI4-Stream ports, three 256 x 256
frame buffer SRAMs, the exchange, the frame schedule and an APB register slave.
It is built for ASAP7 at 1.0 GHz.

![plan view of the top level](runs/top_plan.png)

The top's final layout (run r14, which r15 repeated), cells coloured by the
module that they belong to: the 4 x 4 tiles, the three SRAMs in the north band with the stream
logic around them, and the exchange on the central cross of channels. The
routed signal metal of the top is in [runs/top_routed.png](runs/top_routed.png)
and that of the tile in [runs/tile_routed.png](runs/tile_routed.png).

Both levels sign off. Run r15, one `make signoff` from a clean checkout of
commit f6c8bbb, rebuilt both from the RTL and ended in `SIGNOFF PASS
fec_tile` and `SIGNOFF PASS baddeck_fec` with the project's checks passing.
It repeated the tile of run r09 and the top of run r14 (see *Status*).
It is release 1.0 (see *Release*).

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| information throughput | at least 106.25 Gb/s | 111.53 Gb/s (K = 28,441 bits each 255 cycles), RTL and final netlist | workload-figures on the RTL and on the final netlists of r15; bench in sign-off r15 |
| latency, last word in to first word out | at most 280 cycles, the same for every frame | 261 cycles, spread 0 | as above |
| exchange latency without contention | at most 3 cycles | 3 cycles over the workload's 470 uncontended messages; 4 to 5 cycles for the 40 contended | workload-figures as above |
| core clock, tile | 1.0 GHz at SS, 0.63 V, 100 C; hold at FF | setup +12.5 ps at SS, hold +9.9 ps at FF | sign-off r15 (as r09), f6c8bbb; its release run |
| core clock, top | 1.0 GHz at SS; hold at FF | setup +9.7 ps at SS (the exchange request), hold +0.7 ps at FF, +11.9 ps at TT and +21.1 ps at SS, in both modes | sign-off r15 (as r14), f6c8bbb |
| tile size | about 24,000 cells | 38,682 cells at CHIEN_P = 24 | r15 synthesis (as r09), RTL of 6f341a2 |
| top own size | about 16,000 cells | 28,027 cells | r15 synthesis, RTL of 6f341a2 |
| tile utilization | 58% | 57.8% floorplan, 59.4% placed | r09, r15 |
| die | 1.2:1, long edge north | 556.3 x 463.6 um, 1.200 | r15 |
| channels between tiles | at most 12 um | 11.88 um (columns), 10.53 um (rows) | r15 |
| SLVT share | at most 25% of cells | 2.2% tile, 0.9% top (final) | tile-final-check and top-final-check in r15 |
| static IR drop | 3% in all, 0.5% tile and 2.5% top | 0.14% tile, 1.42% (VDD 1.42%, VSS 1.40%) top | sign-off r15 |
| mutants caught | 26 of 30, 14 of 20 in control | tile 28 and 19 (28 and 16 in the release run, where the extra bench case does not count), top 29 and 17 | sign-off r15 and the tile's release run |
| coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.7% | sign-off r15 |
| scan chains | every chain shifts | tile 4 chains, top 9 chains (up to 10,034 flops), intact | scan-tile and scan-top in r15 |
| data slew | at most 320 ps (Liberty) | met at every corner, worst 310.8 ps at SS (ingress/_2407_/A); r13 had one net at 346.0 ps | sign-off r15 |
| DRC | no class of error beyond a stock block's | met at both levels | sign-off r15 |
| four-state simulation | no control output unknown after reset | none unknown (RTL) | xprop in r15 |
| port register skew | at most 50 ps | top 40.1 ps at SS, 33.8 ps at TT, 34.2 ps at FF; tile 13.7 ps | sign-off r15 |
| clock pin slew | at most 60 ps at TT | top 40.5 ps, tile 26.3 ps | sign-off r15 |
| clock skew, flat | at most 100 ps (project bar, with the centre's 85 ps lead and the SRAMs' 40 ps lag taken off) | 77.0 ps at SS; flat setup and hold met in both modes at SS and FF | flat-timing in r15 |
| power | reported | 171.6 mW at TT in the workload (SRAMs estimated) | sign-off r15 |

The run records are in [runs/](runs/index.rst), and the project's own checks
in doc/checks.rst.

## Status

Closed: the specification with its review table (a second review round of
the crossing and commit deadline rules, R14 to R19, with two faults of the
decoding rule still open), the reference model, the RTL of both levels
(frozen), the testbenches, the constraints of both modes, the pin files, the
flow of both levels from synthesis through scan, the designed clock tree of
the top, routing, the ECO stage and GDS, the hand-off views, and the
project's own checks (doc/checks.rst).

Run r15 is one `make signoff` from a clean checkout of commit f6c8bbb with
an empty `build/` (runs/r15_clean_rebuild.rst). It rebuilt both levels from
the RTL, and every stage ran at the thread count of the recorded runs. The
tile came out exactly as in run r09, and the top's cells, places and wires
exactly as in run r14, with only two hold buffers' names swapped. The tile's
sign-off ended in `SIGNOFF PASS fec_tile`. The top's sign-off was killed for
memory beside the checks and a second sign-off run started by hand, and was
run again alone in the same checkout (`make signoff-top`), which rebuilt
nothing. It ended in `SIGNOFF PASS baddeck_fec`. The project's checks
(`make checks`, `make checks-bad`) passed inside the make: flat timing of
the hierarchy in both modes at SS and FF, with a clk skew of 77.0 ps against
the 100 ps bar, the scan shift of every chain, the workload figures on the
RTL and on the final netlists, the four-state simulation and the exchange
latency. `signoff/pending` is empty.

How the top got there is in the runs r10 to r14. Run r13 rebuilt it from its
clock tree stage with every scan chain beginning at its flop nearest the
pin, a tree of its own for pclk, the stream port registers aimed at the
design's mean arrival and wider hold margins on scan paths between clock
groups. Run r14 took r13's routed database through the ECO stage again with
two threshold-voltage steps added, one for a net over the slew limit and one
for the clock of a scan chain's head (runs/r13_r14_top_scan_heads_and_eco.rst).
Its whole sign-off run wrote the top's row of runs/signoff.csv.

Not yet done, and listed here because nothing in `signoff/pending` holds them:

- two faults of the decoding rule found in the second review round (design
  review R14 and R15). The RTL implements the rule as the specification
  states it, and a fix needs the rule changed in the model, the tile's RTL
  and a new layout of the tile.
- the ECO stage's hold buffers (`ECO_HOLD=1`) have not been seen to finish
  at the top, and r14 needs none (back-end document, section ECO).
- at a release run the tile's extra testbench case does not count, and
  three control mutants of commit_control that only that case reaches
  survive there (16 of 20 caught, against a bar of 14).
- both levels exceed their cell estimates (tile by 61%, top by 75%); the
  reasons are in the specification's section on the choice of CHIEN_P and
  in run r01.

The RTL is frozen at commit 6f341a2 with a tile of 126.792 x 73.710 um and a
die of 556.308 x 463.590 um (derived in the floorplan document, section *RTL
freeze*). A later change to the RTL needs a reason from a report, a review or
a failing test.

## Release

Release 1.0 is the design built by run r15 from commit f6c8bbb: one `make
signoff` on a clean checkout that ends in `SIGNOFF PASS` at both levels with
`make checks` passing, and `signoff run --release` passing at both levels on
that layout (build/signoff/fec_tile.release and
build/signoff/baddeck_fec.release, 66 min). Every figure in the table
above is from r15 or, where r15 repeated a run exactly, from that run.
Signed off: both levels at every target of the specification, with
`signoff/pending` empty. Open: the two faults of the decoding rule from the
second review round (design review R14 and R15), which leave some bits
wrong after a crossing of two commits (in the reference model, 31 bits in
27 of 600 random frames of 40 errors, and none in the workload's frames),
and the items listed under *Status*.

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
checks of the RTL beside the top's flow). A stage reruns only when the
content of its inputs changes, and each stage runs at the thread count of
the recorded runs (back-end document), so that a rebuild repeats them. `build/` may be a link to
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

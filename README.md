# baddeck-fec

baddeck-fec is the inner forward error correction decoder of one 106.25 Gb/s
lane: an extended half-product code with errors-and-erasures BCH(256,239)
components over GF(2^8), decoded iteratively by sixteen copies of a hardened
decoder tile (`fec_tile`) that trade corrections through a central exchange.
The top level (`baddeck_fec`) holds the AXI4-Stream ports, three 256 x 256
frame buffer SRAMs, the exchange, the frame schedule and an APB register slave.
It is built for ASAP7 at 1.0 GHz.

![routed top level](runs/top_routed.png)

The routed top, signal metal only: the 4 x 4 tiles, the north band with the
three SRAMs (black boxes without layout) among the densest wiring, and the
exchange on the central cross of channels. The routed tile is in
[runs/tile_routed.png](runs/tile_routed.png).

The design is **not signed off**. The tile signs off (`SIGNOFF PASS
fec_tile`, run r07); the top has been taken to GDS and through the sign-off
command and still misses, as listed in `signoff/pending` and under *Status*.

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| information throughput | at least 106.25 Gb/s | 111.53 Gb/s (K = 28,441 bits each 255 cycles) | bench run workload, 6f341a2 |
| latency, last word in to first word out | at most 280 cycles, the same for every frame | 261 cycles, spread 0 | bench run workload, 6f341a2 |
| exchange latency without contention | at most 3 cycles | 3 cycles, 1,416 messages (RTL) | exchange-latency, 0133eec |
| core clock, tile | 1.0 GHz at SS, 0.63 V, 100 C; hold at FF | setup +20.9 ps at SS, hold +2.8 ps at FF, sign-off | r07, 6f341a2 |
| core clock, top | 1.0 GHz at SS; hold at FF | setup -15.8 ps at SS (2 endpoints), hold -21.8 ps at FF (29 endpoints), sign-off | r08, 6f341a2 |
| tile size | about 24,000 cells | 38,682 cells at CHIEN_P = 24 | r07 synthesis, 6f341a2 |
| top own size | about 16,000 cells | 28,027 cells | r08 synthesis, 6f341a2 |
| tile utilization | 58% | 57.8% floorplan, 59.4% placed | r07 |
| die | 1.2:1, long edge north | 556.3 x 463.6 um, 1.200 | r07, r08 |
| channels between tiles | at most 12 um | 11.88 um (columns), 10.53 um (rows) | r08 |
| SLVT share | at most 25% of cells | 2.3% tile, 4.1% top (final) | r07, r08 |
| static IR drop | 3% in all, 0.5% tile and 2.5% top | 0.12% tile, 1.78% top | r07, r08 |
| mutants caught | 26 of 30, 14 of 20 in control | tile 28 and 16, top 28 and 15 | r07, sign-off mutants on 6f341a2 |
| coverage | 90% of lines and branches | 100% of lines; branches 100% tile, 99.7% top | r07, r08 |
| scan chains | every chain shifts | tile 4 chains, top 9 chains (up to 10,034 flops), intact | scan-tile r07, scan-top r08 |
| four-state simulation | no control output unknown after reset | none unknown (RTL) | xprop, 0133eec |
| clock skew, flat | at most 100 ps (project bar) | 177.9 ps at SS (tile registers from 527 ps, top registers to 705 ps) | flat-timing on r08 |

The run records are in [runs/](runs/index.rst), and the project's own checks
in doc/checks.rst.

## Status

Closed: the specification with its review table, the reference model, the
RTL of both levels (frozen), the testbench, the constraints of both modes, the
flow of both levels from synthesis through scan, clock tree, routing, an ECO
stage and GDS, and the project's own checks (doc/checks.rst).

The tile signs off: the whole sign-off run on the frozen RTL ends in
`SIGNOFF PASS fec_tile` (run r07).

The top's whole sign-off run (run r08) passes 25 checks, among them
function, equivalence, crossings, LVS, IR drop and routing, and fails on:

- setup, -15.8 ps at SS on the exchange request into the centre registers;
- hold, -21.8 ps at FF from the tiles into egress, because the top's
  register tree is clocked about 140 ps after the tiles' own registers
  (flat clk skew 177.9 ps against the project's 100 ps);
- port register skew (67 ps against 50 ps) and clock slew at four pins;
- data slew on long wires in the centre;
- DRC in the top's power grid at the centre (M6 maximum width, V7
  enclosure);
- the missing record row.

Each stands in `signoff/pending` with its figure and next step. Both levels
exceed their cell estimates (tile by 61%, top by 75%); the reasons are in the
specification's section on the choice of CHIEN_P and in run r01. The ECO
stage repairs setup only: adding hold buffers and routing them again on the
routed database broke connectivity on untouched nets (DRT-0206).

The RTL is frozen at commit 6f341a2 with a tile of 126.792 x 73.710 um and a
die of 556.308 x 463.590 um (derived in the floorplan document, section *RTL
freeze*). A later change to the RTL needs a reason from a report, a review or
a failing test.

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
a cache folder. The hand-off views of each level (abstract LEF, Liberty at
SS, TT and FF, each corner written in a session of its own) are in
`build/flow/<level>/final/` (`make tile-final-views top-final-views`), and
its GDS, netlist, DEF and SPEF in `build/flow/<level>/6_final.*`.

Tools: the installed `signoff` command, Yosys with read_slang, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy and pytest (CI
installs python3-pytest), and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`.

## Repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; `fec_pkg.sv` holds every shared parameter |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact, cycle-accurate reference model and case generator |
| tests/cases/ | testbench inputs and expected outputs, generated by `make cases` |
| tests/tile/, tests/top/ | unit checks of the tile and the top |
| tests/scan/, tests/xprop/, tests/exchange/ | scan shift simulation, four-state simulation, exchange latency |
| constraints/ | SDC of both levels, modes func and shift |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by make |
| signoff/ | sign-off configuration and open items |
| doc/ | specification, interface, design review, constraints, floorplan, back end, project checks, integration notes |
| runs/ | table of runs and records of the runs that decided something |

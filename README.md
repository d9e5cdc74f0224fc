# baddeck-fec

baddeck-fec is the inner forward error correction decoder of one 106.25 Gb/s
lane: an extended half-product code with errors-and-erasures BCH(256,239)
components over GF(2^8), decoded iteratively by sixteen copies of a hardened
decoder tile (`fec_tile`) that trade corrections through a central exchange.
The top level (`baddeck_fec`) holds the AXI4-Stream ports, three 256 x 256
frame buffer SRAMs, the exchange, the frame schedule and an APB register slave.
It is built for ASAP7 at 1.0 GHz.

![placed top level](runs/top_placed.png)

The placed top: the 4 x 4 tiles, the three SRAMs in the north band and the
exchange on the central cross of channels. The routed tile is in
[runs/tile_routed.png](runs/tile_routed.png).

The design is **not signed off**. The tile is routed and its first whole
sign-off run misses on one setup endpoint; the top is placed (see *Status*).

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| information throughput | at least 106.25 Gb/s | 111.53 Gb/s (K = 28,441 bits each 255 cycles) | bench run workload, 60a5c8a |
| latency, last word in to first word out | at most 280 cycles, the same for every frame | 261 cycles, spread 0 | bench run workload, 60a5c8a |
| core clock, tile | 1.0 GHz at SS, 0.63 V, 100 C | setup -9.1 ps at SS (1 endpoint), hold +0.1 ps at FF, routed, sign-off | r05, b007a7c |
| core clock, top | 1.0 GHz at SS | WNS -42.7 ps placed, ideal clocks | r04, 693b49e |
| tile size | about 24,000 cells | 38,712 cells at CHIEN_P = 24 | r01, 196c468 |
| top own size | about 16,000 cells | 27,502 cells | r01, c4a9911 |
| tile utilization | 58% | 57.8% floorplan, 59.3% placed | r03 |
| die | 1.2:1, long edge north | 558.0 x 464.9 um, 1.200 | r04 |
| channels between tiles | at most 12 um | 11.88 um (columns), 10.53 um (rows) | r04 |
| SLVT share | at most 25% of cells | 3.4% tile, 1.0% top (synthesis) | r01 |
| mutants caught | 26 of 30, 14 of 20 in control | top 28 and 15, tile 28 and 16 | sign-off mutants, 60a5c8a |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | sign-off coverage, 60a5c8a |
| static IR drop, tile | share of 0.5% | 0.132% | r05 |
| DRC, LVS, gate simulation, equivalence, crossings, tile | clean | pass | r05 |
| clock skew and latency, tile | | 29 ps, 262 ps at SS | r05 |
| top after routing, IR drop, exchange latency after layout | see the limits | not yet measured | |

The run records are in [runs/](runs/index.rst).

## Status

Closed: the specification with its review table, the reference model, the RTL
of both levels, the testbench (12 runs, all passing), the constraints of both
modes, and the flow of both levels through placement with its checks. The
sign-off command's lock, design, bench, coverage and mutants checks pass at
both levels, and its early constraint checks pass on the placed tile and the
synthesized top.

The tile has been taken through scan stitching, clock tree, routing and GDS,
and its whole sign-off run passes every check except one setup endpoint
(-9.1 ps, the exchange grant into its boundary register) and the missing record
row; both stand in signoff/pending.

Open: the fix of the grant path, the top's clock tree, routing, GDS and whole
sign-off run, and the project's own checks that need a layout (scan flush,
four-state simulation, flat timing, exchange latency, clock slew). The top's
placement has not been repeated since the ingress slice was registered
(commit 3bb6c68). Both levels exceed
their cell estimates (tile by 61%, top by 72%); the reasons are in the
specification's section on the choice of CHIEN_P and in run r01.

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
builds both levels through placement, and `make signoff` rebuilds every level
and runs sign-off. A stage reruns only when the content of its inputs changes.
`build/` may be a link to a cache folder.

Tools: the installed `signoff` command, Yosys with read_slang, OpenROAD,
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
| constraints/ | SDC of both levels, modes func and shift |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by make |
| signoff/ | sign-off configuration and open items |
| doc/ | specification, interface, design review, constraints, floorplan, integration notes |
| runs/ | table of runs and records of the runs that decided something |

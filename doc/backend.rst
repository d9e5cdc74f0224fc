Back end
========

Both levels go from the placed database to the GDS through the same stages,
each an OpenROAD or KLayout script under ``flow/`` with its rules in
``flow/backend.mk``. As in the placement flow, a stage reruns when the content
hash of its inputs changes. The tile runs first, because the top reads the
abstract LEF, the Liberty views and the GDS of the routed tile.

========== ======================= ================================================
stage      script                  result
========== ======================= ================================================
5_1_cts    flow/cts.tcl            clock trees, setup and hold repair
5_2_grt    flow/global_route.tcl,  global routes, repair on the routed wires, and at
           flow/grt_slew.tcl       the top a last slew repair on the final routes
5_3_route  flow/route.tcl          detailed routes
5_4_eco    flow/extract.tcl,       extraction, then setup repair by threshold voltage
           flow/eco.tcl            on the extracted wires
6_final    flow/finish.tcl         fill, supply check, database, DEF, netlist, SPEF
6_stream   flow/stream.py          GDS
6_report   flow/final_report.tcl   timing on the extracted wires, one mode a session
views      flow/final_views.tcl    abstract LEF and Liberty of the final tile and top
========== ======================= ================================================

========================= ===================================================
target                    builds
========================= ===================================================
``tile-cts``, ``top-cts`` the clock tree stage of a level
``tile-grt``, ``top-grt`` global routing
``tile-route``,           detailed routing
``top-route``
``tile-final``,           fill, GDS, timing reports and ``final.png``
``top-final``
``tile-final-views``      ``build/flow/fec_tile/final/``: abstract LEF, Liberty
                          views at SS, TT and FF
``top-final-views``       ``build/flow/baddeck_fec/final/``: the same for the top
``tile-final-check``,     the design checks of ``flow/check/design.tcl`` on
``top-final-check``       the final database
``signoff-tile``,         sign-off of one level, once its layout and views
``signoff-top``           are built
``signoff``               everything from a clean checkout, sign-off of both
                          levels and the project's checks
========================= ===================================================

``make signoff`` runs the tile's sign-off and the checks of the RTL beside
the top's flow, each part a make of its own at a fixed number of jobs, so
the flow never waits behind a check. The top's sign-off then runs beside
the checks of the layout, with no other sign-off run. Beside those checks
and another sign-off run, the top's sign-off was killed for memory in run
r15, with 17.7 GB in its main process; without the second run the two ran
side by side in run r20, by hand, and in runs r21 and r22 in the make,
where the sign-off took 62 minutes and the checks about 30, and the whole
make 220 and 204 minutes. The checks run at an out-of-memory score of 1000, so that the
kernel takes them first: the make then fails, and the sign-off's result
stands.

Every stage runs at a fixed thread count: the tile at 8 threads through
placement, 4 for the clock tree, global route and the stages after routing,
and 8 for detailed routing, and the top at 12 (``TILE_PLACE_THREADS``,
``TILE_THREADS``, ``TILE_ROUTE_THREADS`` and ``TOP_THREADS`` in
``flow/flow.mk``). The recorded runs r09 and r14 were made at 4 threads for
the whole tile back end, and r18 routed the tile at 8, in 29 minutes
against 57. ``THREADS=N`` on the command line overrides all of them.
At these counts run r15 rebuilt both levels from a clean checkout and
repeated r09's tile exactly. Its top has the same cells, places and wires as
r14's, and only two hold buffers on the stream inputs and their output nets
came out with their names swapped (see the run's record).

Corners and repair
------------------

Every stage from the clock tree on loads the kit's SS and FF Liberty files in
one session, with the tile's slow and fast views and the SRAM's only view at
the top. The kit has the FF file of the RVT simple cells under two names,
the older one a link to the newer, and the flow reads it once, under the
older name. The derates of 5% (10% on the
SRAMs) come from the SDC. Setup is repaired at SS and hold at FF with a
margin of 8 ps, which covers the difference between a block alone and flat.

The SDC is read with ideal clocks for the tree, and read again with
``::clock_tree_built`` set once the tree is built, so that the port delays
count from the mean clock arrival before timing is repaired.

Clock tree
----------

The tile's tree is built by the tree builder of BUFx12_ASAP7_75t_L. Clock
wires are estimated with the resistance and capacitance of M5 (19 ohm/um) in
place of the platform's 51 ohm/um. The clock gates (ICGx1) stay in the tree,
and each gets a subtree of its own. The tile's views state the insertion from
its clk pin to its registers at each corner (``fec_tile_<corner>.clock``).

The builder balances the register tree and each gated subtree on its own,
and in run r16 their leaves lay 49 ps apart at SS once extracted: the
decode bank's gated subtrees at 272 ps, the register tree's leaves at the
flip list and the commit control at 323 ps, and 20 to 30 ps between leaves
of the register tree itself. ``flow/clock_tile.tcl`` therefore brings every
leaf to the 95th percentile of the leaves' arrivals on a global route of
the tile, with BUFx2 stages in front of the leaf's buffer (about 20 ps each
at SS, in up to four rounds), and then gives a leaf still more than 4 ps
early the RVT twin of its buffer (about 8 ps later).

The top's tree is built by ``flow/clock_top.tcl`` and is described with its
figures in the floorplan document (Clocking). Its trunk, the H-tree to the
tiles and the delay lines are placed by the script, the tree builder builds
only the trees of the four register groups, and a balance step brings every
leaf to the arrival of the tiles' registers. The SRAMs' clock pins are
disconnected before the trees are built and joined to the nearest leaf of the
band's tree afterwards, because the tree builder would otherwise put them on
the tiles' macro tree. The same script buffers long data nets against a slew
20% below the limit before routing.

Routing
-------

Signals route on M2 to M5 in the tile and M2 to M7 at the top, clocks from M4
up. The global router derates every layer by 25%, and it stops with an error
when any overflow is left, so detailed routing starts only from a routing
with no overflow. At the top, setup repair and the incremental routes of
the stage can leave a long net of the north band over its slew limit (two
nets at 405 ps in run r16), so ``flow/grt_slew.tcl`` repairs slew once more
on the final routes. Detailed routing runs at most 64 iterations and writes its
markers to ``reports/5_3_route_drc.rpt`` and their count to
``reports/5_3_route_drc.txt``.

ECO
---

The last repair runs on the routed database. A session of its own extracts
the wires to a SPEF, because extraction drops the router's patches from the
database in memory, and a database written after it breaks the minimum-area
and spacing rules. The ECO session reads that SPEF at both corners, ahead of the
constraints, because the SDC takes each port delay's reference register
from the clock arrivals at the time it is read. With the SPEF read after
the SDC, run r21's ECO stage took a register 14.5 ps earlier at FF than
sign-off's reference and read hold misses of up to -18.8 ps on the stream
inputs, where the final database read +0.6 ps. The session then gives
every cell of each failing setup path, from the endpoint back to the
launching register, its SLVT twin. The twins share footprint and pins, so no
wire is routed again.

At the top, ``flow/eco_slew.tcl`` then gives the driver of each net with a
pin over its slew limit its SLVT twin. The few such nets left after routing
are long nets that the repair at global route read as within the limit (in
run r13 one flop's output, 346 ps at SS against 320 ps).

``flow/eco_skew.tcl`` moves the clock of each scan chain's head, a port
register that sits on a leaf of the core's tree, towards the stream port
registers. A head that comes more than 25 ps before their mean arrival at
SS takes the RVT twins of its leaf buffer and of the delay stages that feed
only that buffer, nearest first, until it is within 25 ps or the stages run
out. In run r13 the head of chain 7 came 58 ps before the design's mean
arrival at sign-off, against a limit of 50 ps. A swap that brings the worst
setup or hold slack below zero is taken back.

The same script then holds the top's clock arrivals at SS within an 80 ps
window, on the arrivals as the flat check takes them: less the centre's
lead and the SRAMs' lag, and at a tile's registers its clk pin plus the
tile's own insertion from its slow view. While the window is exceeded, the
leaf at the end farther from the mean takes the faster twin (to SLVT) or
the slower twin (to RVT) of one of its own stages, the leaf buffer first
and then the delay stages that feed only it, under the same rule for setup
and hold. The tree stage balances on the global route's estimate, but the
top's long clock wires (the band's trunk of 133 um, and feeds of 160 um
into some leaves' delay stages) take other layers from one routing to the
next. Between runs r20 and r21, with the same tree, the band's earliest
leaf came 21.6 ps earlier and the core's latest leaf 18.7 ps later, and
flat skew at SS went from 83.7 to 102.3 ps. On r21's routed database the
window took the seven stages of that latest leaf to SLVT, and flat skew at
SS came to 79.0 ps. Run r22, a clean build, routed r21's wires again and
made the same seven swaps.

``flow/eco_hold.tcl`` then repairs hold the same way in reverse. Each cell
of a path that misses hold, from the endpoint back to and including the
launching flop, takes its slower twin (SLVT to LVT, LVT to RVT), one cell a
path in each round. A swap that would bring the worst setup slack at SS
below zero, or below its value before the swap when it is already negative,
is taken back. A slower twin adds only a few picoseconds a cell, so this
serves misses of a few picoseconds. Tried on a copy of run r12's ECO
database, 12 swaps took hold at SS from -8.0 to +0.5 ps and left the worst
miss at FF at -15.6 ps. Run r13 had no hold miss left for it.

Larger hold misses need buffers. ``flow/eco_hold.tcl`` places them on the
routed database, after the swaps, when make is run with ``ECO_HOLD=1``:
every cell already placed is locked, so that only the new buffers move in
legalisation, the nets that touch a new buffer lose their wires, and the
global and detailed routers route them again while every other net keeps its
wires. The detailed router's first iteration still works through the whole
top, which took 54 minutes and 20 GB for 44 buffers on run r08's layout, as
long as the first routing, so the stage is meant for the last few misses and
does not run by default. That trial was stopped in the router's second
iteration to free memory. On run r12's layout the stage placed 21 buffers
and rerouted 42 nets (8 threads): the router's first iteration took 30
minutes and left 61 markers, and its second was at 46 markers after 9
minutes, about 22 minutes an iteration, when the trial was stopped at the
end of the working session. The stage has therefore not yet been seen to
finish, and needs some hours and about 20 GB of memory to itself.

Fill and final files
--------------------

Every empty site gets a FILLER or FILLERxp5 cell of the threshold of its
neighbours (the placer refuses fill of another threshold). After
``global_connect`` both grids must pass ``check_power_grid``. The database,
the DEF and the netlist are written before extraction, which drops the
router's patches. The SPEF comes from the platform's extraction rules and
serves the timing reports and the views.

GDS
---

``flow/stream.py`` reads the DEF with the platform's KLayout technology and
layer map, empties every cell that the DEF brought with its LEF view, and
fills the cells again from the kit's GDS files, so that they stay instances.
At the top the tile's cell is filled from the tile's own GDS, with the kit's
cells inside it shared with the top. The SRAMs have no layout and stay empty
cells. The stream fails on any other empty cell.

Views
-----

The views of both levels are written the same way. The abstract LEF is
written from the final database with every occupied layer obstructed. Each
Liberty view is written in a session of its own with one corner loaded,
because with several corners every view would get the slow clock-to-output. The SDC then leaves out the driving cell, which
``write_timing_model`` would count into every arc. Each input pin of a view
then gets a ``max_transition`` of 80 ps, because its checks are taken at a
sharp edge and the model has no slew limit of its own. In run r18 a net of
200 um reached tile 12's exchange_grant at 614 ps, which the views read at
no cost and flat timing at about 100 ps more.

Setup repair at the top is bounded to 100 iterations in each stage, because
each iteration there takes seconds. The tile's repair is unbounded.

Measured
--------

The figures come from the flow on the frozen RTL (runs r09 and r14, the
latter r13's routed database through the ECO stage). Slack is in ps after
extraction, worst and total, in func mode. The shift mode has the same hold
figures and no setup miss.

========================= ==================== ====================
figure                    fec_tile             baddeck_fec
========================= ==================== ====================
cells before fill         42,473               59,862
cell area                 5,683 um2            5,462 um2
utilization               63.7%                63.6% (with macros)
hold buffers (tree, grt)  3,647 and 52         6,998 and 101
overflow at global route  0                    0
router markers            0                    6, mended by the ECO
setup at SS, final        +12.5, 0.0           +9.7, 0.0
hold at FF, final         +9.9, 0.0            +0.7, 0.0
detailed routing          54 min, 13.1 GB      62 min, 23.1 GB (12 threads)
global routing stage      8 min, 1.8 GB        5 min, 3.7 GB
========================= ==================== ====================

Both levels meet setup and hold in the flow's final timing. At the top the
worst setup path is the exchange request, which the ECO stage's SLVT swaps
(23 cells in r13) bring from -9.7 to +9.7 ps, and the worst hold path at FF
is the exchange clear from the frame control into the centre.

Repeatability
-------------

Apart from the top's clock tree stage, every stage has repeated its result
from the same inputs. Run r15 repeated run r09's tile in every file, and in
r15's final top every cell has run r14's master, place and orientation and
every wire is r14's.

The top's global route stage was rerun five times from r15's clock tree
database with r15's scripts (commit f6c8bbb), at 12 threads, at 8 threads,
at 12 threads on 8 of the machine's 15 cores, at 12 threads with
``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``, and at 12 threads under
``env -i`` with only the tool paths, an empty HOME, another TMPDIR,
``LC_ALL=C`` and another time zone. The mask makes the maths library use
its SSE2 code, as on a CPU without FMA. There ``exp``, ``pow`` and ``sin``
differ from the FMA code in the last bit for about 0.07% of arguments, and
the ``exp`` of an OpenROAD session was seen to change with the mask. Every
rerun wrote r15's DEF, route guides and reports byte for byte. The thread
count, the CPU's code path in the maths library, the number of cores and
the environment therefore leave that stage unchanged.

The top's clock tree stage does not repeat. Its last command,
``optimize_mirroring``, mirrors a slightly different set of cells in each
session, while the stage's timing, path, clock and area reports stay the
same byte for byte. The tree stage was rerun three times from r15's placed
database at 12 threads:

=============== ============== =============== ===============================
tree stage      cells mirrored differ from r15 global route stage on it
=============== ============== =============== ===============================
r14             not kept       5 orientations  r15's routes
r15             19,111         n/a             808,657 um, -49.7 ps, 101
rerun 1         19,112         9 orientations  812,000 um, -64.2 ps, 32
rerun 2         19,113         6 orientations  not run
rerun 3         19,115         4 orientations  not run
=============== ============== =============== ===============================

The last column gives the global wire length, the setup slack at SS after
the stage's repair and the hold buffers that the stage added. Reruns 2 and
3 wrote every cell's master, place and orientation after each command of
the stage, and the two agreed until ``optimize_mirroring``. In a session of
its own, on rerun 2's cells as that command found them, the same command
mirrored 19,112 cells in each of three sessions, so its result depends on
what the stage's earlier commands leave in the session as well as on the
cells. The five cells that r14 and r15 mirrored differently left every
route the same. The nine of rerun 1, six of them buffers of the clock delay
lines, gave another global routing and other repairs, with 59,794 cells
against 59,862 after the stage. A rebuild of the top therefore repeats only
when that command happens to mirror the same cells, or cells whose pins do
not move the global routes.

A clean ``make signoff`` of release 1.0 on a second machine of the same
type repeated r15's tile, the top's cell area, hold buffer counts and tree
stage slack, but not the top's wires (741,726 um against 741,324 um, and
setup at the global route stage -72.5 ps against -49.7 ps). Its tree
database was not compared with r15's, so whether its mirroring differed is
not known, and no rerun gave r15's cells after a different global
routing.

The mirroring has since been moved out of the tree stage to the start of
the global route stage, where it runs first in a new session on the tree
database as written. There it mirrored the same cells in each of three
sessions above. The placement stage also ends with ``optimize_mirroring``,
and its output repeated in r15 at both levels, but no rerun tested it.

Runs r21 and r22 are clean builds of commits f3f62dc and 25910fc, which
differ in the ECO stage's scripts, in an optional argument of the stage
loader that only the ECO stage uses, in one bad input of the flat check and
in documents. r22 repeated r21 at every stage through routing: the tile's
files and the top's routed SPEF are the same but for the SPEF's date line.
r22's top ECO stage, at 12 threads, wrote the same final DEF as a trial of
the same scripts on r21's routed database at 8 threads.

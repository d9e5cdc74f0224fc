r15: both levels rebuilt from a clean checkout
==============================================

Run r15 is ``make signoff SIGNOFF_JOBS=8`` on a fresh clone of commit
f6c8bbb with an empty ``build/``. It rebuilt both levels from the RTL, ran
sign-off on each and the project's checks. The make ran for 3 hours 32
minutes. Commit f6c8bbb pinned every stage to the thread counts at which
r09 and r14 had been made (the tile at 8 threads through placement and 4
after, the top at 12) and let the tile's sign-off and the checks of the RTL
run beside the top's flow.

============================ ============ ===========================
part                         time         result
============================ ============ ===========================
checks of the RTL, and bad   10 min       all pass
tile, synthesis to views     64 min       as r09
tile sign-off                17 min       ``SIGNOFF PASS fec_tile``
top, floorplan to views      115 min      as r14, see below
top sign-off                 killed       rerun, see below
checks of the layout, bad    34 min       all pass
============================ ============ ===========================

Detailed routing took 49 minutes and 12.7 GB at the tile (4 threads) and
69 minutes and 23.1 GB at the top (12 threads), with the same marker count
in every iteration as r09 and r14.

Repeatability
-------------

The tile came out exactly as r09's. Its netlist, DEF, abstract LEF and
Liberty views are byte for byte the same, its SPEF differs only in the date
line, and KLayout's layout comparison finds the two GDS files equal. The
databases of the global route stage differ in their bytes, but the DEF and
the route guides written from them are the same, so stage hashes after that
point differ while the results do not.

The top's placement is r14's. After the clock tree five buffers (one clock
buffer, four hold buffers) were mirrored the other way, but in the final
database every cell has r14's master, place and orientation, and every wire
is r14's. Two hold buffers on the stream inputs (hold21283 and hold21284,
on s_axis_tdata[91] and [110]) and their output nets came out with their
names swapped. KLayout finds the GDS files equal once their name properties
are left out. The ECO stage repeated r14's steps: the same SLVT swaps for
setup, the one swap for slew and the two RVT swaps of a scan head's clock.

Sign-off
--------

The tile's sign-off passed inside the make (build/signoff/fec_tile) with
r09's figures: setup +12.5 ps at SS, hold +9.9 ps at FF, mutants 28 of 30
and 19 of 20, coverage 100% of lines and branches. ``signoff run --release``
on this tile (build/signoff/fec_tile.release) passed too.

The top's sign-off was killed by the kernel for lack of memory 12 minutes
in, with 17.7 GB in its main process. Beside it ran the layout's checks (a
flat timing session and two Verilator builds) and the tile's release
run, which was started by hand. The layout's checks finished and passed. The
top's sign-off was then run alone with ``make signoff-top SIGNOFF_JOBS=8`` in
the same checkout, which found every stage up to date and ran the same
command (build/signoff/baddeck_fec). Commit f7a0786 now runs the top's
sign-off alone in ``make signoff``, followed by the layout's checks.

The rerun took 70 minutes at -j 8, with 23.4 GB in its largest process, and
ends in ``SIGNOFF PASS baddeck_fec`` with ``signoff/pending`` empty. Every
figure of its report equals that of r14's release run
(build/signoff/baddeck_fec.rel1, ``signoff run --release`` on r14's
database, which passed too), the simulation time aside:

================================ ============================
item                             r15
================================ ============================
setup, SS                        +9.7 ps
hold, SS / TT / FF               +21.1 / +11.9 / +0.7 ps, both modes
port register skew, SS           40.1 ps
clock pin slew, TT               40.5 ps
static IR drop                   1.42%
mutants                          29 of 30, 17 of 20 in control
coverage                         100% of lines, 99.7% of branches
power                            171.6 mW
================================ ============================

``signoff run --release`` on r15's own top (build/signoff/baddeck_fec.release,
66 min at -j 12) ends in ``SIGNOFF PASS baddeck_fec`` with the same
figures, so both levels pass their release runs on r15's layout.

Checks
------

``make checks`` and ``make checks-bad`` ran inside the make and passed, with
r14's figures: flat timing in both modes at SS and FF (setup +15.7 ps at SS,
hold +0.5 ps at FF, clk skew 77.0 ps at SS against the 100 ps bar), the scan
shift of the tile's four chains and the top's nine, the workload figures on
the RTL and on the final netlists (111.53 Gb/s, 261 cycles, spread 0,
exchange at most 3 cycles uncontended), the four-state simulation, the
exchange latency, and the design checks (SLVT 0.9% at the top). Each bad
input was refused.

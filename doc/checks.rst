Project checks
==============

The sign-off command judges function, equivalence, crossings, timing of each
level, the layout, power and the decks. The checks below cover what it does
not measure: the scan chains, unknown values after reset, the exchange
latency, the workload figures on the final netlists, timing of the whole
hierarchy flat, and the floorplan and threshold voltage targets. ``make
checks`` runs them on the final layout and the RTL,
and ``make checks-bad`` runs each on a damaged input that it must refuse.
``make signoff`` runs both, the RTL's checks beside the top's flow and the
layout's after the top's sign-off.

================================ ============================ ==========================================
check                            target                       bar
================================ ============================ ==========================================
design check, final database     ``tile-final-check``,        constraints match, no unconstrained
                                 ``top-final-check``          endpoint, macros legal, supplies joined,
                                                              SLVT at most 25% of the cells
floorplan check, placed database ``tile-check``,              utilization, die aspect, channels, pin
                                 ``top-check``                edges, macro orientation, scan flops
scan shift simulation            ``scan-tile``, ``scan-top``  every chain shifts a pattern intact, with
                                                              the length and inversion of its netlist
four-state simulation            ``xprop``                    no control output unknown after reset
exchange latency                 ``exchange-latency``         at most 3 cycles without contention
workload figures                 ``workload-figures-rtl``,    throughput, frame latency and exchange
                                 ``workload-figures-netlist`` latency of the workload, see below
flat timing                      ``flat-timing``              setup and hold slack >= 0 at SS and FF in
                                                              both modes, clk skew at most 100 ps at
                                                              SS and FF
================================ ============================ ==========================================

The SDC does not limit the slew on clock paths, so the specification's
clock-pin slew measurement does not apply. Sign-off's own clock checks judge
clock slew against the Liberty limits.

Design and floorplan checks
---------------------------

``flow/check/design.tcl`` and ``flow/check/floorplan.tcl`` read a placed or
final database. The first holds the constraints, the macros and the supplies,
and counts SLVT cells against the specification's 25% (fill cells left out).
The second holds the floorplan targets of the floorplan document. CI runs both
after global placement of the tile, and ``flow-check-bad`` shows them refusing
a tile with a pin on the wrong edge and a plain flop, and a tile whose LVT
cells were all swapped for SLVT.

The floorplan check reports the tile's utilization as open, and does not
fail on it, while ``signoff/pending`` lists it under the key
``fec_tile.floorplan.utilization``. It fails when that key is listed and
the utilization is within its tolerance, so that the row is removed once
the miss is gone. Both ways were seen: the tile of run r16 (61.6%) passes
with the row listed and fails without it, and the tile of run r15 (59.3%)
fails with the row listed.

Scan shift simulation
---------------------

The final netlist of each level is traced from each ``scan_in`` through SI
pins, buffers and inverters to its ``scan_out``, which gives each chain's
length and whether it inverts. A 32-bit marker and random bits, twice the
length of the longest chain, are then shifted into every chain at once in
Verilator, with the kit's cell models (a nonblocking flop stands in for the
models' storage primitive, whose immediate update races the zero-delay clock
tree). clk and pclk run in phase at 100 MHz, scan_en and test_mode are 1, and
rst_n and presetn are held high. The top is simulated with the tile's final
netlist in all sixteen instances.

=========== ===========================================================
condition   bar
=========== ===========================================================
trace       each chain reaches its own scan_out with no fork or gap
coverage    every scan flop and every tile chain on exactly one chain
length      the delay of the pattern at scan_out equals the traced count
content     every bit of the pattern arrives, inverted as traced
run time    tile under 3 minutes, top under 25 minutes
=========== ===========================================================

The simulation has no timing, which sign-off's shift mode covers. Because the
two clocks run in phase, it does not show that chain 8 is on pclk.
``scan-bad`` damages a copy of the tile netlist twice: one flop taken off its
chain, and one flop whose scan enable is tied low.

Four-state simulation
---------------------

Yosys converts the top's RTL to Verilog (``read_slang``, ``proc``,
``bwmuxmap``, no initial values), and Icarus simulates it with every register
starting unknown. Both resets are asserted together, rst_n is released after
8 clk cycles and presetn after 2 pclk cycles, once with the first pclk edge
before and once after the release of rst_n. Then 300 idle cycles run, one
frame of the workload case and six APB reads.

============== =============================== =================
output         must be 0 or 1                  from
============== =============================== =================
m_axis_tvalid  every cycle                     release of rst_n
m_axis_tlast   every cycle                     release of rst_n
m_axis_tdata   while m_axis_tvalid is 1        release of rst_n
pready         every cycle                     release of presetn
pslverr        every cycle                     release of presetn
prdata         while pready is 1               release of presetn
============== =============================== =================

The conversion turns every ``if`` and ``case`` into a multiplexer, which gives
an unknown output for an unknown select wherever its inputs differ, so the
model is more pessimistic than the source RTL. Only this one reset sequence is
simulated; the testbench's reset runs cover the others with two-state values.
``xprop-bad`` applies a patch that takes the APB slave's busy flag off the
reset.

Exchange latency
----------------

The whole top's RTL runs in Verilator on the workload, erasures and conflicts
cases. A message that wins arbitration in its first cycle in the source's
output register must be in the destination's input register, and applied,
at most 3 cycles later, counted from that first cycle. At least 1,000 such
messages are needed over the three cases. The same run checks that the
centre's clear falls in every tile's last window cycle, so that the grant
registers, held in the centre, empty with the tiles' queues.
``exchange-latency-bad`` adds a register stage behind the centre registers,
and ``exchange-clear-bad`` moves the centre's clear one cycle later.

Workload figures
----------------

The testbench's workload run sends the eight frames of the workload case back
to back at pass limit 4 and checks every output word against the reference
model. It prints the throughput after decoding (information bits of the frames
out over the cycles from the first output word to the last) and the largest
frame latency and its spread, counted from the cycle in which a frame's last
word is on s_axis to the cycle in which its first word is on m_axis.
``tests/workload/workload_tb.sv`` runs that testbench unchanged and adds a
monitor of the exchange, which samples the output register and grant register
of every tile, each tile's exchange input register and the centre's clear on
the falling edge of clk.

A message starts in the first cycle in which it is in its source's output
register. It wins arbitration in the cycle before its grant register is 1, and
reaches the destination state at the end of the cycle in which it is in the
destination's input register. Latency counts both of these cycles, so the
specified path is 3. Arbitration is the only place between the output register
and the destination state where a message can wait, because the centre register
and the input register move every cycle. A message is therefore contended when
it does not win in its first cycle, that is, when another source requests the
same destination in that cycle and comes first in the round-robin order. Time
spent in the source tile's queue comes before the output register and is not
part of the exchange latency. Messages still in flight when the centre clears
at the end of a window are counted as dropped, and one that had won arbitration
more than a cycle before the clear is an error.

========================================= =========================== ==========
figure                                    meaning                     bar
========================================= =========================== ==========
``throughput_gbps``                       throughput after decoding   >= 106.25
``latency_cycles``                        largest frame latency       <= 280
``latency_spread_cycles``                 largest less smallest       0
``exchange_uncontended_max_cycles``       uncontended messages        <= 3
``exchange_uncontended_messages``         measured, over the run      >= 400
``exchange_granted_max_cycles``           from the winning cycle,     <= 3
                                          every message
``exchange_errors``                       unmatched, lost or late     0
                                          messages
``exchange_contended_*_cycles``           smallest, largest, mean and reported
                                          spread under contention
========================================= =========================== ==========

``build/workload/MODE/figures.txt`` holds every figure, a histogram of the
exchange latency and the run (target, commit, and the date and SHA-256 prefix
of each netlist). A missing figure, a testbench failure, a crash or a time-out
fails the check.

On the RTL the top's own sources run under Verilator as in the exchange latency
check. ``workload-figures-netlist`` runs the top's final netlist from
``build/flow/baddeck_fec/6_final.v`` with the tile's final netlist in all sixteen
instances, the kit's cell models as in the scan shift simulation, and the
SRAM model of ``tests/top/models``. The tile is verilated as a block of its own,
and Verilator cannot reach into such a block, so a copy of the tile netlist
gets one output port driven by the flops of the input register
(``message_valid``, ``message_round``, ``message_flip``, and the index flops,
which synthesis names ``message_component[3:0]``). The other signals are the
nets on the ports of each ``fec_tile`` instance and the net
``exchange_centre/clear_now``. The probe port is an assignment and changes no
cell. The whole workload runs on the netlist in about 2 s, after a build of
about 6.5 minutes on four jobs that peaks at 2.2 GB. The simulation has no delays, so the figures are counted
in cycles of the 1.0 GHz clock, whose timing is sign-off's part.

``workload-figures-bad`` applies ``tests/cases/tile_exchange_input_extra_stage.patch``,
which adds a register in front of each tile's exchange input register, and
passes only if the RTL run fails for an uncontended latency over 3 cycles.
The testbench itself passes on that variant, because one more cycle of
exchange does not change the workload's corrections. Only the RTL part is in
``make checks``.

Flat timing
-----------

``flow/check/flat_merge.py`` writes one flat netlist and one flat SPEF: the
tile's final netlist is placed in each of the sixteen instances, and each net
that crosses a tile pin gets the wires of both levels, joined at the pin.
OpenSTA then reads the top's SDC in one mode and at one corner a session, and
measures setup and hold and the clock arrival at every register and SRAM
clock pin, those inside the tiles included. Paths at the SRAMs are estimates,
because the SRAM has only a typical view. A session also fails on any warning
or error of the SPEF reader, and on any driver with a load that the SPEF
leaves unannotated, so that a wire lost in the merge cannot pass unseen.

Port reference
~~~~~~~~~~~~~~

The SDC's port delays count from the clk register nearest the mean clock
arrival, which ``at_mean_arrival`` of the sign-off command measures while the
SDC is read. Sign-off times the top with the tiles and SRAMs as macros, so
its mean is that of the top's own 3,101 clk registers, and so is the mean
that the integration notes give the chip. Flat, the 79,232 registers of the
tiles would set it. The check therefore stops clk, by a clock sense, at the
pins where it enters each tile and at each SRAM's clock buffer while it reads
the SDC, and lets it through again before timing. The reference pin and its
mean are reported.

On run r17 the two readings disagreed at FF by 4.3 ps on every stream input.
The table gives them for ``s_axis_tdata[2]`` into ``ingress/in_data[2]`` in
func, from sessions that read r17's databases as sign-off and the flat check
do, and from the changed check on r17's merged netlist and SPEF.

=============================== ========== =========== ======================== ======== ========
reading                         sinks in   mean at FF  reference pin            its      hold
                                the mean                                        early
                                                                                arrival
=============================== ========== =========== ======================== ======== ========
sign-off, tiles as cells        3,101      351.9 ps    ingress/partner[199]     328.5 ps +2.7 ps
flat, every sink                82,336     347.5 ps    tile[2] chien_search     324.2 ps -1.6 ps
                                                       roots[31]
flat, tiles and SRAMs left out  3,101      351.9 ps    ingress/partner[199]     328.5 ps +2.7 ps
=============================== ========== =========== ======================== ======== ========

The data path after the reference (64.8 and 64.9 ps) and the capture clock
(379.1 ps) were the same in all three, and only the reference moved. The
exchange centre's 497 registers, clocked later by design, and the port
registers, aimed 25 ps later, are 29% of the top's registers but 1% of the
flat sinks, which is why the flat mean lies earlier (at SS by 10.3 ps, 534.9
against 545.2 ps). The sign-off reading is the one that holds for a chip that
places the top as a macro. The chip's tools see the top only through its
Liberty view, whose arcs count from the clk pin and in which the tiles are
cells, the chip's own sign-off leaves the macro's registers out of its mean,
and the integration notes ask the chip to balance the top's registers against
the DSP and the PCS. A mean over every flat register is given to no one, and
it moves with the mode, because the tiles' gated banks get no clock in shift.
With the tiles and SRAMs left out, the check reads +2.7, +3.1 and +4.0 ps on
r17's three stream inputs that had failed, as sign-off does, and its four
sessions on r17 pass hold in both modes at SS and FF.

Tile boundaries
~~~~~~~~~~~~~~~

On paths that cross a tile's pins the flat reading is the one that holds,
and sign-off with the tiles' views reads two kinds of them optimistically.
A view takes its input checks at a sharp edge, while flat timing sees the
slew that reaches the tile's input buffer. In run r18 the net from
exchange_centre/grant[12] reached tile 12 at 614 ps of slew, and flat
timing read -20.4 ps of setup into its exchange_queue/count[3]. Every input
of a view now carries an 80 ps slew limit, which the top's repair and
sign-off hold. A view's output arc is one table, which is slower than the
tile's shortest path, so the early arc at the top comes out slower than the
flat path (207.3 against 191.2 ps from tile 9's clk pin at FF). In r18 flat
timing read -13.3 ps of hold at FF from tile 9 into
exchange_centre/in_index[39], where sign-off's reading left 2.5 ps.
The top's flow repairs every flop that a tile output reaches with a hold
margin 25 ps wider at the tree stage (floorplan document, section Clocking).

Clock skew
~~~~~~~~~~

Skew is the spread of the arrivals at every sink once the exchange centre's
lead and the SRAMs' lag, read from ``flow/clock_top.tcl``, are taken off, and
the spread with them is reported beside it. The bar follows from the clock
structure in the floorplan document (Clocking): registers of one group lie
within the port-register bar of 50 ps, and the groups are balanced to within
a delay stage (24 ps at SS), so every register lies within 100 ps, a tenth of
the period. At FF neither term is larger, because sign-off holds the port
registers to the same 50 ps at every corner and a stage takes about 15 ps,
so the bar at FF is 100 ps too.

The lead and the lag are set in delay stages on late arrivals at SS, and
shrink with the tree at FF. In run r17 every sink's arrival at FF was 0.65
of that at SS on average (0.62 to 0.70), so at FF the check takes off 0.65
of both, 55.2 and 26.0 ps. Taking off the SS figures there took 30 ps too
much from the centre's registers, which then read as the earliest sinks:

===================================== ========== ==========
r17, func                             SS         FF
===================================== ========== ==========
spread, no offsets taken off          133.2 ps   68.9 ps
skew, SS offsets (85 and 40 ps)       103.7 ps   109.7 ps
skew, offsets scaled to the corner    103.7 ps   80.0 ps
===================================== ========== ==========

Insertion delay is reported without a bar, because every port budget counts
from the mean clock arrival. In shift mode the clock gates pass no edge in
OpenSTA, so the tree is measured in func only.

Bad inputs
~~~~~~~~~~

``flat-timing-bad`` overlays 167 ps more setup uncertainty, which is the same
as running clk at 1.2 GHz, in func at SS. It then derates tile 8's clock leaf
buffer by 8 in func at FF (``tests/cases/flat_skew_tile8_late.sdc``), which
makes the tile's registers about 110 ps later, and passes only if the session
fails on the skew bar at FF. On the merged design of run r22 (and of run
r21 through the same ECO stage) the session read 184.5 ps. A derate of 4 (45 ps)
read 123.9 ps on r17's merged design, but only 86.4 and 97.6 ps on those of
r20 and r21, whose tiles were no longer among the latest sinks, so the
check had stopped refusing it there.
``flat-spef-bad`` points one coupling capacitor of a copy of the merged SPEF
at a missing net.

Mutation testing
----------------

The sign-off command draws its mutants from the RTL of each level. For the
tile they are placed in ``tile[0]`` of the top testbench, which runs the same
twelve runs and cases at both levels. The tile configuration adds the tile
testbench ``tb/fec_tile_tb.sv`` as an extra bench. It drives the ports of one
tile from the case ``tests/cases/tile_tracker``, which ``model/cases.py``
writes from the reference model's decode window of that tile with the exchange
centre replaced by a script of incoming messages, and it compares the exchange
output, the flip bits and the failed count with the model in every cycle. The
command counts an extra bench in the mutant and coverage checks of CI, but not
at a release. A second run of the tile testbench takes the case
``tests/cases/tile_standback``, fifteen frames of tile 5 whose exchange input
is scripted against the tile's own issues, so that the events of the
stand-back rule meet in chosen cycles (commits that clear or keep stand-back
and retry bits, messages in the commit cycle and in the cycle before it, and
held rounds).

The table lists the survivors of the sign-off runs ``fec_tile.r07c`` and
``baddeck_fec.r08`` and what answers each now. Equivalent means that no legal
input changes any port. The command's own proof left these undecided because
it stops after about a minute.

===== ====== =================================== ================================================
level mutant change                              outcome
===== ====== =================================== ================================================
tile  4      Chien search ``searching`` stuck    Equivalent. The result takes the roots in the
             at 1                                first cycle that holds the last step, and each
                                                 search starts with a load that clears the step
                                                 and restarts the list, so steps that run on after
                                                 a search never reach a result.
tile  12     ``erasure_live[2]`` becomes         Equivalent. With one or two erasures, slot 2 is 0
             ``erasure_count > 0``               after packing, and its Forney value is Omega's
                                                 x^3 coefficient. A result that passes the degree
                                                 and root checks has a locator of degree L, which
                                                 cancels the coefficients x^L to x^3 of Lambda S
                                                 for L <= 3. L = 4 fails the capacity check.
tile  90     ``room_full`` stuck at 0            Equivalent. A full tracker counts only for an
                                                 untracked flip in the commit cycle. A commit needs
                                                 all four tracked rounds among the result's flips,
                                                 so that flip would be a fifth action.
tile  98     room tracker, entry 1 placement     Caught by the tile testbench, frame 0. A
             condition inverted                  round flipped twice in flight, the second time
                                                 one cycle before the commit, must leave the
                                                 tracker empty. The mutant tracks the round again,
                                                 so the result drops its flip of that round or is
                                                 discarded as untracked.
tile  109    tracker of job 1, match of entry 1  Caught by the tile testbench, frame 0. Flips of
             stuck at 0                          the result's rounds a, b and b leave only a
                                                 tracked, and the result must commit b. The
                                                 mutant adds b a second time and drops both.
tile  110    room tracker, ``!held`` of entry 2  Caught by the tile testbench, frame 0, as 98.
             inverted
top   11     flip bits, pending toggle 0 ignored Caught by burst frame 2. Tile 0 commits the flip
             (tile 0)                            of round 1 in window cycle 249, and egress reads
                                                 word 0 while that write is pending.
top   30     ``listed_q[2]`` stuck at 0          Equivalent. A result with a third action has at
             (tile 14)                           least two erasures (2e + f <= 4), so its
                                                 component has not committed in this window, its
                                                 flip list is empty and ``listed_q[2]`` is 0.
top   91     ``keep_base[2]`` forced in the room Equivalent. The lookup with action 2 toggled
             lookup (tile 12)                    happens only with an empty flip list, as for 30,
                                                 and every room entry is then 1.
top   101    ``hit`` stuck at 0 (tile 4)         Caught by conflicts frame 4. At pass limit 1 a
                                                 component takes its partner's flip in its own
                                                 commit cycle, and no later pass repairs the bit
                                                 that the mutant flips twice.
top   105    ``tile_index_q[1]`` of tile 6 stuck Equivalent. Bit 1 of index 6 is 1, so the
             at 1                                register holds 1 from the first clock edge, which
                                                 falls in reset.
top   106    length hold enabled in every cycle  Equivalent. The hold register is read only in the
             (tile 2)                            cycle after ``done``, which always comes four
                                                 cycles after the start, and it holds the same
                                                 value then.
top   109    queue entry 15 index write, slot 0  Caught by burst frame 3. The leading flip of a
             inverted (tile 10)                  commit in entry 15 leaves with the previous
                                                 result's index.
tile  94     room tracker placement lost after   Caught by ``tile_standback`` frame 14. The
             entry 1                             mutant writes a round placed in entry 0 or 1 into
                                                 entry 3 as well, or overflows when entry 3 is
                                                 taken. The frame frees entries 0 to 2 and takes
                                                 entry 3, and the partner's flip of a second round
                                                 of the result arrives in the cycle before the
                                                 commit. The model drops both rounds and commits
                                                 the third flip, and the mutant discards the
                                                 result.
top   10     ``message_component[6]`` stuck at 1 Equivalent. Bit 6 is bit 2 of the tile index,
             (tile 5)                            which is 1 in tile 5.
top   29     ``~in_flips`` stuck at 0 in         Caught by the case ``untracked``, run after
             ``untracked_now`` (tile 1)          ``conflicts``. Component 21 of tile 1 takes its
                                                 partner's flip in its own commit cycle, for a
                                                 round that is neither tracked nor among the
                                                 result's flips, so the result must be discarded.
                                                 The mutant commits it and leaves 3 wrong bits.
top   100    reset term of a decode bank's clock Undecided. The command's proof did not finish.
             gate stuck at 0 (tile 12)           The registers that the reset clears (slot valid,
                                                 stale, stand-back and retry bits) are written
                                                 again at the load that starts each window, so the
                                                 mutant can matter only before the first load
                                                 after a reset. This was read from the RTL and is
                                                 not proved.
===== ====== =================================== ================================================

Tile mutants 98, 109 and 110 change the tracker only when a component in
flight takes a second flip message of a round that it already tracks. Through
the top, the other end must then commit the same flip twice, at least 22
cycles apart, while its first message still waits in its tile's queue. Its
second commit needs the round back in its syndrome, from a crossing flip of
this component or from four corrections by its other partners. No case of the
top builds this, and none of about 1,000 generated workload, burst and
heavy-erasure frames run through the reference model produced it.

The tile testbench sends the repeated flips itself, to tile 6 at pass limit 1.
In frame 0 every component has two errors, and the sixteen issues take four
message patterns in turn, each on issues of both parities and so in both job
slots:

* a round of the result, flipped two cycles after the issue and again one cycle
  before the commit;
* the same with a round outside the result;
* the result's first round, then its second round twice, early in the flight;
* the result's second round, flipped three cycles after the issue and again in
  the cycle that the tracker is copied for the result.

In frame 1 the results have three and four flips, from flagged errors, and the
rounds in the third and fourth tracker entries are flipped twice. The model
commits all 32 results. Before the sign-off run, copies of ``commit_control``
with each mutant of this kind were simulated on the case: either placement
condition inverted in each entry of the copied tracker, and the match lost in
each entry of the tracker of either job. All sixteen fail it.

The run ``mutants_tests2.tile`` catches 28 of 30 mutants over all modules and
19 of 20 in control logic (16 of 20 by the top testbench alone, which is what
counts at a release), leaving tile mutants 4, 12 and 90, which are equivalent.
The run ``mutants_tests2.top`` (lock, design and bench) passes all twelve
runs of the top. The top's mutants were not run again, because nothing that
the top testbench runs changed. With the top's cases the run
``mutants_tests.top`` catches 29 of 30 over all modules and 17 of 20 in
control logic, leaving 30, 91, 105 and 106.

With the stand-back rule the draws changed. The runs ``fec_tile.cases`` and
``baddeck_fec.cases`` (bench, coverage and mutants) catch 28 of 30 tile
mutants over all modules and 19 of 20 in control logic, leaving 4, 12 and
90, and 29 of 30 top mutants over all modules and 16 of 20 in control logic,
leaving 10, 91, 100, 105 and 106.

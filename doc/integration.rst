Integration notes
=================

baddeck-fec is delivered as one hard macro, ``baddeck_fec``, of 556.308 x
463.590 um on ASAP7. It contains sixteen copies of the hardened tile
``fec_tile`` and three fakeram7_256x256 SRAMs, which have no layout in the
kit and only a typical Liberty view. The figures below come from run r14 of
the top, built on run r09 of the tile, unless a table names another run. Run
r15, one ``make signoff`` from a clean checkout, rebuilt both levels with
the same cells, places and wires, and is release 1.0. Runs r16 and r17
rebuilt both levels with the stand-back rule, which changes no port, clock
or supply. Run r18 then sized both outlines again for its larger tile: the
macro of this revision is 564.948 x 470.880 um and its tile 128.952 x
75.330 um, with every pin in the same order, on the same edge and layer,
and the pin files regenerated for the new edges. Run r19 rebuilt both levels in
these outlines, and runs r20 and r21 rebuilt them with the clock tree
stage's fixes. The figures of these notes (insertion, port arcs, power
split, scan chain lengths, outline) have not been taken on r18 to r21, and
the views that ``make handoff`` builds now come from their layouts.

Views
-----

``make handoff`` collects the views of each level into
``build/handoff/<level>/`` and fails when a file is missing, empty or does not
describe its level. The chip integrates ``baddeck_fec``. The tile's folder
serves checks that reach into the tiles, such as flat timing.

================================ ===============================================
file                             contents
================================ ===============================================
``<level>.gds``                  layout, the SRAMs as empty cells
``<level>.lef``                  abstract, every occupied layer obstructed
``<level>.v``                    final netlist with scan, tiles and SRAMs as
                                 instances
``<level>.spef``                 extracted wires of the level
``<level>_func.sdc``,            the constraints of each mode as OpenSTA
``<level>_shift.sdc``            resolves them on the final layout
``<level>_slow.lib``,            timing model at SS, TT and FF, without port
``_typical.lib``, ``_fast.lib``  drivers
================================ ===============================================

========= ====== ======= =============
view      corner supply  temperature
========= ====== ======= =============
slow      SS     0.63 V  100 C
typical   TT     0.70 V  25 C
fast      FF     0.77 V  0 C
========= ====== ======= =============

Each SDC is written by ``write_sdc`` in an OpenROAD session of its own, with
the final database, both sign-off corners and the SPEF loaded, so that every
port delay names the register whose clock arrival it counts from
(``-reference_pin``). Times are in ps and loads in fF. Each Liberty corner
is written in a session of its own. Arcs through an SRAM rest on its typical
view, derated by 10% at SS and FF, and are estimates.

A model's input checks are taken at a sharp edge, so every input pin of both
levels' models carries a ``max_transition`` of 80 ps. The top's flow and
sign-off hold the nets into the tiles to it, and the chip must drive the
top's inputs within it. Each output arc is one table, slower than the
level's shortest path to that output (in the tile at FF by about 16 ps), so
a parent reads hold on the outputs optimistic by about that much and needs
the margin on paths out of the block.

Pins
----

The pin files ``constraints/baddeck_fec.pins`` and ``constraints/fec_tile.pins``
are the hand-off view of the pin order. Each lists every signal port with its
edge, layer, index along the edge and the offset of the pin's centre, in the
format that Floorplan, section Pin files, defines. The floorplan places every
pin from them and the floorplan check holds the placed pins to them, so the
pins of the LEF and the GDS are where the files say. The macro's file is
written for its die, 564.948 x 470.880 um in this revision (556.308 x
463.590 um in release 1.0), and every pin is on M5, 0.024 um
wide and 0.2 um deep.

===== ===== ====================================================================
edge  pins  order, from the west end
===== ===== ====================================================================
north 388   s_axis_tdata[k], s_axis_tuser[k] and m_axis_tdata[k] at indices 3k
            to 3k + 2 for lanes k = 0 to 127, then s_axis_tvalid, s_axis_tlast,
            m_axis_tvalid and m_axis_tlast
south 105   pclk, presetn, psel, penable, pwrite, paddr, pwdata, prdata, pready
            and pslverr in the west half, rst_n and clk at the middle, then
            scan_en, test_mode, scan_in and scan_out in the east half
===== ===== ====================================================================

Buses run from bit 0 upwards. The tile's file gives its 68 north, 33 east and
25 south pins in the same way, on M5, M4 and M5.

Clocks
------

============ ============ ========== ========================================
clock        func         shift      relation
============ ============ ========== ========================================
``clk``      1000 ps      10 ns      core clock
``pclk``     10 ns        10 ns      APB clock, asynchronous to clk
============ ============ ========== ========================================

Inside the macro 30 ps of setup and 10 ps of hold uncertainty are assumed on
both clocks, so the chip's jitter and its skew against the DSP and the PCS
must fit in them. The port budgets below count from the mean clock arrival
at the top's registers, which the chip must balance against the registers of
the DSP and the PCS. The mean below is that of the top's clk registers on
the extracted final layout of run r14 (the flow's final clock report), and
the Liberty views of r14 give the range from the pin to the earliest and the
latest sink in their ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs (rising edge). The tiles' registers are clocked level with the top's
(567 ps at SS and 320 ps at FF), and the exchange centre's 497 registers
about 75 ps later at SS by design. The views' arcs leave out the SDC's 5%
derates.

====== ====== ============== ===================
clock  corner mean (r14)     Liberty min to max
====== ====== ============== ===================
clk    SS     579.8 ps       455.7 to 629.9 ps
clk    TT     not reported   361.0 to 492.0 ps
clk    FF     330.7 ps       306.2 to 415.6 ps
pclk   SS     not reported   88.2 to 105.0 ps
pclk   TT     not reported   71.3 to 86.2 ps
pclk   FF     not reported   61.1 to 75.5 ps
====== ====== ============== ===================

Port budgets
------------

Every input is driven by BUFx2_ASAP7_75t_R, every output drives 10 fF and
``m_axis_*`` 5 fF. Every minimum delay is 0.

======================================= ======= ============= =============
ports                                   clock   input max     output max
======================================= ======= ============= =============
``s_axis_*``                            clk     400 ps
``m_axis_*``                            clk                   450 ps
``psel penable pwrite paddr pwdata``    pclk    5000 ps
``prdata pready pslverr``               pclk                  5000 ps
``scan_in[7:0]``, ``scan_out[7:0]``     clk     50% of period 50% of period
``scan_in[8]``, ``scan_out[8]``         pclk    50% of period 50% of period
``scan_en``, ``test_mode``              clk     50% of period
======================================= ======= ============= =============

In shift the stream ports also have half the clk period. ``rst_n`` and
``presetn`` have no input delay: their paths are bounded by 1000 ps and have
no hold check.

Streams
-------

Neither stream has TREADY, so the PCS must take every word of ``m_axis_*``.
The DSP may leave idle cycles anywhere on ``s_axis_*``. A frame is 255 words
with TLAST on the last, and the first corrected word leaves 261 cycles after
the last input word, the same for every frame (baddeck-fec interface, section
Streams).

Resets
------

Both resets may be asserted asynchronously. Each is released through a
two-flop synchronizer inside the macro.

=========== ========== ======================================================
reset       minimum    effect
=========== ========== ======================================================
``rst_n``   8 clk      core: frames in flight are lost, CONTROL and the
                       counters return to their reset values
``presetn`` 2 pclk     APB slave idle, PREADY low
=========== ========== ======================================================

After rst_n the ingress drops words up to and including the first word with
TLAST, so the DSP should send one word with TLAST, or simply the next frame,
after every core reset.

Power
-----

The supply pins are VDD and VSS on M9, straps of 1.6 um every 10 um for each
net across the full height. Bumps are 50 um apart for each rail, with VSS
offset by 25 um in x and y from VDD and 16 um pads. The drop analysis feeds
each rail at the bumps over the macro. The static IR limit of 3% per rail is
shared 0.5% to the tile and 2.5% to the top, so none of it is left for the
chip's grid. The macro must be fed from bumps at that pitch directly over
its M9 straps. On the current layouts the two drops add up to 1.56%.

Power comes from the workload of the testbench on the final netlists at TT.
The tile's activity is that of tile 0 in the same workload, and each tile
counts with it. The SRAMs count with their Liberty power and the 6 mW each
that sign-off adds. Figures that rest on the SRAMs are estimates.
``make power-split`` gives the split from the sign-off reports.

============================================== =========== ==========
part                                           power       run
============================================== =========== ==========
fec_tile clock tree (buffers and clock gates)  2.60 mW     r09
fec_tile registers                             2.95 mW     r09
fec_tile logic                                 2.03 mW     r09
fec_tile total                                 7.58 mW     r09
16 tiles                                       121.29 mW   r09
3 SRAMs, Liberty (estimate)                    8.63 mW     r13
3 SRAMs, 6 mW each (estimate)                  18.00 mW    r13
top clock tree (buffers and clock gates)       9.87 mW     r13
top ingress                                    6.89 mW     r13
top egress                                     2.17 mW     r13
top exchange centre                            0.68 mW     r13
top control and APB                            0.45 mW     r13
top frame buffer wrappers                      0.35 mW     r13
top repair, hold and port buffers              3.28 mW     r13
baddeck_fec total (estimate)                   171.61 mW   r13
============================================== =========== ==========

The top's clock tree takes about twice its share of r08 (5.22 mW), because
the delay lines that level the register groups with the tiles' registers
are about 790 BUFx12 stages.

============ =========== =========== ======
level        IR limit    measured    run
============ =========== =========== ======
fec_tile     0.5%        0.14%       r09
baddeck_fec  2.5%        1.42%       r14
============ =========== =========== ======

Both drops are estimates, since the SRAMs' power is.

Test
----

``test_mode`` and ``scan_en`` must be 0 in operation. In scan shift both are
1 and both clocks run at 100 MHz. In test mode the reset synchronizers are
bypassed, so rst_n and presetn reach the logic directly, and every clock gate
is open while scan_en is 1. Chains 0 to 7 each run through part of the top's
clk flops and then the four chains of tiles 2j and 2j + 1. The lengths come
from the scan shift simulation of run r14.

====== ====== ======== ============== ===========
chain  clock  flops    of the top's   inverting
====== ====== ======== ============== ===========
0      clk    10,034   388            no
1 to 7 clk    10,033   387            yes
8      pclk   83       83             yes
====== ====== ======== ============== ===========

Liberty against flat timing
---------------------------

The top's Liberty arcs at the stream and APB ports were compared with flat
timing of the same ports (``make port-arcs``). The flat session reads the
merged netlist and SPEF of runs r14 and r09 and times each port as
write_timing_model does: every port delay 0 from the edge at the clock pin,
the SDC's derates and loads, no driver and no uncertainty. Setup and hold are
the worst constraint at an input, and an output gives the view's one
clock-to-output arc against the latest (max) and earliest (min) flat
clock-to-output, at 5 fF on ``m_axis_*`` and 10 fF elsewhere.

======================== ========= ========= ========= ========= =========
ports                    check     SS view   SS flat   FF view   FF flat
======================== ========= ========= ========= ========= =========
``s_axis_tdata``         setup     -122.0    -80.4     -171.3    -146.3
``s_axis_tdata``         hold      390.9     424.4     269.3     290.7
``s_axis_tuser``         setup     -121.0    -79.5     -169.5    -144.7
``s_axis_tuser``         hold      405.8     438.4     275.5     296.8
``s_axis_tvalid, tlast`` setup     -267.9    -230.2    -176.8    -151.7
``s_axis_tvalid, tlast`` hold      364.3     397.3     261.9     284.0
``m_axis_tdata``         latest    878.6     907.4     554.0     574.6
``m_axis_tdata``         earliest  622.8     557.5     405.3     366.4
``m_axis_tvalid, tlast`` latest    908.0     938.9     591.4     614.1
``m_axis_tvalid, tlast`` earliest  805.2     727.5     527.9     475.8
APB inputs               setup     230.4     249.8     130.4     143.5
APB inputs               hold      -2.1      8.5       18.4      25.2
APB outputs              latest    399.9     395.5     243.6     242.8
APB outputs              earliest  246.1     194.9     139.7     116.5
======================== ========= ========= ========= ========= =========

Figures are in ps from the clock edge at the ``clk`` or ``pclk`` pin, the
worst over the ports of each row. At every input the view is optimistic in
both setup and hold, by 10 to 42 ps at SS and 6 to 26 ps at FF, port by port.
write_timing_model leaves out the SDC's 5% derates: on r08's own netlist
and SPEF, timing without them gave exactly the view's input constraints
(not repeated on r14). The view's one clock-to-output arc is within
31 ps of the latest flat clock-to-output, but 23 to 85 ps later than the
earliest. The chip must therefore add these differences as margin at the
macro's ports, and must not take the hold side of ``m_axis_*`` or of the APB
outputs from the view's arc alone.

Open items
----------

Both levels sign off in run r15, one ``make signoff`` from a clean
checkout, and the project's own checks pass on that layout. Both levels pass
``signoff run --release`` on it, and it is release 1.0. It leaves open two
faults of the decoding rule from the second review round (design review R14
and R15).

The current revision closes them with the stand-back rule and is not signed
off. In run r21, one ``make signoff`` from a clean checkout, the tile signs
off and passes its release run, and the top signs off. Flat timing meets
hold, but its clock skew at SS is 102.3 ps against the 100 ps bar, listed
in ``signoff/pending``, and the top has to be rebuilt from its ECO stage.
The chip should integrate release 1.0 until the top is rebuilt and
released.

Integration notes
=================

baddeck-fec is delivered as one hard macro, ``baddeck_fec``, of 564.948 x
470.880 um on ASAP7. It contains sixteen copies of the hardened tile
``fec_tile`` of 128.952 x 75.330 um and three fakeram7_256x256 SRAMs, which
have no layout in the kit and only a typical Liberty view. Release 1.0 (run
r15) had a macro of 556.308 x 463.590 um and a tile of 126.792 x 73.710 um.
This revision adds the stand-back rule, which changes no port, clock or
supply, and every pin keeps its order, edge and layer, with the pin files
written for the new edges.

This revision is release 1.1. Every figure below was taken on the layout
of run r22, one ``make signoff`` from a clean checkout of commit 25910fc,
in which both levels sign off (runs/r22_release_1_1.rst).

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
at the top's own registers, which the chip must balance against the
registers of the DSP and the PCS. The table gives that mean from sign-off's
clock report with the SDC's 5% derates, and the range from the pin to the
earliest and the latest sink in the Liberty views' ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs (rising edge), which leave the derates out.

====== ====== ============== ===================
clock  corner mean           Liberty min to max
====== ====== ============== ===================
clk    SS     539.0 ps       449.5 to 637.2 ps
clk    TT     420.6 ps       356.8 to 500.7 ps
clk    FF     353.4 ps       303.3 to 422.8 ps
pclk   SS     139.3 ps       101.2 to 122.1 ps
pclk   TT     104.3 ps       79.2 to 98.4 ps
pclk   FF     85.4 ps        66.7 to 85.6 ps
====== ====== ============== ===================

By group of sinks, from the flow's final clock report (late arrivals with
derates, mean and range):

================ ====== ======================== ========================
group            sinks  SS                       FF
================ ====== ======================== ========================
tiles' clk pins  16     313.0 (301.5 to 334.5)   188.9 (180.2 to 206.7)
SRAMs            3      503.5 (499.7 to 509.0)   297.0 (294.1 to 301.4)
port registers   387    568.7 (546.9 to 586.0)   340.1 (322.2 to 361.7)
north band       910    546.3 (522.3 to 579.5)   312.8 (299.5 to 341.3)
exchange centre  497    654.5 (632.6 to 686.3)   367.8 (353.9 to 399.1)
core             1,307  566.4 (533.6 to 598.0)   325.5 (307.2 to 357.6)
================ ====== ======================== ========================

A tile's registers come its own insertion after its clk pin, 242.3 ps at SS
and 146.8 ps at FF on average (233.1 to 252.4 ps and 139.8 to 153.1 ps), so
they are level with the top's registers. The SRAMs are clocked 40 ps early
and the exchange centre 85 ps late at SS, by design.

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
its M9 straps. On the current layouts the two drops add up to 1.52%.

Power comes from the workload of the testbench on the final netlists at TT.
The tile's activity is that of tile 0 in the same workload, and each tile
counts with it. The SRAMs count with their Liberty power and the 6 mW each
that sign-off adds. Figures that rest on the SRAMs are estimates.
``make power-split`` gives the split from the sign-off reports.

============================================== =========== ==========
part                                           power       run
============================================== =========== ==========
fec_tile clock tree (buffers and clock gates)  2.68 mW     r22
fec_tile registers                             2.97 mW     r22
fec_tile logic                                 2.06 mW     r22
fec_tile total                                 7.72 mW     r22
16 tiles                                       123.50 mW   r22
3 SRAMs, Liberty (estimate)                    8.60 mW     r22
3 SRAMs, 6 mW each (estimate)                  18.00 mW    r22
top clock tree (buffers and clock gates)       9.56 mW     r22
top ingress                                    5.85 mW     r22
top egress                                     2.09 mW     r22
top exchange centre                            0.67 mW     r22
top control and APB                            0.45 mW     r22
top frame buffer wrappers                      0.52 mW     r22
top repair, hold and port buffers              4.16 mW     r22
baddeck_fec total (estimate)                   173.40 mW   r22
============================================== =========== ==========

The top's clock tree takes about twice its share of run r08 (5.22 mW),
because the delay lines that level the register groups with the tiles'
registers are 730 BUFx12 stages in r22.

============ =========== =========== ======
level        IR limit    measured    run
============ =========== =========== ======
fec_tile     0.5%        0.11%       r22
baddeck_fec  2.5%        1.41%       r22
============ =========== =========== ======

Both drops are estimates, since the SRAMs' power is.

Test
----

``test_mode`` and ``scan_en`` must be 0 in operation. In scan shift both are
1 and both clocks run at 100 MHz. In test mode the reset synchronizers are
bypassed, so rst_n and presetn reach the logic directly, and every clock gate
is open while scan_en is 1. Chains 0 to 7 each run through part of the top's
clk flops and then the four chains of tiles 2j and 2j + 1. The lengths come
from the scan shift simulation of run r22.

====== ====== ======== ============== ===========
chain  clock  flops    of the top's   inverting
====== ====== ======== ============== ===========
0      clk    10,292   388            no
1 to 7 clk    10,291   387            yes
8      pclk   83       83             yes
====== ====== ======== ============== ===========

Liberty against flat timing
---------------------------

The top's Liberty arcs at the stream and APB ports were compared with flat
timing of the same ports (``make port-arcs``). The flat session reads the
merged netlist and SPEF of the layout above and times each port as
write_timing_model does: every port delay 0 from the edge at the clock pin,
the SDC's derates and loads, no driver and no uncertainty. Setup and hold are
the worst constraint at an input, and an output gives the view's one
clock-to-output arc against the latest (max) and earliest (min) flat
clock-to-output, at 5 fF on ``m_axis_*`` and 10 fF elsewhere.

======================== ========= ========= ========= ========= =========
ports                    check     SS view   SS flat   FF view   FF flat
======================== ========= ========= ========= ========= =========
``s_axis_tdata``         setup     -166.1    -122.9    -201.5    -177.9
``s_axis_tdata``         hold      421.9     453.7     295.5     318.0
``s_axis_tuser``         setup     -165.6    -122.4    -203.1    -179.2
``s_axis_tuser``         hold      414.5     447.9     281.8     305.0
``s_axis_tvalid, tlast`` setup     -202.6    -165.2    -141.8    -117.0
``s_axis_tvalid, tlast`` hold      365.5     401.2     244.5     268.6
``m_axis_tdata``         latest    835.0     862.1     563.9     585.1
``m_axis_tdata``         earliest  635.1     569.1     411.6     373.1
``m_axis_tvalid, tlast`` latest    896.7     927.4     581.0     602.8
``m_axis_tvalid, tlast`` earliest  801.6     724.4     537.4     482.9
APB inputs               setup     261.9     284.4     138.3     151.7
APB inputs               hold      13.8      24.2      25.7      33.4
APB outputs              latest    427.8     423.2     246.6     246.3
APB outputs              earliest  262.4     210.0     149.9     125.8
======================== ========= ========= ========= ========= =========

Figures are in ps from the clock edge at the ``clk`` or ``pclk`` pin, the
worst over the ports of each row. At every input the view is optimistic in
both setup and hold, by 10 to 43 ps at SS and 6 to 27 ps at FF, port by port.
write_timing_model leaves out the SDC's 5% derates: on r08's own netlist
and SPEF, timing without them gave exactly the view's input constraints
(not repeated since). The view's one clock-to-output arc is within 31 ps of
the latest flat clock-to-output, but 24 to 88 ps later than the earliest.
The chip must therefore add these differences as margin at the macro's
ports, and must not take the hold side of ``m_axis_*`` or of the APB
outputs from the view's arc alone.

Open items
----------

Release 1.1 is run r22 of commit 25910fc. Both levels sign off in it, the
project's own checks pass on its layout, and both levels pass ``signoff run
--release`` on it. The chip should integrate release 1.1. Release 1.0 (run
r15, commit f6c8bbb) has the same ports, clocks, supplies and pin order in
a smaller outline, and leaves open two faults of the decoding rule (design
review R14 and R15), which release 1.1 closes with the stand-back rule.

baddeck-fec interface
=====================

This document gives what is seen at the ports and registers of
``baddeck_fec``. The frame format, the lane map and the decoding rules are in
the design specification.

Ports
-----

================== ===== ====== =======================================================
port               dir   width  function
================== ===== ====== =======================================================
clk                in    1      core clock, 1.0 GHz
rst_n              in    1      core reset, active low, asynchronous assertion
s_axis_tdata       in    128    hard decision of each lane
s_axis_tuser       in    128    erasure flag of each lane (1: unreliable)
s_axis_tvalid      in    1      word valid; there is no TREADY
s_axis_tlast       in    1      last word of a frame (word 254)
m_axis_tdata       out   128    corrected bit of each lane
m_axis_tvalid      out   1      word valid; the sink cannot stall
m_axis_tlast       out   1      last word of a frame
pclk               in    1      APB clock, 100 MHz, asynchronous to clk
presetn            in    1      APB reset, active low
psel               in    1      APB select
penable            in    1      APB enable
pwrite             in    1      APB write
paddr              in    12     APB byte address
pwdata             in    32     APB write data
prdata             out   32     APB read data
pready             out   1      APB ready
pslverr            out   1      APB error
scan_en            in    1      scan shift enable
test_mode          in    1      test mode (reset synchronizers bypassed)
scan_in            in    9      scan chain inputs (8 on clk, chain 8 on pclk)
scan_out           out   9      scan chain outputs
================== ===== ====== =======================================================

All stream ports are registered at the boundary. In the functional mode
``scan_en`` and ``test_mode`` must be 0.

Streams
-------

A word is accepted in each cycle in which ``s_axis_tvalid`` is 1 and the core
is out of reset. A word on s_axis in the cycle in which rst_n rises or in the
next is dropped, one two cycles after it may be dropped, and words from three
cycles after it on are accepted. The source may insert idle cycles anywhere. A
frame is 255 words with TLAST on the last. A frame whose TLAST comes early or
is missing is dropped whole and counted in FRAME_ERRORS, and the ingress
realigns at the next TLAST. After a core reset the ingress drops words up to
and including the first one with TLAST.

The corrected frame leaves as 255 consecutive words. If the last input word is
on ``s_axis`` in cycle T - 1 (taken into the input register at the edge that
starts cycle T), output word r is on ``m_axis`` in cycle T + 260 + r. The
port-to-port latency, from the cycle in which the last word is on s_axis to
the cycle in which the first word is on m_axis, is therefore 261 cycles for
every frame, whatever the gaps in the input. Frames may follow each other with
no idle cycle, and the output then has none either.

Registers
---------

The APB slave decodes ``paddr[11:0]``. Every access crosses into the clk
domain and back, so an access has 4 wait states at the rated clocks. Reads have
no side effects.

======= ================== ====== ============ ===========================================
offset  name               access reset        contents
======= ================== ====== ============ ===========================================
0x000   ID                 RO     0xBADDEC01   block identifier
0x004   CONTROL            RW     0x00000004   [2:0] PASSES: pass limit per frame; 0 sends
                                               the hard decisions unchanged, values above
                                               4 act as 4. PASSES reads back as written.
                                               Other bits read 0.
0x008   STATUS             RO     0x00000000   [0] ALIGNED: the ingress is aligned (not
                                               hunting). Other bits read 0.
0x010   FRAMES             RO     0            good frames received
0x014   FRAME_ERRORS       RO     0            frames dropped for a misplaced or missing
                                               TLAST
0x018   CORRECTED_BITS     RO     0            output bits that differ from the input's
                                               hard decision
0x01C   FAILED_COMPONENTS  RO     0            components whose decode syndrome is nonzero
                                               when their frame's decode window ends
======= ================== ====== ============ ===========================================

FAILED_COMPONENTS adds, for each good frame, the components whose S1, S3 or
parity in the decoder is nonzero after the last cycle of the decode window
(design specification, section Failed components). A flip committed in the
last few cycles of the window whose message is still in the exchange when the
exchange is emptied never reaches the syndrome of the bit's other component.
So at heavy load the count can differ, in either direction, from the number of
rows of the corrected frame that are not codewords. The corrected output does
not depend on it.

Counters are 32 bits wide, wrap, and return to 0 on a core reset. A write to a
read-only register, an access to any other offset, and an access whose
``paddr[1:0]`` is not 0 complete with PSLVERR and change nothing; a read
returns 0 with the error.

An access whose first access cycle ends while rst_n is low completes with
PSLVERR and changes nothing, and one whose first access cycle ends after rst_n
rises is performed. Within two clk cycles of rst_n rising either can happen.
While presetn is low PREADY is 0. An access that starts before the slave leaves
reset, up to three pclk edges after presetn rises, waits and is then performed.

Where requests meet
-------------------

=============================================== ==================================================
case                                            outcome
=============================================== ==================================================
CONTROL written while a frame is being decoded  The pass limit of a frame is the value of
                                                CONTROL in the cycle in which its last word is in
                                                the input register. The write applies from the
                                                next such frame.
a counter is read in the cycle it is updated    The read returns the value before the update.
FRAMES and FRAME_ERRORS                         At most one of them changes in a cycle.
CORRECTED_BITS                                  Counted word by word as the output leaves.
FAILED_COMPONENTS                               Added once per frame, when its window ends.
core reset during an APB access                 The access completes with PSLVERR, or, if the
                                                clk side took it before the reset, with its
                                                normal response. A write lands whole or not at
                                                all.
presetn during a write                          The write lands whole or not at all.
presetn alone                                   CONTROL and the counters keep their values.
=============================================== ==================================================

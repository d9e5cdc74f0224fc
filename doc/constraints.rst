Timing constraints
==================

Each level has one SDC, ``constraints/baddeck_fec.sdc`` for the top and
``constraints/fec_tile.sdc`` for the tile. Times are in ps and loads in fF, the
units of the ASAP7 Liberty files. The same file serves the flow and sign-off.
Sign-off reads it once per mode with ``SIGNOFF_MODE`` set to ``func`` or
``shift``, and the flow reads it with the variable unset.

Modes
-----

====== ========== ========== ==============================================
mode   clk period pclk       scan_en and test_mode
====== ========== ========== ==============================================
flow   1000 ps    10000 ps   free, bounded by ten clk periods
func   1000 ps    10000 ps   held at 0 by case analysis
shift  10000 ps   10000 ps   held at 1 by case analysis
====== ========== ========== ==============================================

The flow leaves both test controls free. With scan_en held at 1, OpenSTA
passes no clock edge through an ICG whose SE is 1, so the shift paths into
the gated banks would get no hold repair. In operation both controls are
constant, and in shift they change only between shift and capture at 10 ns,
so the flow bounds their paths by ``set_max_delay`` of ten clk periods and
leaves their hold checks as they are. The bound takes precedence over the
crossing bound of one clk period, which would otherwise apply to their paths
into the pclk flops. Without it, the tile's scan_en tree (about 5,000 SE
pins) would be sized for 1 GHz.

Common settings
---------------

Both clocks have 30 ps of setup and 10 ps of hold uncertainty, and are
propagated once ``::clock_tree_built`` is set. Cells and nets are derated by
5% early and late, and the fakeram7_256x256 cells, which have only a typical
view, by 10%. Every input, the clocks too, is driven by BUFx2_ASAP7_75t_R, and every
output drives 10 fF, ``m_axis_*`` 5 fF. The timing views of the tile are
written without the driving cell, because write_timing_model adds its delay
to every arc.

Port delays count from the mean clock arrival at the registers, through
``at_mean_arrival`` of the sign-off command's ``sdc.tcl``. Before the clock
tree is built this is the clock edge itself.

Top budgets
-----------

======================================= ========== ============ =========== ====================
ports                                   clock      input max    output max  reason
======================================= ========== ============ =========== ====================
s_axis_*                                clk        400 ps                   DSP adjacent
m_axis_*                                clk                     450 ps      PCS adjacent
psel, penable, pwrite, paddr, pwdata    pclk       5000 ps                  APB
prdata, pready, pslverr                 pclk                    5000 ps     APB
scan_in[7:0], scan_out[7:0]             clk        50%          50%         test
scan_in[8], scan_out[8]                 pclk       50%          50%         test
scan_en, test_mode                      clk        50%                      test
======================================= ========== ============ =========== ====================

Every minimum delay is 0. The percentages are of the clock's period in the
mode. In shift the stream ports too have half the clk period.

Exceptions
----------

clk and pclk are asynchronous. The APB slave passes each access by a toggle
through two-flop synchronizers and holds address, data and read data from
request to acknowledge, so every path between the clocks is bounded by
``set_max_delay -ignore_clock_latency`` of one clk period (1000 ps) and has no
hold check. rst_n and presetn assert asynchronously at their synchronizers and
are released on a clock edge. They have no input delay and get the same bound.
There is no clock group and no full false path.

Tile budgets
------------

Every tile input comes from a top register and every tile output goes to one,
across up to about 330 um of wire (a far tile's row from the north band, or a
corner tile from the exchange in the centre). At SS a flop's clock-to-output
is about 50 ps, and a repeated M6 or M7 wire about 40 ps per 100 um, so such a
connection needs roughly 200 ps, 250 ps with derates and detours. The top is
given 600 ps of it, the tile the rest. The tile registers every input and
output at its boundary, so 370 ps after the uncertainty is ample for the
input buffer and the wire to the first register.

The exchange grant is one of these connections too. The grant register of
each source sits in the centre, beside the arbiters that set it, and the tile
uses the grant as it arrives to advance its queue, which leaves the tile
the same 370 ps for the queue's take, pop and count logic. The path that stays within
one cycle is the request: the source tile's output register drives its
message into the centre, where the arbiters pick a winner for each
destination and set its grant register. The tile's output register gets 220
ps to reach the pin with the uncertainty taken off, and the top keeps 750 ps
for a wire of up to 250 um (about 110 ps), the arbiters (about 200 ps) and
the grant's OR over sixteen destinations.

With the grant register in the tile, as in the first full pass, the grant
had to cross the die twice in one cycle. That run missed by 83 ps at SS at
the top and by 9 ps in the tile.

======================================= ========== =============================================
tile ports                              delay      reason
======================================= ========== =============================================
word_*, flip_request_*, exchange_in_*   input 60%  top register and up to 330 um of wire
exchange_grant                          input 60%  grant register in the centre and up to 250 um
reset, tile_index, pass_limit           input 60%  top register or tie
scan_in                                 input 60%  previous chain segment through the top
scan_en, test_mode                      input 70%  top port at 50% and the top's distribution
flip_bits, failed_*, scan_out           output 60% top register across up to 330 um
exchange_out_*                          output 75% through the arbiters into the grant registers
======================================= ========== =============================================

Budgets are fractions of the clk period, so in shift they scale to 10 ns.
Every minimum delay is 0. The tile's test_mode reaches no cell, so only
scan_en is held by case analysis in the tile's modes.

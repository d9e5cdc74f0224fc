Integration notes
=================

baddeck-fec is delivered as one hard macro, ``baddeck_fec``, with its GDS, an
abstract LEF, Liberty timing views at the slow and fast corners, the final
netlist, SPEF and SDC. It contains sixteen copies of the hardened tile
``fec_tile``, whose own views are delivered too, and three fakeram7_256x256
SRAMs. ``make top-final-views`` writes the top's abstract LEF and its
Liberty views at SS, TT and FF into ``build/flow/baddeck_fec/final/``. Their
clock-to-output arcs include the macro's clock insertion, about 570 ps at SS.
This section lists what the surrounding chip must provide.

Clocks
------

``clk`` must be a 1.0 GHz clock with at most 30 ps of setup uncertainty and
10 ps of hold uncertainty at the macro pin. ``pclk`` is the APB clock, 100 MHz
and asynchronous to clk. In scan shift both clocks run at 100 MHz.

Resets
------

``rst_n`` and ``presetn`` may be asserted asynchronously. Each is synchronized
inside the macro. rst_n must stay low for at least 8 clk cycles and presetn for
at least 2 pclk cycles. After rst_n the ingress drops words up to and
including the first word with TLAST, so the DSP should send one word with
TLAST, or simply the next frame whose TLAST realigns the ingress, after every
core reset.

Streams
-------

Neither stream has TREADY. The DSP drives ``s_axis_*`` with an output delay of
at most 400 ps at 1.0 GHz, and the PCS takes ``m_axis_*`` with at most 450 ps
of input delay, from the macro's mean clock arrival. Both streams have their
pins on the north edge in lane order, with s_axis_tdata[k], s_axis_tuser[k]
and m_axis_tdata[k] adjacent and lane 0 at the west end, so that the lane
datapaths of the DSP and the PCS can sit directly above the macro.

Pins
----

The pin files ``constraints/baddeck_fec.pins`` and ``constraints/fec_tile.pins``
are the hand-off view of the pin order. Each lists every signal port with its
edge, layer, index along the edge and the offset of the pin's centre, in the
format that Floorplan, section Pin files, defines. The floorplan places every
pin from them and the floorplan check holds the placed pins to them, so the
pins of the LEF and the GDS are where the files say. The macro's file is
written for its die of 556.308 x 463.590 um, and every pin is on M5, 0.024 um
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

Test
----

``test_mode`` and ``scan_en`` must be 0 in operation. In test mode the reset
synchronizers are bypassed. The nine scan chains are 0 to 7 on clk and 8 on
pclk; each clk chain runs through the four chains of two tiles.

r03, r04: placement of the tile and the top
===========================================

Runs: ``make tile-place`` and ``make top-place`` at commit 693b49e, global and
detailed placement with repair_design at SS, ideal clocks, scan flops and clock
gates in.

The tile (127.2 x 73.7 um, 57.8% at floorplan, 59.3% placed) meets timing with
4.2 ps to spare. Its worst paths:

================================================= ======== =====
path                                              slack    cells
================================================= ======== =====
exchange_grant port to grant_q                    +4.2 ps  2
commit_control/update_index to failed_count       +19.6 ps 20
commit_control/update_index to the trackers       +24.0 ps 21
================================================= ======== =====

The Berlekamp-Massey loop, the case of the design review's finding R9, is not
critical. The worst path into the unit (stage_valid through five fan-out
buffers, the AND plane of a GF multiply, four XNOR levels and the update mux
into theta[16], 17 cells) has +136.7 ps, read on the placed tile with
placement parasitics at SS by report_checks to the unit's cells.

The exchange grant arrives at 85% of the period by the tile's budget, so only
its boundary register is left. The two commit_control paths are deeper than
the aim of 12 to 14 levels and will lose slack to the clock tree.

The top (558.0 x 464.9 um, aspect 1.200, channels 11.88 and 10.53 um) misses
by 42.7 ps:

===================================================================== ========= =====
path                                                                  slack     cells
===================================================================== ========= =====
exchange_centre/grant_held to the arbiters to tile[15]/exchange_grant -42.7 ps  15
ingress/same to tile_slice[15] to tile[15]/word_data[2]               -19.1 ps  14
scan_in[1] to egress/word[5]                                          -18.8 ps  2
===================================================================== ========= =====

The slice path ran combinationally into the tile's input register across the
die, with a 532 ps slew on the wire, against the specification, which registers
the slice at the top. Commit 3bb6c68 moved the partner butterfly one cycle
earlier and registered the slice, keeping the tile's input at a + 3. The grant
path is the exchange's one-cycle return, which the specification re  quires; it
is within the placement bar of -50 ps and is the first path to read after the
clock tree.

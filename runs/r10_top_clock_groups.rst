r10: the top's clock by groups, stopped at routing
===================================================

Run: the top from its floorplan on the frozen RTL with the tile of run r09,
the top's grid joined layer by layer, and the first designed clock tree
(commits e4f6c1c to 319fd6f): a trunk and an H-tree to the tile pins placed
by flow/clock_top.tcl, one tree from the tree builder for each register group,
and delay lines that bring every leaf to the tiles' registers, measured on
placement estimates. Stopped during detailed routing, because global routing
showed the balance off. No sign-off run.

Why the leaves have delay lines: with the tree builder's trees alone, and
one delay line for each group, the groups' means met at SS but each spread
widely (placement estimates, trial runs on r08's placement):

===================== ===================== ======================
group                 one line a group      one line a leaf (r10)
===================== ===================== ======================
port registers        646 to 812 ps         627 to 655 ps
band                  706 to 779 ps         625 to 665 ps
exchange centre       723 to 834 ps         675 to 699 ps
core                  659 to 831 ps         627 to 651 ps
tile pins             458 to 465 ps         378 to 389 ps
===================== ===================== ======================

The tree builder's repair of long clock wires put up to three buffers on
some branches and none on others. Leaving that repair out made the spread
worse (core to 1,141 ps).

At global route the same tree read differently:

::

   clock: ports 387 611.2 633.9 693.5 347.0 374.1 437.7
   clock: band 632 616.8 636.1 698.8 347.9 365.0 415.7
   buffer[0].frame_buffer/ram/clk late 698.805298 early 415.677399

   5_2_grt SS -34.7 -204.6 -6.6 -6.6
   5_2_grt FF 79.4 0.0 -28.8 -1558.0

(group, sinks, min, mean and max arrival at SS, then at FF, in ps). The
placement estimate puts every clock wire on M5, while the router takes long
ones to M6 and M7, so leaves moved by up to 60 ps. The SRAMs' clock pins,
joined to band leaves up to 37 um away, came 50 ps after the registers that
feed them at FF, and 82 SRAM data inputs and 8 address inputs missed hold by
up to 29 ps after the global route stage's repair.

Hold buffers after the clock tree stage, 3,442, by the pin they serve:

==================================== =======
load                                 buffers
==================================== =======
D pins of ingress registers          645
scan inputs (SI) of the top's flops  928
SRAM inputs                          96
port input buffers and others        1,773
==================================== =======

The ingress registers and the port input buffers need them because their input delay counts from the mean
clock arrival, and the 5% derates on 640 ps of clock path leave the capture
flop later than the reference at FF. Global routing added 584 more.

Fix, in run r11: the balance reads arrivals from a global route of the
whole top and takes stages back from leaves that end up late, and each SRAM
gets a leaf buffer beside its clock pin, clocked 40 ps before the registers.

The hold repair on the routed database (flow/eco_hold.tcl) was tried on
r08's routed top beside this run: it placed 44 hold buffers for 36 endpoints
and destroyed the wires of 87 nets, and the incremental detailed route was
still in its second iteration after 80 minutes on 4 threads (259 markers).
It was stopped to free memory for this run's routing, so the stage is not
yet shown to finish.

Design review
=============

The plan was reviewed before design work by reading and arithmetic on
concrete cases, looking for faults that a case could show. A second round
worked through the decoding rules and the reset handshake. Each row gives the
failing case, its severity, the fix now in the design specification, and the
test or run that covers it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 26

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - A window that ends without slack lets exchange messages land after
       egress has read the flips. Sixteen tiles sending four messages each to
       one tile take about 67 cycles to drain, so which flips reach the output
       depends on timing.
     - high
     - The output depends only on commits. The last issue comes
       ``DECODE_LATENCY`` cycles before the window ends, the queue space for a
       result is reserved at issue so that a commit never stalls, and every
       exchange register is emptied at the end of the window. A dropped
       message can only change a syndrome that is not decoded again.
     - Bench run ``burst``, bit-exact against the model; the model checks
       after every frame that each syndrome equals that of the output with
       the dropped messages applied.
   * - R2
     - One error on a bit shared by two components of a tile: the second
       component reads its syndrome before the first one's flip lands, flips
       the same bit, and the two flips cancel.
     - high
     - Each result in flight tracks the flip messages that reach it. Tracked
       rounds that are among its flips are dropped at commit, and any other
       tracked round discards the result. Tiles start each pass at their own
       index, so components sharing a bit of a round with l = 0 do not issue
       together.
     - Bench run ``conflicts`` (each rule confirmed in the model's trace),
       bit-exact against the model.
   * - R3
     - A flip committed at one end cannot be recorded at the other end when
       that end's flip list is full, so the two ends disagree.
     - medium
     - A flip list holds only its own component's commits, egress flips a bit
       when exactly one end lists it, and a component commits only when its
       own list has room.
     - Bench run ``fliplist``.
   * - R4
     - The output depends on ``CHIEN_P`` and the pipeline depths, which are
       set after the first synthesis, so a model frozen at one value fails.
     - medium
     - The model reads every parameter from the RTL's package, and make
       regenerates the expected outputs when the model or the package
       changes.
     - ``make cases``; the model's own tests at two values of ``CHIEN_P``.
   * - R5
     - A TLAST in the middle of a frame would start a decode that overlaps
       the previous one, and a word counter alone would misalign every later
       frame.
     - medium
     - A frame is scheduled only when TLAST falls on word 254. Any other TLAST
       or a missing one drops the frame, counts a framing error and makes the
       ingress realign on the next TLAST.
     - Bench run ``framing``.
   * - R6
     - ASAP7 has no scan flop with a reset pin, and a synchronous reset misses
       a bank whose clock gate is closed during reset.
     - medium
     - Only the reset synchronizers have an asynchronous reset and they stay
       off the chains. Every other flop has a synchronous reset or none, and
       every clock gate is open while its domain is in reset. Minimum reset
       lengths are specified.
     - Bench run ``core_reset``; the four-state simulation (no control output
       unknown after reset) and the scan shift simulation of both levels'
       final netlists (every chain intact), in the project checks document.
   * - R7
     - presetn asserted just after a write's request can let the clk side
       commit a mix of old and reset address and data.
     - medium
     - Address, write flag and data are held in registers without reset from
       the request, and the clk side commits only from them. presetn reaches
       the clk side through its own synchronizer.
     - Bench run ``apb_reset`` (presetn in each cycle of a write's crossing).
   * - R8
     - With scan_en held at 1 by case analysis, OpenSTA passes no edge through
       the clock gates, so the flow never repairs hold on shift paths into
       gated banks.
     - medium
     - The flow's constraints leave scan_en free, and only sign-off's modes
       hold it.
     - Shift-mode hold at the fast corner: +0.1 ps in the tile's whole
       sign-off run (run record r05). At the top -33.9 ps (run record r06),
       on ingress registers that are not gated, the same paths as in func;
       no shift path into a gated bank misses.
   * - R9
     - The textbook Berlekamp-Massey step, a discrepancy sum and an update in
       one cycle, leaves about 0.1 ns at the slow corner.
     - medium
     - The reformulated inversionless form, whose loop is one multiply and one
       add.
     - Placed timing of the tile at the slow corner: the worst path into the
       unit has +136.7 ps (run record r03). After routing and extraction:
       +75.9 ps into the unit and +58.8 ps through it (run record r07).
   * - R10
     - Rotated SRAMs put their M4 pins on a horizontal edge inside the M4
       obstruction, so the pins cannot be reached.
     - high
     - The SRAMs stand upright with their pin edges facing sideways into the
       north band, and the floorplan is derived again around them.
     - Placement, global and detailed route of the top with the SRAMs in
       place: no overflow, no router marker (run record r06).
   * - R11
     - About 704 nets cross the north band horizontally against 590 to 690
       tracks in a 15 to 20 um strip.
     - medium
     - The band's height and the position of the wide network stages come from
       a count of this cut against the tracks.
     - Global route of the top with no overflow on any layer (run record
       r06).
   * - R12
     - Syndrome and erasure accumulators at the top would need about 13,000
       flops, above the top's whole estimate, and a copy into the tiles at
       each frame.
     - medium
     - The accumulators are in the tiles' receive banks.
     - Cell counts of the first synthesis at both levels.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 26

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - A syndrome step of one constant multiply a cycle gives the rounds
       consecutive powers of alpha as locators, which are not additive under
       XOR. A valid half-product frame then shows nonzero syndromes.
     - high
     - The locator of round d is the field element d. A tile adds the
       broadcast d and d^3 for each 1 bit. Extended BCH codes are invariant
       under translation, so every row of an encoded frame is clean.
     - The model's tests (encoded frames are clean); bench runs ``clean`` and
       ``workload`` with frames from the half-product encoder.
   * - S2
     - A pass that reaches a component still in the pipeline issues it again
       with its old syndrome, and the second result undoes the first.
     - high
     - The sequencer waits at a component that is in the pipeline.
     - Bench run ``conflicts`` (case confirmed in the model's trace).
   * - S3
     - With queued messages the two ends of a crossing commit can disagree on
       whether they crossed, so one applies a message that the other ignored.
     - high
     - No rule withdraws an entry. Both ends always apply the other's message,
       so crossing flips cancel at both ends. The higher-numbered end then
       stands back (stale) and the lower-numbered end decodes again alone, so
       the pair does not cross again in the next pass.
     - Bench run ``conflicts``; the model's invariant check on every frame.
   * - S4
     - One end resolves an erasure to 0 while the other flips it, and the
       withdrawal rule leaves one syndrome out of step with the bit.
     - high
     - No withdrawal rule. A resolution changes no syndrome, and a flip is
       always applied at both ends.
     - Bench run ``conflicts``; the model's invariant check.
   * - S5
     - A drain that leaves out the decode pipeline lets a late commit's
       messages reach the next frame's syndromes.
     - high
     - As R1: commits end inside the window, commits never stall, and the
       exchange is emptied at the window's end.
     - Bench run ``burst``; the model asserts that no commit follows window
       cycle ``WINDOW`` - 1.
   * - S6
     - A core reset alone clears the clk side's toggles but not the pclk
       request toggle, so the last write is replayed after the reset.
     - medium
     - While the core is in reset the clk side loads its last-seen and
       acknowledge toggles from the synchronized request, and the minimum
       reset length covers the synchronizer.
     - Bench run ``apb_reset`` (after an odd and an even number of writes).

Changes after the first full pass
---------------------------------

A change to the exchange, made after the first full pass, was reviewed in
the same way: a reader with only the specification and the change worked
cases through it, and compared the old and the new RTL cycle by cycle on the
bench's runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 26

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R13
     - The grant crosses the die twice in one cycle: from a tile's output
       register through the centre's arbiters back to the grant register in
       the tile. The first full pass missed by 83.4 ps at SS at the top and
       by 9.1 ps in the tile.
     - high
     - The grant register of each source sits in the centre, which already
       kept a copy of it to mask requests, and the tile uses the grant as it
       arrives. The cycle behaviour is unchanged, except that around a core
       reset the tile keeps a message that the old design would have popped
       while the centre was in reset.
     - Unit checks and both levels' bench runs, bit-exact with unchanged
       figures; 60 bench runs compared old against new with identical outputs;
       the exchange latency check, which also asserts that the centre's clear
       falls in every tile's last window cycle.

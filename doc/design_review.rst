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

Crossing and commit deadline rules
----------------------------------

The stand-back rule for crossing commits, and the commit deadline with the
flush at the window's end that replaced the end-of-window drain, were reviewed
from the requirements and the design specification alone. The round worked
the cases below through the specification and the reference model, on random
frames with E errors, half of them flagged, and 30 further flags at pass limit
4 (``cases.random_frame(seed, errors=E)``). Crossings in two tiles and in one,
a resolution against a flip, the queue rule under contention and the commit
deadline held, and the model's invariant held in each of more than 3,000
frames. R14 and R15 are faults of the decoding rule. Their fix is in the
design specification (Stand-back), the reference model and the tile's RTL,
which matched the model on the bench run ``conflicts`` with that fix. The
later change of R21 is described under Changed stand-back rule.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 26

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R14
     - A component in two crossings with different roles is left standing
       back with its partner. Seed 10022, E = 40: on bit (171, 239), round
       0x44, component 171 (tile 10) is the lower end, and on bit (153, 171),
       round 0x32, it is the higher end. 153 commits in cycle 21, 171 and 239
       in cycle 22, so both bits cross. 239 stands back on 0x44 in cycle 26,
       171 stands back on 0x32 in cycle 27, and 153's second flip of 0x32 sets
       that again in cycle 80. Both ends of 0x44 end stale and dirty with 0x44
       in both lists, so the bit stays wrong, though each end's final
       syndrome decodes to that flip. Seeds 10000 to 10599 at E = 40 end with
       31 wrong bits in 27 frames (4.5%), each on a crossed bit: 19 with both
       ends stale, 9 of the kind of R15, 3 crossed in the last pass. At
       E = 100, 300 frames end with 49 wrong bits, 19 with both ends stale.
     - high
     - The stale bit now marks only a discarded result. A component stands
       back on each crossed round separately, in one bit per flip-list entry,
       and a retry bit, set when a flip of a listed round reaches the lower
       end and held until that end's next commit, overrides its stand-backs.
       Seed 10022 ends correct: 171 is bound to decode again in cycle 26,
       decodes again in cycle 47 over its stand-back on 0x32, and its second
       flip of 0x44 ends 239's stand-back in cycle 72. With R15, seeds 10000
       to 10599 at E = 40 end with 16 wrong bits in 14 frames, against 31 in
       27, and FAILED_COMPONENTS sums to 30 against 60. Seeds 20000 to 20299
       at E = 100 end with 32 wrong bits in 29 frames, against 49 in 44, and
       FAILED_COMPONENTS sums to 62 against 96. The mean number of decodes
       per frame is 66.8 against 66.9 at E = 40 and 129.2 against 129.4 at
       E = 100, and every tile uses all four passes under both rules. The
       invariant held in every frame. The tile's RTL keeps the six
       stand-back bits and the retry bit in each component of its decode
       bank. With the hold of R21 the figures become 6 wrong bits in 4
       frames at E = 40 and 23 in 21 at E = 100. The wrong bits that remain
       are described in the design specification (Residual errors).
     - Bench run ``conflicts``, frame 5 (seed 10005, E = 40), in which
       component 186 decodes again over its own stand-back and ends its
       partner's with its second flip, and which ends with one wrong bit
       under the former rule; the model's tests of the rule's events and of
       seed 10022; reference model at E = 40, seeds 10000 to 10599, and at
       E = 100, seeds 20000 to 20299.
   * - R15
     - A message of another round lifts a stand-back, and the two ends cross
       again. Seed 10070, E = 40: components 73 (tile 4) and 205 (tile 12),
       round 0x84. Both commit in cycle 32 and 205 stands back in cycle 36. A
       resolution of 205's erasure 0xa4 from 105 clears the stale bit in
       cycle 37. Both cross again in cycle 76, and with 0x84 toggled out of
       both lists neither stands back. They cross a third time in cycle 114,
       205 stands back, 73 has no pass left, and the bit stays wrong. Seed
       10005 repeats it: 186 stands back on 0xdf in cycle 60, and a flip from
       212 clears it in cycle 61. 9 of R14's 31 wrong bits are of this kind.
     - medium
     - A stand-back ends only on the partner's next flip of its round or on
       the component's own commit, and has no effect while the retry bit of
       R14 is set. Seed 10070 ends correct: 205 keeps its stand-back over
       the resolution of 0xa4 in cycle 37, and 73's second flip of 0x84 ends
       it in cycle 80. Seed 10005 kept its wrong bit under this fix alone,
       because the retry bit that overrides a stand-back also let 186 flip
       0xdf again (10 of the 16 wrong bits then left at E = 40). R21 holds
       that round at the commit, and seed 10005 now ends correct.
     - Bench run ``conflicts``, frame 6 (seed 10070, E = 40), which ends
       with one wrong bit under the former rule, and frame 7 (seed 41063,
       E = 150), in which 172 decodes again only after its stand-back on
       0xd1 ends and flips back a wrong flip of 0x7d from 209; the model's
       tests of seeds 10070 and 10005.
   * - R16
     - The flush drops messages whose syndromes the failed count still
       reads. Without contention a commit in cycle k reaches the other end at
       the end of k + 4, so commits in window cycles 246 to 249 never do.
       Seed 2, E = 400: 110 (tile 6) and 190 (tile 11) both commit the flip
       of 0xd0 in cycle 241. 110's message is third in its queue and is in the
       centre register when the exchange is emptied, so 190 is counted clean
       while its output row is not a codeword (76 counted, 77 rows). Seed 11,
       E = 400: 138 (tile 8) issues in cycle 228, the last allowed, and
       commits the flip of 0x3c in cycle 249. The message is dropped, and
       182 is counted dirty while its row is a codeword. Seed 4 undercounts
       too. In 40 frames at E = 200 no message was dropped.
     - low
     - FAILED_COMPONENTS is defined as the decode bank's syndromes at the
       window's end, so flips still in the exchange are not included and
       the count can differ from the output either way. Stated in the design
       specification (Failed components, Correction exchange) and in the
       interface (Registers). The output is unaffected. Applying the centre
       and input registers for ten more cycles would narrow the gap, not
       close it under contention, and would change the RTL.
     - Bench run ``burst``, frame 2: 160 messages dropped, 115 components
       counted against 118 output rows that are not codewords, and the
       counter checked against the model's count. The model's invariant
       check adds the dropped flips back before it compares.
   * - R17
     - The consistency text said that the lower end's second flip clears the
       higher end's stale bit, while the rule for incoming messages, the
       model and the RTL set it again, because the higher end still lists the
       round (seed 10022, cycle 80). An RTL written from the text differs
       from the model in 3 of 300 frames at E = 40: seeds 10037, 10074 and
       10183 end with no wrong bit against 1, 2 and 1 in the model.
     - medium
     - With the fix of R15 the lower end's second flip of a round ends the
       higher end's stand-back on that round. The design specification
       (Stand-back) gives the rule once, as a table of events.
     - Bench run ``conflicts``, frame 7 (seed 41063, E = 150): a stand-back
       that the second flip did not end leaves one wrong bit in the model.
       No frame of seeds 10000 to 10599 at E = 40 tells the two readings
       apart.
   * - R18
     - A commit in window cycle 249 pushes its messages at the edge at which
       the exchange is emptied, and such commits occur (seeds 4, 6, 7 and 11
       at E = 400). If the push won, the second message of a two-message
       commit would be applied at the end of T + 260, window cycle 0 of a
       back-to-back next frame. The output, grant and centre registers face
       the same question at that edge.
     - medium
     - The design specification states that the emptying has priority over
       every write to the exchange registers at that edge, and that a
       message already in an input register is still applied. The model
       empties after all updates of the cycle, and in the RTL the queue's
       and the centre's clear override their loads and the input register
       takes nothing in the last window cycle.
     - Bench run ``burst``, frame 2, back to back with frame 3: component 9
       (tile 0) commits four messages in window cycle 249, all dropped, and
       frame 3 is bit-exact against the model. The exchange latency check
       asserts that the centre's clear falls in every tile's last window
       cycle.
   * - R19
     - The specification left open which state the tile's reset clears. A
       last word in the top's input register three cycles before the top's
       first reset cycle R reaches the tile in R, which loads its decode bank
       at the end of R + 1, a cycle before its own reset. Were the window
       counter not reset, ``failed_valid`` would pulse about 250 cycles later
       and add a lost frame to FAILED_COMPONENTS after the counter was
       cleared.
     - low
     - The design specification (Resets) lists the state that the tile's
       reset clears, including the window counter, the sequencer, the valid
       bits of the pipeline and ``failed_valid``, and the state that the next
       frame writes before reading, as the tile's RTL implements it. No RTL
       change.
     - The text and the RTL. The model has no reset, and the bench run
       ``core_reset`` (seed 5) resets during input, decode and output at
       random cycles, not at this one.

Changed stand-back rule
-----------------------

The stand-back rule of R14 and R15 was reviewed again from the requirements and
the design specification, with the reference model, on the same kind of random
frames at E = 40, 100, 150 and 200. A second implementation of the window,
written from the text alone, matched the model in every commit, message and
skip state on 1,300 random frames and on the model's directed frames, so the
text fixes the model's results. With the hold of R21 added to it from the new
text, it matched the model again on 700 random frames (E = 40, 100, 150 and
200) and on the 32 directed frames. R20 and R21 are faults of the rule, R22 is a
contradiction between two sections, and R23 to R26 are gaps in the text. Two
sentences of Consistency were also loose: a crossing can happen at any delay
that queueing gives, not only within an exchange latency, and only the flip of
the crossed round cancels in the two syndromes. Both are now exact. The fix of
R21 is in the design specification, the reference model and the tile's RTL,
which passes every bench run and the tile case ``tile_standback`` (fifteen
frames that meet the rule's events in chosen cycles). Both levels were laid
out with it in runs r16 and r17.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 26

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R20
     - A stand-back that no flip ends. The higher end stands back on any flip
       of a listed round, but the lower end also flips a listed round when it
       reverses a flip of the higher end that has already reached it. Seed
       51570, E = 150: component 238 (tile 14) commits wrong flips of 0x5d
       and 0x64 in cycle 21. Their lower ends 179 and 138 apply them, decode
       again and flip both back in cycles 87 and 98, and 238 stands back on
       each in cycles 91 and 104. Neither partner owes a further flip, so 238
       is skipped in every later pass with errors left in its row, and bit
       (238, 239) of round 0x01 ends wrong. Seed 54214, E = 200, repeats
       it with 76 from cycle 147. A resolution that crossed a flip and was
       reversed later, and a commit of the higher end that clears a
       stand-back before the lower end's second flip arrives, end the same
       way.
     - medium
     - None in the rule. The design specification (Consistency, Residual
       errors) states the kind and its rate: no frame of 1,500 at E = 40 and
       100 holds a component this way, against 4 of 1,000 at E = 150 and 6
       of 300 at E = 200, each with a wrong bit in that row. Four bounded
       rules that end such a stand-back were tried in variants of the model
       with R21, which are not kept, on the sets of seeds of R21. Each made
       some frames worse than the rule with R21 alone. Standing back only on
       a flip that arrives within 14, 21 or 29 cycles of the component's last
       commit (a 5-bit counter per component) corrects seed 51570 and one of
       the two wrong bits of seed 54214 and changes nothing at E = 40 and
       100, but makes 2 frames worse at E = 150 (51099, 51549), and at 14
       cycles one at E = 200. Setting the retry bit at a skip for stand-back
       alone makes 2, 11 and 9 frames worse at E = 100, 150 and 200. The same
       after two such skips (one more bit) makes 3 and 2 worse at E = 150
       and 200. Lifting every stand-back in the tile's last pass makes 4 and
       3 worse.
     - The model's test of seed 51570, which asserts the held component and
       its wrong bit; the residual figures in the design specification.
   * - R21
     - The retry bit that overrides a stand-back lets the component flip the
       round on which it stands back, in step with its partner. Seed 10005,
       E = 40: 101 and 186 cross on 0xdf in cycles 56 and 59. 186 stands back
       on 0xdf in cycle 60, and 212's flip of 0x6e binds it to decode again
       in cycle 61. Both decode again, both flip 0xdf again in cycles 94 and
       97, neither lists it afterwards, and the bit stays wrong. 10 of the
       16 wrong bits at E = 40 (seeds 10000 to 10599) were of this kind.
     - medium
     - A commit drops the flip of every held round, one that the result
       flips and on which the component stands back at the start of its
       commit cycle, as it drops a tracked round, and keeps the stand-back
       bits of those rounds while it clears the others. A result left with no action still commits. Seed
       10005 ends correct: 186 holds 0xdf at its commit in cycle 97, and
       101's second flip ends the stand-back in cycle 98. Against the rule of
       R14 and R15, seeds 10000 to 10599 at E = 40 end with 6 wrong bits in 4
       frames against 16 in 14, seeds 10600 to 11199 with 5 in 5 against 14
       in 14, and seeds 20000 to 20299 at E = 100 with 23 in 21 against 32 in
       29, with no frame worse. FAILED_COMPONENTS sums to 10 against 30 at
       E = 40 and to 44 against 62 at E = 100. At E = 150 (seeds 51000 to
       51999) 221 bits in 190 frames against 248 in 214, and at E = 200
       (seeds 54000 to 54299) 171 in 117 against 180 in 122. Those sets have
       2 and 3 frames worse. In four of them the lower end had no pass left
       and the higher end's flip, now held, had corrected the bit. The fifth
       (seed 54286) gains a wrong bit of the kind of R20. Decodes per frame
       are unchanged (66.8 at E = 40, 129.2 at E = 100) and the invariant
       held in every frame.
     - Bench run ``conflicts``, frame 5 (seed 10005, E = 40), which ends
       with one wrong bit under both former rules; the model's tests of a
       commit with held rounds and of seeds 10005 and 10022; the tile case
       ``tile_standback``; runs r16 and r17.
   * - R22
     - Stand-back wrote the stale bit on a discard, while Clock gating enabled
       a decode bank component's gate only on a load, a commit or a message,
       so a tile built from the second would never set it. Seed 10213,
       E = 40: component 40 is vetoed in cycle 32 with no message in flight
       and should wait. Without the stale bit it decodes again in cycles 34
       and 56, commits the flip of 0x81 in cycle 77 together with 169, and
       the bit stays wrong. 3 of 600 frames at E = 40 change output (10213,
       10252, 10267).
     - medium
     - Clock gating now enables the gate on a discard of the component too,
       and names the reset. The tile's RTL already opens the gate for the
       update of every result, commit or discard, so it is unchanged.
     - The model's test of seed 10213, which runs it with and without the
       stale bit. No frame of the generated cases changes output without the
       stale bit, so no bench run covers the gate on a discard.
   * - R23
     - The queue check counted "the results in the pipeline" without saying
       whether a result that commits in the issue cycle is one of them.
       Without it the queue overflows on frames 0, 1 and 2 of the burst
       case.
     - low
     - f counts the results issued at i with i < c <= i +
       ``DECODE_LATENCY``, which includes one that commits in c, as the
       model and the sequencer's count of results in flight do.
     - Bench run ``burst``; the model stops on a queue overflow.
   * - R24
     - The cycle of the last issue had no value at window cycle 0. Read as a
       window cycle carried over from the previous window, it would hold back
       the issues of the next.
     - low
     - No earlier issue counts at window cycle 0, and the load clears the
       sequencer's interval counter, as built.
     - Every bench run, bit-exact against the model, which issues in window
       cycle 0.
   * - R25
     - The text returned the centre's round-robin pointers to 0 only at the
       end of a window and did not say what a core reset does to them, to
       the grant registers or to the centre registers. Other start values
       changed no output in 124 frames, but the order of arrivals, and with
       it the output, can depend on them.
     - low
     - The core reset empties every grant and centre register and returns
       every pointer to 0, as the emptying at the end of a window does and
       as the RTL does.
     - Bench run ``core_reset``.
   * - R26
     - The tile's reset list left out the flip-list bank select, which the
       text toggled at every load, so it would be neither reset nor written
       before it is read, and unknown in the four-state simulation.
     - low
     - The tile has no bank select: the egress bank is a copy of the decode
       bank, taken at the end of window cycles ``WINDOW`` - 1 and
       ``WINDOW``. Flip bits for egress now describes the design as built,
       with no RTL change.
     - The four-state simulation of the tile, and every bench run.

baddeck-fec design specification
================================

baddeck-fec is the inner forward error correction decoder of one 106.25 Gb/s
lane. It decodes an extended half-product code whose components are extended
BCH(256,239) codes over GF(2^8) with two-error correction, using erasure flags
from the DSP. Frames arrive as 255 words of 128 bits on an AXI4-Stream input
with a 128-bit flag word in TUSER, and leave corrected on an AXI4-Stream
output a fixed 260 cycles later. The block runs at 1.0 GHz on ASAP7. It is
built from sixteen copies of one hardened decoder tile (``fec_tile``) and a top
level (``baddeck_fec``) that holds the stream interfaces, three frame buffer
SRAMs, the correction exchange, the control logic and an APB register slave.

Every number that the testbench, the reference model and the RTL share is a
parameter of the package ``fec_pkg`` (``rtl/fec_pkg.sv``). The reference model
reads the same file.

Code
----

Field and locators
~~~~~~~~~~~~~~~~~~

GF(2^8) is built on the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1
(0x11D), with alpha = 0x02. A field element is written as the 8-bit integer of
its polynomial-basis coefficients.

A frame is a symmetric 256 x 256 binary array V with a zero diagonal. Only the
32,640 bits above the diagonal are sent. Bit (a, b) is sent in round
d = a XOR b, and its locator in both of its components (rows a and b) is the
field element d. The diagonal has locator 0. So row a, read as a function of
the locator, is a word of length 256 indexed by all field elements, and every
bit of one round has the same locator in every component.

Component code
~~~~~~~~~~~~~~

Each row is a codeword of the extended BCH code of length 256 whose parity
checks are, over the locators x of its bits,

* sum of c_x = 0 (overall parity),
* sum of c_x x = 0 (S1),
* sum of c_x x^3 = 0 (S3).

These are 17 binary checks of full rank, so the component code is (256, 239)
with minimum distance 6. In cyclic terms, round d != 0 is position i of the
length-255 BCH code with alpha^i = d, the generator polynomial is
g(x) = m1(x) m3(x) = 0x16F63 (m1 = 0x11D, m3 = 0x177), and the diagonal is the
extension (overall parity) position. Extended BCH codes are invariant under
the translation x -> x + a, so row a with locators a XOR b is again a codeword
of the same code.

Because the diagonal is zero, the 255 sent bits of each row form a word of the
even-weight BCH(255,238) subcode.

Frame code and rate
~~~~~~~~~~~~~~~~~~~

The half-product code is the set of symmetric zero-diagonal arrays whose rows
are all codewords. With a generator matrix G (239 x 256) of the component
code, every such array is G^T M G for a symmetric 239 x 239 matrix M with a
zero diagonal, so the frame code has dimension K = 239 x 238 / 2 = 28,441.
At one frame each 255 cycles at 1.0 GHz the information rate is
28,441 / 255 = 111.53 Gb/s.

Frame format
------------

Words and rounds
~~~~~~~~~~~~~~~~

Word r (r = 0 to 254) of a frame carries round d = r + 1. Every word carries
exactly one bit of every component: 128 bits, each in two components. Lane k
of a word is bit k of ``s_axis_tdata`` (the hard decision) and bit k of
``s_axis_tuser`` (the erasure flag, 1 for an unreliable bit). ``s_axis_tlast``
is 1 on word 254 only.

Component c (0 to 255) belongs to tile t = c[7:4] as local index x = c[3:0].
Lanes 8t to 8t+7 form lane group t. Write d = {h, l} with h = d[7:4] and
l = d[3:0], and let msb(v) be the position of the highest 1 bit of v.

* h = 0. Both ends of every bit lie in tile t, which carries them in its own
  group. Let m = msb(l). Lane 8t + j carries the bit {(t, x), (t, x XOR l)}
  for the j-th value of x, counting from 0 in increasing order, whose bit m is
  0. In other words j is x with bit m removed.
* h != 0. Tile t pairs with tile t XOR h. Of the pair, the tile whose bit
  msb(h) is 0 is the lower tile lo, the other the upper tile up. Lane 8 lo + j
  carries {(lo, j), (up, j XOR l)} and lane 8 up + j carries
  {(lo, 8 + j), (up, (8 + j) XOR l)}, for j = 0 to 7.

So a tile needs only its own group and its partner's group in each word, and
one end of every lane is in the tile that owns the lane. The output word uses
the same lane map.

Block structure
---------------

==================== ========= ===========================================================
unit                 level     function
==================== ========= ===========================================================
ingress              top       input registers, framing, SRAM write, partner network,
                               one slice of 16 data and 16 flag bits to each tile
frame buffers        top       three fakeram7_256x256 SRAMs in rotation
decoder tile         fec_tile  receive bank, decode bank, decode pipeline, pass sequencer,
                               flip lists, exchange port (16 copies)
correction exchange  top       16 x 16 network with one register per destination and
                               one grant register per source
egress               top       SRAM read, flip mask through a second partner network,
                               output registers
control              top       frame schedule, register file and counters (clk), APB
                               slave (pclk), reset synchronizers
==================== ========= ===========================================================

The syndrome and erasure accumulators are in the tiles, beside the state they
fill. Held at the top, 256 components of 53 bits would be about 13,600 flops,
more than the whole top estimate, and would need a copy into the tiles at every
frame.

Ingress
-------

Pipeline
~~~~~~~~

The stream ports are registered at the boundary. A word is in the input
register in cycle a. In cycle a + 1 the framing logic decides its fate, the SRAM
write is presented, and the first half of the partner network (the butterfly
over lane groups) is registered. In cycle a + 2 each tile's slice is selected
and registered, and in cycle a + 3 it is in the tile's input register. The tile
adds the word to its receive bank at the end of cycle a + 3.

Framing
~~~~~~~

The ingress counts accepted words from 0. It is either aligned or hunting.

* Aligned, word count n. A word with TLAST and n = 254 ends a good frame: the
  frame is scheduled and the count returns to 0. A word with TLAST and
  n < 254 ends a bad frame: it is dropped, a framing error is counted, and the
  count returns to 0. A word without TLAST and n = 254 is also a framing error:
  it is dropped and the ingress starts hunting.
* Hunting. Every word is dropped until one with TLAST, which is dropped too.
  The ingress is aligned at count 0 from the next word on.

The ingress hunts after a core reset, so the first frame after a reset is lost
unless the source was idle and sends a word with TLAST first. Words of a bad
frame have been written to the SRAM and the tiles' receive banks, but the
SRAM rotation and the schedule do not advance, and the next frame overwrites
them. Words arriving while the core is in reset are dropped.

Slice to the tiles
~~~~~~~~~~~~~~~~~~

Each tile receives, per accepted word: valid, first (word 0), last (word 254
of a good frame), the round d, and for each local index x the data and flag
bit of the lane that carries component (t, x) in that round.

Frame buffers
~~~~~~~~~~~~~

Good frame n is stored in SRAM n mod 3. Word r goes to address r, with lane k's
data in bit 2k and its flag in bit 2k + 1. A bad frame is written into the
SRAM of the next good frame and overwritten.

Decoder tile
------------

Receive bank
~~~~~~~~~~~~

For each of its 16 components the receive bank holds S1 (8 bits), S3 (8 bits),
the parity P (1 bit) and four erasure slots (round and valid bit), filled in
arrival order. For each accepted word with round d:

* if the word is the first of a frame, the bank starts from zero;
* for each component whose data bit is 1: S1 ^= d, S3 ^= d^3, P ^= 1;
* for each component whose flag bit is 1 and which has fewer than four valid
  slots, the next slot takes d. Further flags are ignored and their bits are
  used as hard decisions.

Decode bank and window
~~~~~~~~~~~~~~~~~~~~~~

The decode bank holds the same fields for the frame being decoded, and for
each component the skip state of the stand-back rule (a stale bit, a retry bit
and six stand-back bits). When the last word of a good frame has been added
(the tile saw *last* in cycle T + 3), the decode bank is loaded from the
receive bank at the end of cycle T + 4, every bit of the skip state is
cleared, and the flip lists of the new decode bank are emptied. The decode
window then runs for ``WINDOW`` = 250 cycles, window cycle 0 being cycle
T + 5. The state that a cycle reads is the register value at its start, that
is, after every update at the end of the previous cycle.

A component is *dirty* when S1, S3 or P is nonzero.

Pass sequencer
~~~~~~~~~~~~~~

The sequencer holds a pointer p, a pass count and the cycle of the last issue.
At window cycle 0, p = ``tile_index`` (the tile's position 0 to 15, a static
input), the pass count is 0 and no earlier issue counts, so a component can be
issued in window cycle 0 (the load clears the interval counter). A pass is one
turn of p through all 16 local indices, starting at ``tile_index``, so tiles
reach the components of a round with l = 0 at different times. In each window
cycle c, while the pass count is below the frame's pass limit (``pass_limit``,
from the CONTROL register):

1. if component p is clean or suspended (see Stand-back), p advances (skip);
2. otherwise component p is issued if all of the following hold, and p
   advances; else the sequencer waits:

   * p is not in the pipeline (issued at i with i < c <= i + ``DECODE_LATENCY``),
   * c >= last issue + ``ISSUE_INTERVAL``,
   * q + 4 (f + 1) <= ``QUEUE_DEPTH``, with q the queue occupancy at the start
     of c and f the number of the tile's results issued at i with
     i < c <= i + ``DECODE_LATENCY``, which includes a result that commits in
     c, because its messages are pushed only at the end of c,
   * c + ``DECODE_LATENCY`` <= ``WINDOW`` - 1.

When p advances back to ``tile_index`` the pass count increases by one. With a
pass limit of 0 nothing is issued.

Decode of one component
~~~~~~~~~~~~~~~~~~~~~~~

An issue in cycle i reads the component's S1, S3, P and its valid erasure slots
Y_1 to Y_f (f <= 4, in slot order). The result is ready for commit in cycle
k = i + ``DECODE_LATENCY``. With S2 = S1^2 and S4 = S1^4:

1. The erasure locator Gamma(x) = product of (1 + Y_j x) is built, one factor a
   cycle.
2. Four cycles of the errors-and-erasures Berlekamp-Massey algorithm run on
   S1 to S4, seeded with Lambda = B = Gamma and register length L = f, in the
   reformulated inversionless form: iterations r < f only shift, iterations
   f <= r <= 3 update. Its loop is one multiply and one add per cycle. The
   result is the locator Lambda(x), defined up to a nonzero factor, and L.
3. Omega(x) = Lambda(x) S(x) mod x^4, with S(x) = S1 + S2 x + S3 x^2 + S4 x^3.
4. A Chien search of ``CHIEN_P`` positions a cycle over the 255 nonzero
   locators X (``CHIEN_CYCLES`` cycles) finds the roots, X with
   Lambda(X^-1) = 0. Roots are taken in increasing i, where X = alpha^i.
5. At each erasure Y_j the Forney test compares A = Omega(Y_j^-1) with
   B = Lambda'(Y_j^-1), the formal derivative: A = 0 resolves the bit to its
   hard decision (value 0), A = B != 0 flips it (value 1).

The result fails (a veto) when any of these holds:

* the degree of Lambda is not L;
* the number of distinct roots is not the degree of Lambda;
* a Forney test gives neither 0 nor 1;
* 2e + f > 4, with e the number of roots that are not erasures;
* the number of flips (e plus the erasures of value 1) differs in parity from P.

Otherwise the result is a list of up to four actions, in this order: the
erasures in slot order, each with its value, then the error roots in
increasing i, each a flip.

Commit
~~~~~~

While a component is in the pipeline, the tile records the flip messages that
reach it (those applied at the end of cycles i to k, including the one in the
exchange input register in cycle k) in a tracker of four rounds: a round
already held is removed, a new round takes a free entry, and a fifth round sets
an overflow flag. It also records whether any message reached it.

In cycle k the result is discarded if it failed, if the tracker overflowed, if
a tracked round is not among the result's flips, or if the flip list has no
room for the flips that remain after the drops below. Otherwise it commits. The
actions that flip a tracked round are dropped, since the other end has already
made those flips. A *held* round is one that the result flips and on which the
component stands back at the start of cycle k (see Stand-back). The actions
that flip a held round are dropped too, since the other end of that bit decides
it. A round can be both tracked and held. Then, at the end of cycle k:

* S1, S3 and P take every remaining flip (S1 ^= d, S3 ^= d^3, P ^= 1);
* every erasure slot is cleared;
* each remaining flip toggles its round in the component's flip list (a round
  already listed is removed, a new one added);
* one message per remaining action is pushed into the tile's queue, in action
  order: an erasure of value 0 is a resolution, an erasure of value 1 or an
  error root a flip;
* the stale bit and the retry bit are cleared, and so is every stand-back bit
  except those of the held rounds.

A result whose actions are all dropped still commits: it pushes no message and
changes no syndrome or flip list, but clears the erasure slots and the skip
state as above. A discarded result changes nothing but the stale bit, which is
set if no message reached the component between i and k and cleared otherwise.

A flip list holds ``FLIP_LIST_SIZE`` = 6 rounds. It has room when its size
after the toggles is at most 6. Only the component's own commits write it.

Incoming messages
~~~~~~~~~~~~~~~~~

A message for local index x with round d is applied at the end of the cycle in
which it is in the tile's exchange input register: a flip adds d, d^3 and 1 to
x's S1, S3 and P, and every message clears an erasure slot of x that holds d.
Its effect on x's skip state is given under Stand-back. Messages and commits
to the same component in one cycle both apply.

Stand-back
~~~~~~~~~~

Two ends of a bit cross when both commit the same flip before the other's
message reaches them. Each end then applies the other's flip, so the bit is
left as it was, and each finds the round already in its own flip list. The
higher-numbered end of the bit then stands back on that round, and the
lower-numbered end is bound to decode again. Of the two ends of a bit of
round d, the higher end is the one whose component number {t, x} has bit
msb(d) set.

Each component of the decode bank holds the following skip state:

=========== ==== ================================================================
state       bits meaning
=========== ==== ================================================================
stale       1    the last result was discarded and no message has reached the
                 component since that result was issued
stand-back  6    one per flip-list entry: the component stands back on the round
                 in that entry
retry       1    the component must decode again, whatever it stands back on
=========== ==== ================================================================

A component is *suspended* when its stale bit is 1, or when any of its
stand-back bits is 1 and its retry bit is 0. The sequencer skips a suspended
component.

Every event below takes effect at the end of the cycle in which it occurs,
together with the syndrome, erasure slot and flip-list updates of that cycle,
so the sequencer sees it from the next cycle on. For a message, *listed* means
that d is in x's flip list of the decode bank at the start of the cycle, and
*standing on d* means that the stand-back bit of the entry that holds d is 1 at
the start of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - event in cycle c
     - stale
     - stand-back
     - retry
   * - decode bank load (end of T + 4), tile reset
     - 0
     - all 0
     - 0
   * - commit of x (c = k)
     - 0
     - 0, except the entries of held rounds, which keep 1
     - 0
   * - discard of x (c = k)
     - 1 if no message reached x in cycles i to k, else 0
     - unchanged
     - unchanged
   * - resolution message for x, or flip message whose round is not listed
     - 0
     - unchanged
     - unchanged
   * - flip message, listed, x is the lower end
     - 0
     - unchanged
     - 1
   * - flip message, listed, x is the higher end, not standing on d
     - 0
     - entry of d set to 1
     - unchanged
   * - flip message, listed, x is the higher end, standing on d
     - 0
     - entry of d cleared
     - unchanged

A stand-back therefore ends on the partner's next flip of its round, or on the
component's own commit when the result does not flip that round. A component
never flips a round on which it stands back: while its retry bit lets it
decode, a result that flips the round holds it at the commit, and the
stand-back stays until the partner's flip ends it. The retry bit holds until
the component's next commit. A discard clears neither.

When a commit or discard of x and a message for x fall in the same cycle, the
commit or discard is applied first and the message second. So a retry bit or
stand-back bit set by the message survives the commit's clearing, and the
message clears the stale bit. The conditions *listed* and *standing on d*, and
the held rounds of the commit, are all taken at the start of the cycle, so a
message that ends the stand-back on a held round in the commit cycle clears
the bit that the commit keeps. A stand-back bit set in the cycle of a commit
belongs to the entry that holds d after the commit, and the flip list keeps
every round that a commit does not toggle in its entry. If that commit removes
d from the list, the bit is not set, so a stand-back bit is never 1 on a free
entry.

One stand-back bit per flip-list entry is enough, because only the component's
own commits write the list, a commit never toggles a held round, and it clears
the bits of every other entry. The skip state is part of the component's
decode bank state, written on a reset, a load, a commit or discard of the
component, or a message for it. While the retry bit is 1 the stand-back bits
do not suspend the component, and the commit that clears the retry bit leaves
only the bits of held rounds.

Consistency
~~~~~~~~~~~

A flip at one end is always made at the other: the message updates the other
end's syndrome, and egress flips a bit when exactly one of its two flip lists
holds it. So after all messages are delivered, every component's syndrome
equals the syndrome of its row in the output. Two ends that cross (see
Stand-back, at any delay that queueing gives) both apply the other's message,
so the bit is left as it was and the flip of round d cancels in both
syndromes. The other actions of the two commits stand, and both ends' erasure
slots stay cleared. No rule withdraws an entry, because a withdrawal made at
one end and not the other breaks the invariant. Instead the higher end stands
back on the round and only the lower end decodes again. Its flip corrects the
bit, because only the higher end then lists it, and the same message ends the
stand-back. Without this, two lightly loaded tiles take the same number of
cycles for every pass, so the same two ends cross again in every pass and the
bit is never corrected. A message of another round does not end a stand-back,
because the two ends would then decode again in step and cross again.

The stand-back is kept for each round, and the retry bit overrides it, because
one component can be the lower end of one crossed bit and the higher end of
another. With one bit for both roles, a stand-back on the second bit would also
stop the component from decoding the first, on which its partner stands back,
so neither end of the first bit would decode again. Such a component holds the
round on which it stands back when it decodes again. Its partner on that round
is bound to decode again too, so a flip of it would be made in step with the
partner's, and the two would cross a second time.

The rule cannot tell a crossing from a reversal. When the lower end flips back
a flip of the higher end that has already reached it (it corrects a
miscorrection, or it decodes again after its resolution of the bit crossed the
higher end's flip), the higher end still lists the round and stands back, but
the lower end owes no further flip. The same happens when the higher end's
commit has cleared a stand-back before the lower end's second flip arrives.
Such a stand-back ends only on a commit of the higher end, which it prevents
unless the retry bit is set, so it usually holds the higher end to the end of
the window (see Residual errors).

Residual errors
~~~~~~~~~~~~~~~

The rule leaves a few bits uncorrected at the workload's error rate, of two
kinds. A component that crosses with three partners at once has lost its
erasures with its first commit and cannot decode the three errors, and its
partners stand back. A crossing in a tile's last pass is not decoded again,
because the lower end has no pass left. Under heavy load a third kind appears:
a stand-back set by a reversal (see Consistency) holds the higher end with
errors still in its row.

The figures below come from the reference model on random frames with E
errors, half of them flagged, and 30 further flags, at pass limit 4. The last
four columns split the wrong bits by kind. A bit that no crossing touched is
counted as not crossed.

===== ============= ====== ===== ====== ======== ========= ======== =======
E     seeds         frames wrong wrong  three    last pass reversal not
                           bits  frames partners                    crossed
===== ============= ====== ===== ====== ======== ========= ======== =======
40    10000 - 10599 600    6     4      3        3         0        0
40    10600 - 11199 600    5     5      0        5         0        0
100   20000 - 20299 300    23    21     0        22        0        1
150   51000 - 51999 1000   221   190    0        200       5        16
200   54000 - 54299 300    171   117    0        109       7        55
===== ============= ====== ===== ====== ======== ========= ======== =======

A stand-back set by a reversal held a dirty component to the end of the window
in 4 frames at 150 errors and in 6 at 200, each with a wrong bit in that
component's row, and in none at 40 or 100 errors. The frames of the workload
and gaps cases end correct.

Exchange port
~~~~~~~~~~~~~

A message carries the destination tile (t XOR h), the destination local index
(x XOR l), the round d and the flip bit. The tile has a queue of
``QUEUE_DEPTH`` = 16 messages, an output register and an input register at
its boundary. Its grant register is held in the exchange centre, beside the
arbiters that set it, and reaches the tile as ``exchange_grant``. In each
cycle c:

* if the output register is empty or the grant register is 1, the output
  register takes the queue's head (as it was at the start of c), or becomes
  empty if the queue was empty;
* a commit pushes its messages behind those already queued.

So a message pushed at the end of cycle k is in the output register in cycle
k + 2 at the earliest, and a source sends at most one message every two cycles.

Flip bits for egress
~~~~~~~~~~~~~~~~~~~~

A tile has two flip-list banks. The commits write the decode bank, which every
load of the decode bank empties. The egress bank is a copy of the decode bank,
taken at the end of window cycle ``WINDOW`` - 1 and again at the end of cycle
``WINDOW``, so that it also takes the write of a commit in the last window
cycle, which is made one cycle after the commit. There is no bank select. When
the flip request input register holds round d in cycle c, the flip bits output
register holds, in cycle c + 1, for each local index x, whether d is in x's
flip list after every commit of the window. After a cycle without a request,
``flip_bits`` is 0. In window cycle ``WINDOW`` the copy does not yet hold that
last write, so the lookup applies its toggles.

Failed components
~~~~~~~~~~~~~~~~~

In window cycle ``WINDOW`` + 1 the tile outputs for one cycle the number of its
components that are dirty at the start of window cycle ``WINDOW``. Dirty is
judged on the decode bank's S1, S3 and P after every commit and every message
applied up to the end of window cycle ``WINDOW`` - 1. Flips that are still in
the exchange when it is emptied never reach the other end's syndrome, so under
heavy load the count can differ, in either direction, from the number of output
rows that are not codewords. The output does not depend on the count.

Tile ports
~~~~~~~~~~

Every functional input but ``exchange_grant`` is registered at the tile's
boundary, and every output comes from a register. ``exchange_grant`` comes
from the grant register in the centre and is used as it arrives. The static
inputs ``tile_index`` and ``pass_limit`` are registered too. ``pass_limit`` is
sampled when the decode bank is loaded. The test inputs are not registered:
``scan_en`` goes to the clock gates and the scan flops, ``scan_in`` to the
first flop of each chain, and ``test_mode`` is not read inside the tile. The
tile is specified only for inputs as the top drives them.

====================== ===== ====== ===============================================
port                   dir   width  function
====================== ===== ====== ===============================================
clk                    in    1      core clock
reset                  in    1      synchronous reset, active high, from the top's
                                    reset synchronizer through one register
tile_index             in    4      tile position t (tied at the top)
pass_limit             in    3      pass limit of the frame, 0 to 4
word_valid             in    1      accepted word
word_first             in    1      word 0 of a frame
word_last              in    1      word 254 of a good frame
word_round             in    8      round d of the word
word_data              in    16     data bit of each local index
word_flag              in    16     flag bit of each local index
exchange_out_valid     out   1      output register holds a message
exchange_out_tile      out   4      destination tile
exchange_out_index     out   4      destination local index
exchange_out_round     out   8      round
exchange_out_flip      out   1      1 for a flip, 0 for a resolution
exchange_grant         in    1      message taken by the centre (the source's
                                    grant register, held in the centre)
exchange_in_valid      in    1      input register holds a message
exchange_in_index      in    4      local index
exchange_in_round      in    8      round
exchange_in_flip       in    1      1 for a flip
flip_request_valid     in    1      flip request
flip_request_round     in    8      round of the word being read
flip_bits              out   16     flip bit of each local index, one cycle later
failed_valid           out   1      failed_count is valid (one cycle a frame)
failed_count           out   5      dirty components at the end of the window
scan_en                in    1      scan shift enable
test_mode              in    1      test mode
scan_in                in    4      scan chain inputs
scan_out               out   4      scan chain outputs
====================== ===== ====== ===============================================

Correction exchange
-------------------

The exchange has one centre register and one round-robin pointer per
destination tile, and one grant register per source tile. In each window cycle c, for each destination u, the sources
that request u are those whose output register holds a message for u and whose
grant register is 0. The first of them in the order ptr_u, ptr_u + 1, ...
(mod 16) wins: its message enters centre register u at the end of c, its grant
register is 1 in cycle c + 1, and ptr_u becomes its index plus 1 (mod 16).
Centre register u feeds tile u's input register in the next cycle.

Without contention a message takes three cycles from the source's output
register to the destination state: output register in cycle c, centre register
in c + 1, input register in c + 2, applied at the end of c + 2. A destination
accepts one message a cycle.

At the end of window cycle ``WINDOW`` - 1 every queue, output, grant, centre and
input register is emptied and every pointer returns to 0. The emptying has
priority over every other write to these registers at that edge. The messages
of a commit in window cycle ``WINDOW`` - 1 are not kept, no output register
takes a message, no grant is set and no message enters a centre or input
register. A message that is in a tile's input register in window cycle
``WINDOW`` - 1 is still applied, and the commit's own updates of the syndrome,
the erasure slots and the flip list are made. By then every result has
committed (the last issue comes ``DECODE_LATENCY`` cycles before), so the flip
lists are final, and a message that is dropped could change only the syndrome
of a component that will not be decoded again in that frame, and with it the
failed count. It cannot reach the next frame, whose window starts at least
five cycles later.

The core reset does the same to the centre: while the top's logic is in reset,
every grant register and centre register is empty and every pointer is 0.

Egress
------

For word r of frame n, the tiles' flip request input registers hold round
r + 1 in cycle T + 255 + r, and the output register holds the corrected word in
cycle T + ``LATENCY`` + r, with ``LATENCY`` = 260. The SRAM of frame n is read in
between. For each lane, egress takes the flip bits of its two ends (through a
second partner network, the mirror of the ingress one) and flips the data bit
when exactly one of them is 1. ``m_axis_tvalid`` is 1 for the 255 words of the
frame and ``m_axis_tlast`` on word 254.

Frame schedule
--------------

Cycle T is the cycle in which the last word of frame n is in the input
register. The schedule counts from T for every frame, whatever the gaps in
TVALID, so the latency is the same for every frame.

============================== ======================= ====================
event                          cycle                   symbol
============================== ======================= ====================
last word in tile input reg    T + 3
decode bank loaded             end of T + 4            s = 5 (window start)
decode window                  T + 5 to T + 254        W = 250
last commit                    T + 254 at the latest
exchange emptied               end of T + 254
flip request for word r        T + 255 + r             e' = 5 to the output
first output word              T + 260                 L = 260
last output word               T + 514
============================== ======================= ====================

The bounds, for back-to-back frames (T of frame n + 1 is at least T + 255):

* Flips of word 0 must be final when read: T + 5 + W <= T + 255, so W <= 250.
* Frame n + 1 copies its flip lists into the egress bank at the end of
  T + 509 at the earliest. That is the cycle of frame n's last flip request,
  whose lookup reads the bank before the copy.
* Frame n + 3 first writes frame n's SRAM in cycle T + 512. Frame n's last read
  is presented in cycle T + L + 248 at the latest, which needs L <= 263.
* Frame n + 1 loads the decode bank, and its window starts at T + 260,
  after frame n's exchange is emptied at T + 254.

Counted from the cycle in which the last word is on s_axis to the cycle in
which the first word is on m_axis, the latency is L + 1 = 261 cycles, within
the limit of 280. The window holds
``WINDOW`` - ``DECODE_LATENCY`` = 229 issue cycles. With ``CHIEN_P`` = 24 a
component occupies the pipeline for ``ISSUE_INTERVAL`` = 11 cycles, so a tile
can decode up to 21 components in one frame, for example all 16 in the first
pass and 5 more in later passes.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

============ ======= ========================= ===================================
clock        port    period                    domain
============ ======= ========================= ===================================
clk          clk     1.0 ns (func), 10 ns      everything but the APB slave
                     (shift)
pclk         pclk    10 ns                     APB slave; asynchronous to clk
============ ======= ========================= ===================================

``pclk`` may be stopped, since the clk domain does not need it.

APB crossing
~~~~~~~~~~~~

The APB slave passes each access to the clk domain by a toggle request. On the
access phase it captures address, write flag and write data into holding
registers without reset, then toggles the request. The clk side synchronizes
the request through two flops, performs the access from the holding registers
when the synchronized request differs from its last-seen copy, captures the
read data and the error flag into its own holding registers, and toggles the
acknowledge. The pclk side synchronizes the acknowledge through two flops and
completes the access with PREADY. Address and data are held from request to
acknowledge, and the read data until PREADY, so they cross as qualified data.

While the core is in reset, or while presetn (through a clk-domain reset
synchronizer) holds the APB side in reset, the clk side loads its last-seen and
acknowledge toggles from the synchronized request and sets the error flag. So
an access during a core reset completes with PSLVERR, and a request toggle that
was already served is never taken as new when the reset ends. A write cut off
by presetn either lands whole, from the holding registers, or not at all.

Resets
~~~~~~

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each enters
through a two-flop synchronizer in its own domain that asserts asynchronously
and releases synchronously. Only these synchronizers have an asynchronous
reset. Every other flop has a synchronous reset from a synchronizer output, or
none (datapath and holding registers), and every clock gate is held open while
its domain is in reset.

================== ============================== ========================================
reset              minimum length                 effect
================== ============================== ========================================
rst_n alone        8 clk cycles                   ingress hunts, frames in decode or egress
                                                  are lost (m_axis_tvalid falls at the
                                                  first clock edge in reset), SRAM rotation,
                                                  CONTROL and counters return to reset
                                                  values. APB accesses complete with
                                                  PSLVERR.
presetn alone      2 pclk cycles                  APB slave idle, PREADY low; an access
                                                  in progress is abandoned. The clk domain
                                                  keeps running.
both               the longer of the two          both of the above
================== ============================== ========================================

The minimum length of rst_n covers the two synchronizer stages of the request
toggle, which must settle before the last-seen toggle is loaded from it.

The core reset reaches each tile through one register at the top and the
tile's own boundary register, so a tile enters and leaves reset two cycles
after the top's logic. The centre, held in reset, sets no grant in the two
cycles before the tiles follow, so a message in a tile's output register then
stays there until the tile's own reset empties its queue. After the reset
every output register is empty until the tile runs again, so no grant is set
before then.

The tile's reset clears its control state:

* the window counter and its active bit, the load pulse, ``failed_valid`` and
  ``failed_count``;
* the valid bits of the word, flip request and exchange input registers, and
  ``flip_bits``;
* the sequencer's pointer, pass count, issue interval counter, busy bits and
  count of results in flight;
* the valid bits of the decode pipeline's stages and of the commit stages;
* the queue's pointers and count and the output register's valid bit;
* the erasure slot counts of the receive bank, and the slot valid bits and
  the skip state (stale, retry and stand-back bits) of the decode bank.

The syndromes and erasure slot rounds of both banks, both flip-list banks, the
trackers, the sampled pass limit and the data fields of the boundary and
pipeline registers are not reset. Each is written before it is read again. The
first word of a frame restarts the receive bank, the next load sets the decode
bank, empties its flip lists and samples the pass limit, the egress bank is
taken from the decode bank at the end of the next window, a tracker is set at
its issue, and a data field is written with its valid bit. A last word that is
in a tile's input register in the cycle in which the top enters reset loads the
decode bank at the end of the cycle before the tile enters reset. The tile's
reset then stops that window in its first cycle, drops any issue made in it,
and no failed count follows for that frame.

Modes
~~~~~

``func`` is the operating mode. ``shift`` is scan shift at 100 MHz on both
clocks with ``scan_en`` = 1 and ``test_mode`` = 1. In test mode the reset
synchronizers are bypassed, so rst_n and presetn reach the logic directly, and
every clock gate is open while scan_en is 1.

Scan
~~~~

Scan flops replace every flop except the reset synchronizers. The tile has four
chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top has nine chains: chains 0
to 7 each run through part of the top's clk flops and then the four chains of
tiles 2j and 2j + 1; chain 8 holds the pclk domain. The scan ports are declared
in the RTL and stitched by the flow.

Clock gating
~~~~~~~~~~~~

Clock gates (ICGx1, behind the wrapper ``clock_gate``) gate the receive bank
(enabled by an accepted word), each component of the decode bank (enabled by a
load, a commit or discard of the component, or a message for it, so that every
write of its skip state is taken) and each flip-list bank (the decode bank by
its clear or a commit, the egress bank by its two copies). Every gate is also
open while the tile is in reset. Their test enable is scan_en.

Parameters
----------

================== ====== ===================================================
parameter          value  meaning
================== ====== ===================================================
CHIEN_P            24     Chien positions a cycle (24 to 64)
CHIEN_CYCLES       11     ceil(255 / CHIEN_P)
ISSUE_INTERVAL     11     cycles between issues, max(CHIEN_CYCLES, 4)
DECODE_LATENCY     21     issue to commit, 10 + CHIEN_CYCLES
FLIP_LIST_SIZE     6      rounds in one component's flip list
QUEUE_DEPTH        16     exchange messages queued in one tile
WINDOW             250    decode window
LATENCY            260    last word in to first word out
================== ====== ===================================================

``fec_tile`` takes ``CHIEN_P`` as its parameter ``CHIEN_LANES``, and derives
its Chien cycles, issue interval and decode latency from it.

Size and the choice of CHIEN_P
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the tile (flow/synth.tcl, ASAP7 at SS) gave 40,026
cells at ``CHIEN_P`` = 32 and 38,712 at 24, of which 4,824 are flops. The
largest parts are the decode bank (8,100 cells), the flip lists (7,500), the
commit control (4,400), the receive bank (4,300), the Berlekamp-Massey unit
(3,900) and the Chien search (3,400). ``CHIEN_P`` moves only the Chien search,
so 24, the lowest accepted value, brings the tile nearest the estimate of
24,000 cells, which it still exceeds by 61%. The state of two banks of 16
components, with four erasure slots and six flip-list entries each, was not in
the estimate. The top's own logic is about 27,500 cells against an estimate of
16,000, most of it in the per-tile lane networks of ingress (11,000) and egress
(8,400). Neither level is padded or cut to meet its estimate.

Pichincha-FEC specification
===========================

Pichincha-FEC decodes one 400G half of an 800G coherent line. Hard bits arrive
from the inner soft decoder at one 512-bit word per cycle of ``core_clk``
(1.0 GHz). The decoder corrects them with an iterative generalized LDPC code
built from extended BCH(256,239) component codes, and the corrected words leave
on the east edge exactly 190 cycles after they arrived, in full mode and in
low-power mode alike.

The block is one top level (``pichincha_fec``) that holds the two stores, the
crossbars, the schedule, power control, memory BIST and the TAP, and eight
identical hardened tiles (``fec_tile``, instances ``u_tile0`` to ``u_tile7``)
that hold the folds and the decode lanes. Tiles 4 to 7 sit on the switched
supply ``VDD_SW``.

This document is the reference for the RTL, the reference model
(``model/``) and the testbench. Every cycle number below is exact. Ports and
registers seen from outside are listed in the interface document
(``Pichincha-FEC interface``), memory BIST and the TAP in ``Pichincha-FEC test
access``, and the power sequencer in ``Pichincha-FEC power control``.

Code
----

A window is 32 consecutive words of 512 bits, 16,384 bits in all. We view it as
a 128 x 128 bit array ``A``. Row ``r = 4w + s`` is slice ``s`` (bits ``128s`` to
``128s + 127``) of word ``w``, and column ``c`` is the bit within the slice, so
``A[r][c]`` is bit ``128(r mod 4) + c`` of word ``r div 4``.

Component ``k`` (0 to 127) is an extended BCH(256,239) codeword over GF(2^8)
with field polynomial x^8 + x^4 + x^3 + x^2 + 1 (``0x11D``) and primitive
element alpha = ``0x02``. Its 256 positions hold these bits:

=========================== =============================================
position of component ``k`` bit
=========================== =============================================
``c``, for c = 0 to 127     ``A[k][c]``, row ``k`` including ``A[k][k]``
``128 + r``, for r != k     ``A[r][k]``, column ``k``
``128 + k``                 ``A[k-1][k-1]``, the diagonal bit of component
                            ``k - 1`` (indices modulo 128)
=========================== =============================================

Every off-diagonal bit ``A[r][c]`` lies in its row owner ``r`` and its column
owner ``c``. The diagonal bit ``A[d][d]`` lies in component ``d`` (position
``d``) and component ``d + 1`` (position ``128 + d + 1``). Any two components
share two bits, and neighbours share three.

The syndromes of a component are

* ``S1``, the sum of alpha^p over positions ``p`` = 0 to 254 that hold a one,
* ``S3``, the sum of alpha^(3p) over the same positions,
* ``P``, the parity of all 256 positions.

Position 255 (``A[127][k]`` for k < 127, and ``A[126][126]`` for k = 127) is
the extended parity bit and enters ``P`` alone. A component's syndrome entry is
17 bits: ``S1`` in bits 7 to 0, ``S3`` in bits 15 to 8 and ``P`` in bit 16.

Flipping position ``p'`` of a component changes its entry by the delta
``(alpha^p', alpha^(3p'), 1)``, or ``(0, 0, 1)`` for ``p' = 255``.

The code has 2,176 parity checks (17 per component), of which the model finds
the rank by elimination (``model/code.py``). The transmitter's encoder is not
part of this block; the model holds one for tests.

Component decode
----------------

A decode is bounded-distance decoding of one extended BCH component from its
entry alone:

============================================== ==================================
entry                                          outcome
============================================== ==================================
S1 = 0, S3 = 0, P = 0                          clean
S1 = 0, S3 = 0, P = 1                          flip position 255
S1 != 0, S3 = S1^3, P = 1                      flip position log(S1)
S1 != 0, S3 = S1^3, P = 0                      flip log(S1) and 255
S1 != 0, S3 != S1^3, P = 0, Tr(z) = 0          flip log(x1) and log(x2)
anything else                                  uncorrectable, nothing changes
============================================== ==================================

Here ``z = S3 / S1^3 + 1``, ``y`` is a root of ``y^2 + y = z`` (it exists when the
trace of ``z`` is 0 and is found by a fixed 8 x 8 matrix over GF(2)), ``x1 = S1 y``
and ``x2 = x1 + S1``. Both roots are non-zero because ``z != 0``, and every
non-zero field element is a valid position, so the length check of a shortened
code does not arise.

Crossing component of a flip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flip at position ``p`` of component ``k`` changes one bit ``A[r][c]`` and one
entry of a second component ``k'`` (the crossing component) at position ``p'``:

=============================== =============== ================ ============
flip                            bit             ``k'``           ``p'``
=============================== =============== ================ ============
p < 128, p != k                 ``A[k][p]``     ``p``            ``128 + k``
p = k                           ``A[k][k]``     ``k + 1``        ``128 + k + 1``
p >= 128, q = p - 128 != k      ``A[q][k]``     ``q``            ``k``
p = 128 + k                     ``A[k-1][k-1]`` ``k - 1``        ``k - 1``
=============================== =============== ================ ============

Component indices are taken modulo 128, and ``128 + 128`` means position 128
(component 0, position 128 holds ``A[127][127]``). The crossing component is
never ``k`` itself.

Window schedule
---------------

Cycle counter and frames
~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps a cycle counter ``G`` that counts rising edges of ``core_clk``
modulo 768. A frame is 32 cycles, ``F = G div 32`` is the frame number modulo
24 and ``o = G mod 32`` is the offset in the frame. Windows and config words
start only at ``o = 0``.

The decoder is idle when it has accepted no frame (window or config word) at any
of the previous 224 edges, so that the last word of the last window (at
X + 221) has left before a new grid can start. It is idle after reset. When it is idle, the first
word with ``in_valid = 1`` and exactly one of ``in_sow`` and ``in_cfg`` is
accepted at once and sets the grid: that edge has ``G = 0``. While it is not
idle, ``G`` advances by one at every edge and wraps from 767 to 0. While it is
idle, ``G`` also advances at every edge (``G = 0`` at R + 1, the last edge of
the internal reset), so frames and ``frame_start`` continue; the first
accepted word restarts it at 0.

Edges below are named by ``G`` where the context is global, and by their
distance from a window's first edge ``X`` (the edge at which its word 0 is
sampled into the input register) where the context is one window. The window
that starts at ``X`` has frame number ``F = G(X) div 32``, phase
``F mod 4`` and slot ``F mod 8``.

Input framing
~~~~~~~~~~~~~

At an edge with ``o = 0``:

============================================ ===================================
in_valid, in_sow, in_cfg                     action
============================================ ===================================
1, 1, 0                                      window accepted, word 0 taken
1, 0, 1                                      config word accepted
1, 1, 1 or 1, 0, 0                           framing error, nothing accepted
0, x, x                                      nothing
============================================ ===================================

At ``o`` = 1 to 31 of an accepted window, word ``o`` is taken whatever the flags
say. If ``in_valid = 0``, ``in_sow = 1`` or ``in_cfg = 1`` on such a word, one
framing error is counted for that word. At ``o`` = 1 to 31 of a frame without a
window, ``in_valid = 1`` counts one framing error and nothing is taken.

Fixed cycles of one window
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== =============================================
edge (from ``X``)                   event
=================================== =============================================
X + w, w = 0 to 31                  word ``w`` in the input register
X + w + 1                           word ``w`` written to the codeword store;
                                    tile ``t`` (0 to 3) has slice ``t`` of word
                                    ``w`` in its fold input register
X + w + 2                           word ``w`` accumulated in the fold
X + 34                              fold shadow loaded, accumulators restart
X + 35 + q, q = 0 to 3              tile ship register holds components
                                    ``32q`` to ``32q + 31``
X + 36 + q                          top combine register holds the XOR of
                                    tiles 0 to 3
X + 38                              fold write of bank word ``2s``
                                    (components ``b`` and ``b + 32``)
X + 40                              fold write of bank word ``2s + 1``
                                    (components ``b + 64`` and ``b + 96``);
                                    anchor mirror of slot ``s`` cleared
X + 42 + p + 4i, i = 0 to 31        turn ``i``: banks sample the lane reads (E0)
X + 176                             window counted as failed if any of its
                                    components is not an anchor
X + w + 189                         word ``w`` read from the codeword store
X + w + 190                         word ``w`` in the output register
=================================== =============================================

Here ``s = F mod 8`` is the slot and ``p = F mod 4`` the phase. Fold writes
therefore fall at ``o = 6`` and ``o = 8`` of every frame, and the bank write
port at those offsets is reserved for them whether or not the previous frame
carried a window. Turns of windows with different phases never meet, because a
window's turns span 124 cycles and windows of one phase start 128 cycles apart.

Syndrome store
--------------

The syndrome store is 32 banks (``fakeregfile_32x46``, 32 words of 46 bits,
one read and one write port, write mask). Bank ``b`` holds, for each slot ``s``:

======== ========================= ===========================
address  entry 0 (bits 22 to 0)    entry 1 (bits 45 to 23)
======== ========================= ===========================
``2s``   component ``b``           component ``b + 32``
``2s+1`` component ``b + 64``      component ``b + 96``
======== ========================= ===========================

An entry is the 17-bit syndrome, then the anchor flag (bit 17 of the entry) and
five bits that are written zero and never read. Addresses 16 to 31 are not used
by the function and are tested by memory BIST only.

The anchor flag in an entry is informational: it is the anchor mirror's bit for
that component at the edge where the entry was last written (zero at the fold
write). Decoding reads only the mirror.

Anchor mirror
~~~~~~~~~~~~~

The top holds 128 anchor bits for each of the eight slots. Bit ``k`` of slot
``s`` is cleared at the window's edge X + 40 and set at E5 of every commit of
component ``k`` (see the delta loop). At E2 of every turn the top loads the
broadcast register with the whole mirror of the turn's slot, as it stands after
edge E1, and every tile registers it at E3.

Turns
-----

In full mode a window gets 32 turns, and in each turn every one of the 32 lanes
(four per tile) decodes one component. Four turns make one iteration, so a
window gets eight iterations. In low-power mode only tiles 0 to 3 decode, an
iteration is eight turns and a window gets four iterations within the same 128
cycles.

Turn ``i`` has iteration ``it = i div 4`` and step ``j = i mod 4`` in full mode,
and ``it = i div 8``, ``j = i mod 8`` in low-power mode. Tile ``t`` reads bank
group ``g`` and both entries of one word from each of two banks:

* full mode: ``g = t``, and ``j' = j``;
* low-power mode (t = 0 to 3): ``g = t + 4 (j div 4)``, and ``j' = j mod 4``;
* ``h = j' mod 2`` and ``v = j' div 2``;
* bank A is ``4g + 2h`` and bank B is ``4g + 2h + 1``, both at address
  ``2s + v``.

Lane ``l`` (0 to 3) takes bank ``e = l div 2`` (A or B) and entry ``u = l mod 2``,
so it decodes component

    ``k = 4g + 2h + e + 64v + 32u``.

Every component is read exactly once per iteration, at the same step of every
iteration. Components decoded in the same turn are exactly those whose bit 1
equals ``h`` and bit 6 equals ``v`` (and, in low-power mode, bit 4 equals
``j div 4``). Each bank is read in half of the cycles.

Lane decision
~~~~~~~~~~~~~

The lane works on the entry registered at E1 and decides at E4, using the
mirror registered at E3. In order:

#. No turn for this tile, or the read was skipped: nothing.
#. The component is an anchor: nothing.
#. The decode is clean: commit without flips.
#. The decode is uncorrectable: nothing.
#. Veto: a flip whose crossing component is an anchor: nothing.
#. Hold-back: a flip whose crossing component is scheduled in the same turn
   (whether or not its read was skipped) and is lower-numbered than ``k`` in an
   even pair of iterations (``(it div 2) mod 2 = 0``), or higher-numbered in an
   odd pair: nothing.
#. Admission (below) fails: withdrawn, counted.
#. Otherwise commit with flips.

The hold-back rule by component number makes sure that two lanes never flip one
bit in one turn, and that in any set of same-turn components that cross one
another the lowest (even pairs) or highest (odd pairs) can commit. The
priority changes every second iteration rather than every iteration, so that
each owner gets two tries in consecutive iterations. In low-power mode an
iteration is one frame, and the delta crossbar's slot moves by one edge per
frame, so two consecutive tries never both meet the reserved fold-write
offsets. With a change every iteration, the two tries of one owner were two
frames apart and could meet offset 8 and then offset 6 (for example the single
error ``A[16][17]``).
Row and column priority, which an earlier version of the plan used, held back
both owners of a pair such as ``A[0][32]`` and ``A[32][0]`` forever.

A commit makes the component an anchor. Its flips go to the codeword store and
one delta per flip goes to the crossing component's entry. The component's own
entry is not updated, because an anchor is never decoded again. A flip vetoes
every later correction of the bit's other owner, so each bit is flipped at most
once per window.

Decodes that read stale entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A delta reaches its entry between E7 and E14. A crossing component read in the
three turns after the commit, or read at the edge of the RMW write, sees the
entry without the delta. Such a decode is safe: the committing component is an
anchor in the mirror from the crossing component's next turn on, so any
correction that would flip the same bit again is vetoed. A stale entry that
holds three or more errors can still be miscorrected, as any bounded-distance
decoder can.

The delta loop
--------------

Edges are counted from E0, the edge at which the bank samples the lane read.

========== ============================================================
edge       step
========== ============================================================
E0         bank samples the read (or the RMW read, which has priority)
E1         read data and turn information in the tile input registers
E2         lane stage 1; top loads the mirror broadcast register
E3         lane stage 2; tile registers the mirror
E4         lane stage 3: decision, commit pulses and pending registers
E5         top sets the mirror bit of every committed component
S          top delta register samples the pending update, E5 <= S <= E12
S + 1      RMW read sampled
S + 2      RMW write sampled, E14 at the latest
========== ============================================================

Delta crossbar
~~~~~~~~~~~~~~

Each tile has four delta ports. At edge ``S`` the top's delta register for bank
``b`` samples port ``p = b div 8`` of tile

    ``t = (b mod 8 - S - F(S)) mod 8``,

where ``S`` and ``F(S)`` are taken from ``G``. So each bank takes at most one
update per edge, each tile reaches each bank once in every eight edges, and the
bank a tile reaches moves by one at every frame boundary. No arbitration is
needed. Adding the frame number keeps a low-power iteration, which lasts exactly
one frame, from meeting the same reserved fold-write cycle in every iteration.

Pending registers and admission
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile holds one pending register per bank. It carries one word's update:
the address and a 17-bit delta for each of the two entries (zero for an entry
that does not change). It drives its port in the cycle before its send edge
``S`` and is free again for a commit at ``S``.

A correction is admitted when all of these hold, checked for lanes 0, 1, 2 and 3
in that order with the registers that earlier lanes of the same turn have taken
counted as busy:

* its flips' crossing components need at most one word of each bank (two deltas
  to one entry are added, two deltas to the two entries of one word share the
  register);
* for each bank it needs, the tile's pending register is free at E4 and not
  taken by an earlier lane of this turn;
* for each such bank a send edge exists: the first ``S`` from E5 to E12 at which
  the crossbar gives this tile this bank and ``(S + 2) mod 32`` is neither 6
  nor 8;
* its flips need at most one word of each codeword macro (two flips in one word
  share the register);
* for each codeword macro it needs, the tile's flip register is free at E4 and
  not taken by an earlier lane of this turn.

A correction that fails any of these is withdrawn and counted, and the
component is decoded again one iteration later. A decode that needs two words
of one bank cannot succeed until either crossing component has committed, and
some patterns never get there (see the known limitations).

RMW engine
~~~~~~~~~~

At ``S + 1`` the bank samples the RMW read at the update's address. A lane read
due at the same edge is skipped, counted, and its two components wait one
iteration. At ``S + 2`` the bank writes the word read, with each entry's
syndrome XORed with its delta and each entry's anchor flag set to the mirror's
bit for that component. When the previous edge's RMW wrote the same address,
the written data is used in place of the read data, because the macro returns
the old word for a read at the edge of a write. A lane read at the edge of a
write also returns the old word (see stale entries above).

Codeword store
--------------

The codeword store is 24 macros (``fakeregfile_64x64``) in three sets of eight.
Word ``g`` of the stream (``g = G`` at the edge where it was sampled) goes to set
``g mod 3`` at address ``(g mod 192) div 3``, and macro ``m`` of a set holds bits
``64m`` to ``64m + 63``. The store is a ring of 192 words (six windows).

Set ``X`` is written at edges ``G = X + 1 (mod 3)`` and read out at edges
``G = X (mod 3)``, because a word is read 188 cycles after it is written. The
other two edges in three are RMW read slots, each followed one edge later by a
write slot that is free.

Flip crossbar
~~~~~~~~~~~~~

Each tile has two flip ports. At edge ``S`` the top's flip register for set
``X``, macro ``m`` samples port ``q`` of tile ``t`` where

* port 0 serves set ``X = S mod 3`` and port 1 serves set ``X = (S + 2) mod 3``;
* ``m = (t + 2 ((S mod 12) div 3) + q) mod 8``.

Each tile thus reaches each of the 24 macros exactly once in every 12 edges. A
flip register holds the address, one or two bit indices and their valid flags.
It drives its port in the cycle before ``S`` and is free again at ``S``. Its send
edge is the first ``S`` after the commit at which the crossbar gives this tile
that macro, at most E16.

At ``S + 1`` the macro samples the RMW read, and at ``S + 2`` it writes the
inverted read bits under a mask that holds only the flipped bits. Because only
the flipped bits are written, two RMWs to one word on consecutive edges need no
forwarding unless they flip the same bit, which the veto and hold-back rules
exclude. The testbench asserts it.

The last commit of a window is at X + 173, so its last flip is written at
X + 187 at the latest, before word 0 is read at X + 189. Every flip therefore
lands before its word is read out, and admission need not check it.

Flip location
~~~~~~~~~~~~~

A flip of bit ``A[r][c]`` of the window in frame ``F`` changes word
``w = r div 4``, stream word ``g = 32 F + w``, set ``g mod 3``, address
``(g mod 192) div 3``, macro ``2 (r mod 4) + (c div 64)`` and bit ``c mod 64``.

Fold
----

Tiles 0 to 3 fold; tiles 4 to 7 have their fold clock-gated off and their fold
inputs tied to zero (``fold_enable = 0``). Tile ``t`` keeps 128 accumulators of
17 bits. For word ``w`` it takes slice ``t`` as row ``r = 4w + t`` with bits
``d[c]`` and adds

* to accumulator ``c`` (c != r), ``d[c]`` times the delta of position
  ``128 + r`` (for r = 127 that is position 255, ``(0, 0, 1)``);
* to accumulator ``r + 1`` (modulo 128), ``d[r]`` times the delta of position
  ``128 + r + 1`` (component 0 for r = 127, at position 128);
* to accumulator ``r``, the row syndrome of ``d`` (positions ``c`` = 0 to 127).

At X + 34 the shadow takes the accumulators and they start on the next window.
The shadow ships 32 components a cycle. The top XORs the four tiles' shipments
and writes the complete entries, with anchor flags zero, at X + 38 and X + 40.

Output and status
-----------------

Word ``w`` of a window leaves at X + w + 190 with ``out_valid = 1`` and
``out_sow = 1`` on word 0. A config word that requests status at edge X
produces a status word at X + 190, with ``out_valid = 1`` and
``out_status = 1``. The status word falls into the gap that the window-less
frame leaves in the output. All other output edges carry zeros.

Counters are 32 bits and wrap. An event at edge ``e`` is added at ``e + 2``
(commit and withdrawal pulses at E4, skipped reads at E0, frames and framing
errors at their sampling edge). A failed window is added at X + 178. The
status word shows the counters as they stand after the edge before it is
registered. The fields are listed in the interface document.

Low-power mode
--------------

Each window runs in the mode that power control reports at the window's first
edge X (``lowpower_active``), and keeps it to the end. In a low-power window
tiles 4 to 7 get no turns, and tiles 0 to 3 read bank groups ``t`` and ``t + 4``
as described under Turns. Full and low-power windows can decode side by side
while power control drains the switched tiles.

Power control is described in ``Pichincha-FEC power control``. The signals it
uses here are: ``full_windows_busy``, a register that is 1 after every edge
from X to X + 189 of an accepted full-mode window (so the sequencer, which
samples it, sees it fall at X + 191 of the last one); ``frame_start``, a
register that is 1 in the cycle after a frame's first edge, so that a mode
change made there applies from the next frame's window on; the clamp enable, which forces every
output of tiles 4 to 7 to zero at the top from the edge after it rises; and
``power_fault``. At the edge Q + 1 at which ``power_fault`` rises (``Q`` as in
the power control document), the number of accepted full-mode windows with
X <= Q + 1 < X + 190 is counted, and it is added to the power-fault counter at
Q + 3.

Config words
------------

A config word carries an opcode in ``in_data[7:0]``:

====== ======== ============================================================
opcode name     action
====== ======== ============================================================
0x01   MODE     ``lowpower_request`` takes ``in_data[8]`` at X + 1
0x02   STATUS   status word at X + 190
0x03   CLEAR    every counter reads zero after X + 2; events due at X + 2
                are lost
others          ignored
====== ======== ============================================================

Threshold and peak workload
---------------------------

The decoder's threshold is the input BER at which 10% of full-mode windows
fail with eight iterations. The reference model puts it at 0.00282 (95%
interval 0.00278 to 0.00286, 16,000 windows a point; the run is in
``Pichincha-FEC reference model``, section Threshold). The peak workload is full
mode at BER 0.0028 with windows back to back. There a window sees 6.6
withdrawals (14.3% of the decodes that reach admission) and 22.6 skipped lane
reads out of 512.

Latency and throughput
----------------------

The latency from the edge that samples word 0 at the west port to the edge that
puts it on the east port is 190 cycles in both modes, against the limit of 200.
The input can take a window in every frame, so the sustained rate is one 512-bit
word per cycle, 512 Gb/s at 1.0 GHz.

==================================== =======
step                                 edges
==================================== =======
words written to the codeword store  1 to 32
fold of the last word, shadow        33, 34
ship, combine, bank writes           35 to 40
turns, first to last (by phase)      42 to 169
last commit, last flip written       173, 187
word 0 read, output register         189, 190
==================================== =======

The ring holds a word for at most 191 cycles. Word 0 is read 188 cycles after
it is written, and the address is written again 192 cycles after.

Resets
------

``rst_n`` is asynchronous and released through a two-flop synchronizer. If
``rst_n`` is sampled high at edge ``R`` and ``R + 1``, the internal reset is low
from the edge after ``R + 1``, and ``R + 2`` is the first edge at which a word
can be accepted. It must be held low for at least 4 cycles of ``core_clk``. It
resets every control register of the ``core_clk`` domain (data registers that
are always written before they are read have no reset): in-flight windows are dropped, the outputs
return to zero, the counters clear and the decoder is idle. Words are ignored
while it is asserted. ``lowpower_request`` is 0 after reset. The TAP keeps its
state.

``trst_n`` resets only the TAP and leaves decoding untouched. The switched reset
of tiles 4 to 7 comes from power control. Their details are in the test access
and power control documents.

Size
----

The first synthesis (slow corner, LVT and RVT cells, registers kept) gave
these counts. They replace the plan's estimates of 26,000 cells a tile and
20,000 for the top, and nothing was added or removed to move them.

=============================== ======== ===========================================
unit                            cells    note
=============================== ======== ===========================================
tile: fold                      17,016   2,176 accumulator, 2,176 shadow and 544
                                         ship flops
tile: pending registers         14,599   32 registers of 38 bits, each written
                                         from any of four lanes
tile: flip registers            6,648    24 registers of 20 bits
tile: four lanes                7,918    decoder, locations, veto, hold-back
tile: schedule and admission    4,295
tile, total                     50,476   5,901 um2 of cell area
top: own units                  40,485   syndrome store 9,430, codeword store 6,760,
                                         delta crossbar 6,288, mirror 4,660,
                                         fold combine 4,358, others 8,989
top: macro wrappers             12,033   mostly the BIST input multiplexers
top: test and power control     720
top, total                      53,238   tiles excluded
block                           457,000  eight tiles and the top
=============================== ======== ===========================================

The locked planned sizes (52,000 a tile and 40,000 for the top, twice the
requirements' estimates) still hold these counts within the 1.5 times that a
synthesized netlist may reach. The tile's core is sized after the scan swap at
56% starting utilization, which makes the tile 118.53 um square rather than the
plan's 85 um. Four tiles to a column with three channels set the die at
427.68 x 511.65 um (218,822 um2), within the limit of 221,500 um2
(``Pichincha-FEC floorplan``, sections Tile and Top). These are the outlines of
the signed-off layout (run record closure-signoff).

LANES
-----

The tile keeps ``LANES`` as a parameter, fixed at 4. Three lanes give 12 lanes in
low-power mode, so 32 turns give only three iterations against the four
required. Five lanes would revisit a component every 12.8 cycles, which the
16-cycle delta loop cannot meet.

Release 1.1: two-flip decodes
-----------------------------

Release 1.1 changes the tile only, as a functional ECO of its routed layout,
and leaves ports, config and status words, macros, latency and rate as they
are. In release 1.0 a decode whose two flips fall in two words of one codeword
macro is withdrawn at every try (section Pending registers and admission). In
release 1.1 each tile has a second flip register, which takes the second of
those flips.

A decode whose flips need two words of one macro is admitted when the release
1.0 conditions hold for everything else and

* the macro's flip register is free and takes the first flip, as in release 1.0;
* the second flip register is free;
* no earlier lane of the same turn needs the second register. The first lane of
  a turn whose decode needs it and whose component is not an anchor claims it,
  whether or not that lane is then admitted, so that no lane's admission waits
  on another's;
* the turn is 28 or earlier.

The second register sends at the macro's next slot for the tile, 12 edges after
the first flip's send edge (section Flip crossbar), so at most 24 edges after
E4. With E4 at X + 46 + (F mod 4) + 4t in turn ``t``, a second flip from turn 28
is written by X + 187, the release 1.0 bound, and none is admitted later. While
the second register holds a flip for macro ``m``, the flip register of ``m``
counts as busy for every lane, because the next slot of ``m`` is the second
register's.

The second register drives the tile's flip ports through port registers of its
own, ORed into the release 1.0 port registers' outputs. At the first flip's
slot they clear that flip's second bit and its valid flag, which the release
1.0 record carries for a decode whose flips share a macro. Deltas are handled
as in release 1.0.

==================================== ======================= ====================
pattern (per window)                 release 1.0             release 1.1
==================================== ======================= ====================
crossed pairs in one macro           280, never corrected    0
word-organisation triangles          640, never corrected    0
neighbour triples                    128                     128
quadruples never corrected           403,634                 198,136
==================================== ======================= ====================

Release 1.1 adds these known limitations to those below.

* Five crossed pairs of the components of one tile's turns, such as
  ``(0,12)``, ``(32,44)``, ``(1,13)``, ``(33,45)`` and ``(2,14)``, share one
  second register, and some of them stay wrong.
* A lane whose decode needs the second register claims it even when the
  decode is then vetoed or held back, so another such decode in the same turn
  waits for a later iteration.
* In low-power mode a word-organisation triangle can still run out of the four
  iterations at some frame numbers, about as often as any triangle does
  (Pichincha-FEC reference model, section Release 1.1 admission).

Known limitations
-----------------

These behaviours are defined, modelled and tested. Only the first comes from
the decoding rule itself. The two admission patterns come from how the stores
organise their words: a decode that needs two words of one bank, or two words
of one codeword macro, in the same cycle is withdrawn, and some error patterns
make that happen at every try. A later change of the stores' organisation can
remove them without touching the code.

* A miscorrecting component becomes an anchor and vetoes the repair of its own
  errors. Four errors in one row can leave as six.
* Four errors at ``A[0][1]``, ``A[0][65]``, ``A[64][1]`` and ``A[64][65]`` make
  all four decodes need two words of one bank, and none of them is ever
  admitted.
* A crossed pair ``A[a][b]`` and ``A[b][a]`` with ``a`` and ``b`` equal modulo
  12 and in the same half (both below 64 or both from 64 up) lies in two words
  of one codeword macro for both owners, so neither is ever admitted. A window
  has 280 such pairs, so at the threshold BER about two windows in a thousand
  hold one.
* The failed-window counter is an upper bound. A correction in a window's last
  iteration leaves its crossing component without an anchor, because that
  component is not read again, so the window is counted although its data is
  right (27 of 1,555 counted windows at the threshold in the model).

Pichincha-FEC reference model
=============================

The reference model is a Python package (``model/``) that behaves like
``pichincha_fec`` at its ports, edge for edge and bit for bit. It keeps the
state that the RTL keeps (the input register and cycle counter, the two stores,
the anchor mirror, the bank and flip RMW registers, the tiles with their lane
pipelines, pending registers and flip registers, the counters and the power
sequencer) and moves it one rising edge of ``core_clk`` per call. We use it to
write the testbench vectors, to check the design rules of
``Pichincha-FEC specification`` with its own assertions, and to find the
decoder's threshold, which sets the peak workload.

It needs Python 3.11 and NumPy. Tests run under pytest.

Structure
---------

================= ===========================================================
module            contents
================= ===========================================================
``gf``            GF(2^8) with 0x11D, trace, the 8 x 8 matrix that solves
                  y^2 + y = z
``code``          component position map (both directions), crossing table,
                  syndromes, the component decoder and its table of all
                  131,072 entries, the fold, the check matrix and the encoder
``schedule``      fixed edges of a window, the delta and flip crossbar slots,
                  and the send-edge tables the tiles use
``tile``          one ``fec_tile``: fold, E1 to E3 stages, the lane decisions
                  at E4, pending registers per bank and flip registers per
                  macro
``fec``           the top: framing and idle rule, ring, banks with their RMW
                  engines and forwarding, crossbars, mirror, output stage,
                  status counters, clamps, and the invariant checks
``power``         the power sequencer and the ``pwr_sw_good`` synchronizer
``vectors``       stimulus helpers, the regulator stand-in and the vector
                  file format
``harness``       decodes a list of windows through the port-level model
``cases``         the testbench runs
``threshold``     the threshold search
================= ===========================================================

Each call of ``PichinchaFec.step()`` is one edge. The edge first reads
everything that the previous edge left (tile outputs through the clamps, the
RMW registers, the bank latch, the mirror) and only then writes new values, in
this order: output register, input framing, codeword store, syndrome store,
crossbar sampling, tiles, fold combine, mirror, counters and power control. A
memory read at an edge returns the word as it was before the writes of that
edge, as the macros do, and an RMW read at the edge of an RMW write to the same
word takes the written data.

The encoder eliminates the 2,176 component checks over GF(2). The check matrix
has rank 2,175, so a window carries 14,209 information bits. The reduced matrix
is cached in ``build/model/`` (it takes about half a second to rebuild).

Invariant checks
~~~~~~~~~~~~~~~~

Every run checks the following, and the model raises ``ModelError`` at the
first violation. ``tests/test_model_invariants.py`` breaks the model in each of
these ways and sees the check fire.

================================================ ==============================
check                                            at
================================================ ==============================
no bit of a window is flipped twice              every flip write
every flip is written before its word is read    every flip write
a flip reaches only a ring word of its window    every flip write
no ring word is overwritten before it is read    every input write
every delta is written at most 14 edges after E0 every RMW write
no RMW write at frame offsets 6 and 8            every RMW write
a delta reaches only its own window's entry      every RMW write
a lane read comes after its window's fold write  every lane read
tiles send only in their crossbar slots          every send edge
entries of components that never committed       X + 188
equal the syndromes of the ring words
================================================ ==============================

The last check covers RMW forwarding and the delta arithmetic. It is skipped
for full-mode windows that were in flight while the clamps were closed,
because their deltas and flips from tiles 4 to 7 are lost by design.

Running it
----------

===================================================== ==============================
command                                               result
===================================================== ==============================
``python3 -m pytest tests``                           model tests, about a minute
                                                      on four cores
``python3 -m model.cases --out tests/cases``          writes all testbench runs
``python3 -m model.cases --out DIR --trace TDIR RUN`` one run with a trace per edge
``python3 -m model.threshold --windows N BER ...``    failure rate against BER
===================================================== ==============================

The trace lists, for every edge, ``G``, the frame and its offset, the turn
that reads at E0 with any skipped banks, every lane outcome at E4 with its
reason (a withdrawal names the register or send slot that was missing, a
commit names the send edge of each pending and flip register), RMW writes,
flip writes, power state changes and the check at X + 176. From Python,
``PichinchaFec(trace=print)`` does the same, and ``record=True`` keeps the lane
outcomes as objects for tests.

Testbench runs
--------------

Each run is a folder in ``tests/cases/`` with ``stimulus.txt`` and
``expected.txt``, one line per edge, in the format that the testbench reads.
Seeds are fixed, so the files are reproducible, and
``tests/test_model_ports.py`` fails when they no longer match the model. The
regulator stand-in drives ``pwr_sw_good`` to the value of ``pwr_sw_req`` 12
edges earlier, except where a run forces it low.

============ ====== ======= =====================================================
run          edges  windows what it covers
============ ====== ======= =====================================================
clean        808    6       error-free windows back to back and after a gap,
                            STATUS as the first frame, CLEAR
errors_low   808    11      single, diagonal and double errors, random errors up
                            to BER 0.003, then three windows with two flips in
                            one macro word of rows 16 and 48 and a diagonal bit
                            as the second root of components 24 and 88
threshold    808    10      windows at the threshold BER 0.0028, two STATUS words
above        648    6       BER 1.5 to 7 times the threshold, failing windows
workload     1224   24      24 windows back to back at BER 0.0028, then STATUS
lowpower     2088   45      MODE entry and exit with traffic in every frame, 25
                            low-power windows, a second entry left while the
                            switched tiles drain
powerfault   1192   22      ``pwr_sw_good`` low for 400 edges with five full-mode
                            windows in flight, recovery to full mode
resets       1228   16      reset from the first edge, then 4-edge resets during
                            input, decoding and output, with words offered at R
                            and R + 1 and a window or STATUS taken at R + 2
framing      784    4       every framing error kind, idle words, an unknown
                            opcode, a window one edge off the grid
review       936    13      the design review patterns below, including a
                            correction in turn 31 of a window of each phase
stuck        1032   17      input bits 5, 133, 261 and 389 stuck at 1 (bank 5
                            takes an RMW at nearly every slot), then 5% BER on
                            bits 0 to 63 (all flips go to macro 0 of each set)
============ ====== ======= =====================================================

The eleven runs have 11,556 edges and take 3.5 MB.

Threshold
---------

We define the threshold as the input BER at which 10% of full-mode windows
fail, a failed window being one with a component that is not an anchor at
X + 176. Windows are random codewords with independent bit errors, decoded back
to back by the same port-level model, 100 windows to a run. The run was

::

    python3 -m model.threshold --windows 16000 --seed 2024 \
        0.0022 0.0024 0.0026 0.0028 0.003 0.0032 0.0034

and took 221 s on four processes.

======= ======= ====== ================ ========== ============ ===========
BER     windows failed 95% interval     errors     withdrawals  skipped
                rate                    left       per window   reads
======= ======= ====== ================ ========== ============ ===========
0.0022  16000   4.64%  4.32 to 4.97%    735        4.32         3.48%
0.0024  16000   5.85%  5.50 to 6.22%    927        5.03         3.79%
0.0026  16000   7.66%  7.26 to 8.08%    1207       5.76         4.10%
0.0028  16000   9.72%  9.27 to 10.19%   1528       6.56         4.40%
0.0030  16000   12.43% 11.93 to 12.95%  1926       7.41         4.71%
0.0032  16000   14.44% 13.90 to 14.99%  2231       8.31         5.02%
0.0034  16000   17.54% 16.96 to 18.14%  2706       9.29         5.34%
======= ======= ====== ================ ========== ============ ===========

The intervals are Wilson score intervals. "Errors left" counts windows whose
output differs from the codeword. A few failed windows (27 of 1,555 at BER
0.0028) have correct data, for example when a correction in the last iteration
leaves its crossing component without an anchor. Interpolating the failure rate on a log scale gives a threshold of BER
0.00282, with a 95% interval of 0.00278 to 0.00286 (from the bounds of the
two neighbouring points). We use BER 0.0028 as the peak workload.

At the threshold a window sees 6.6 withdrawals, which is 14.3% of the decodes
that reach admission, and 22.6 skipped lane reads out of 512 (4.4%). Most
failed windows end with four to six wrong bits, the pattern of a miscorrecting
component that vetoes its own repair. Below the threshold the failure rate
falls slowly (0.3% at BER 0.001 in 2,000 windows). The few windows that fail
there hold small patterns whose decodes are withdrawn again and again, for lack
of a send slot, a free flip register or a single macro word.

Patterns that stay uncorrected
------------------------------

The model tests keep these as strict expected failures, so a change that fixes
one of them shows up.

* Four errors in row 0 at columns 1 to 4 make component 0 miscorrect columns 17
  and 99 in turn 0. Components 1 to 4, 17 and 99 are then vetoed, and six
  errors remain (a known limitation of the specification).
* Errors at ``A[0][1]``, ``A[0][65]``, ``A[64][1]`` and ``A[64][65]`` are
  withdrawn at every try (a known limitation of the specification).
* A crossed pair ``A[a][b]`` and ``A[b][a]`` with ``a`` and ``b`` equal
  modulo 12 and in the same half (both below 64 or both above) lies in two
  words of one codeword macro, so both owners are withdrawn at every try. An
  example is ``A[0][12]`` and ``A[12][0]``.

Performance
-----------

.. image:: images/decoder_performance.png

The figure shows the window failure rate and the output BER against the input
BER ``p`` in both modes. A window fails when any of its 16,384 output bits
differs from the codeword sent, and the output BER is the number of wrong output
bits over all output bits. Grey circles give the rate of flagged windows, those
that the failed-window counter takes (a component that is not an anchor at
X + 176, as in the threshold run). The two agree in full mode. In low-power mode
the counter also takes many windows whose data is right, because a correction
in the last of four iterations leaves its crossing component without an anchor.

In full mode, windows with fewer than 25 errors failed only through the
patterns described below (7 of the 46,080 windows with 25 to 48 errors failed
outside them), and the failures near the threshold look much the same, a
component that miscorrected and vetoed its own repair. Four errors in one
component dominate down to BER 0.0003, and the crossed pairs in one codeword
macro below that. In low-power mode the patterns set the floor only below BER 0.0001.
Between 0.0001 and 0.001 most low-power failures are windows of five or more
errors that keep one wrong bit whose two owners decode in the same turn. Each
owner then gets two tries, because the hold-back priority changes every second
iteration and low-power mode has four, and the window's other errors can use
them up. In the windows we traced, one try was vetoed because the crossing
component of another error had become an anchor, and the others were withdrawn
for a busy flip register or a send slot at the reserved offsets. For example,
with errors at ``A[59][5]``, ``A[18][55]``, ``A[57][18]``, ``A[85][20]`` and
``A[26][12]``, ``A[18][55]`` stays wrong. The failure comes from the schedule
and the word organisation, not from the code.

Method
~~~~~~

From BER 0.001 up to 0.0034 we decode random codewords with independent bit
errors directly, 96 windows back to back to a run, so that every window meets
each of the 24 frame numbers equally often. Below BER 0.001 failures are too
rare to count this way, so we condition on the number of errors ``k`` in a
window and sum over the binomial distribution of ``k``:

::

    P_fail(p) = sum_j N_j p^m_j q_j + sum_{k=1}^{48} Binom(k; 16384, p) r_k

The first sum holds the floors of the patterns below. Pattern ``j`` has ``N_j``
placements of ``m_j`` errors, and ``q_j`` is the fraction of windows that fail
when they hold one placement alone. ``N_j p^m_j`` is the binomial sum of
``N_j C(k, m_j) / C(16384, m_j)``, the expected number of placements among ``k``
random errors, so the floors need no truncation. ``r_k`` is the rate of windows
with exactly ``k`` errors that fail and hold none of the patterns (no stuck pair
or triple and no component with four or more errors). It is measured on runs of
96 windows that all carry ``k`` errors at random positions, 9,600 windows for
each ``k`` up to 8, 4,800 up to 20 and 1,920 up to 48. The output BER is summed
the same way, with the wrong bits that each pattern leaves. For the 95%
interval we add the Wilson bounds of every measured ``q_j`` and ``r_k``, which
is conservative, and the upper bound also takes the probability of more than
48 errors. Below BER 0.0003 that upper bound is set by the windows with one to
three errors, none of which failed outside the patterns, and it lies well above
the estimate.

The floor terms count every placement, so a component with five errors counts
five times, and ``q_j`` comes from windows without other errors. Both methods
were run at BER 0.001, 0.0012 and 0.0015. They agree within their intervals
except in full mode at 0.0015 (24.6 errors a window), where the sum gives 1.8%
against 1.0% counted directly. The table therefore takes direct results from
BER 0.001 up.

Known patterns
~~~~~~~~~~~~~~

Each pattern was found by brute force over the model's position map and word
organisation (``model/performance.py``), and its count was also derived by
hand. ``tests/test_model_performance.py`` checks that both agree and decodes
examples of each through the port-level model. The counts do not depend on the
frame number, because two words of a window lie in one set exactly when their
numbers are equal modulo 3, and a bank address depends only on bit 6 of the
component. Every listed placement that we decoded failed in both modes.

============================== ===== ================ ============= =============
pattern                        ``m`` placements       failed, full  failed,
                                                                    low-power
============================== ===== ================ ============= =============
crossed pair in one macro      2     280              all 280       all 280
stuck triple                   3     768              all 768       all 768
stuck quadruple                4     403,634          480 of 480    480 of 480
four errors in one component   4     22,373,457,920   15.3%         11.8%
single error                   1     none             none          none
============================== ===== ================ ============= =============

The floors per window are then 280 ``p^2``, 768 ``p^3``, 403,634 ``p^4`` and, for
four errors in one component, 3.43e9 ``p^4`` in full mode and 2.64e9 ``p^4`` in
low-power mode. The 95% intervals of the last two fractions are 14.4 to 16.3%
and 11.0 to 12.7% (5,760 windows each).

Crossed pair in one macro. ``A[a][b]`` and ``A[b][a]`` both lie in components
``a`` and ``b``, so each owner has to flip both. The bits are in words ``a div
4`` and ``b div 4``, in macros ``2 (a mod 4) + b div 64`` and ``2 (b mod 4) + a
div 64``, and in one set when the word numbers are equal modulo 3. That makes
one macro and two words exactly when ``a`` and ``b`` are equal modulo 12 and in
one half. Each half holds four residues modulo 12 with six members and eight
with five, which gives 2 (4 C(6,2) + 8 C(5,2)) = 280 pairs. The failure comes
from the codeword store's word organisation, not from the decoding rules.

Stuck triple. Neighbours ``d`` and ``d + 1`` share three bits, ``A[d][d]``,
``A[d][d+1]`` and ``A[d+1][d]``. With all three wrong, both owners hold three
errors, which a double-error decoder never corrects, and no other component
holds them (128 placements). This one comes from the code itself. The other 640
are triangles of three components with one error between each pair, where the
two flips of every component need two words of one bank or of one codeword
macro. They come from the word organisation.

Stuck quadruple. The corner pattern ``A[0][1]``, ``A[0][65]``, ``A[64][1]``,
``A[64][65]`` is a rectangle with rows ``a``, ``a'`` and columns ``b``, ``b'``.
The row owners send deltas to components ``b`` and ``b'``, which need two words
of one bank when ``b`` and ``b'`` are equal modulo 32 and in different halves
(128 column pairs). The column owners send deltas to ``a`` and ``a'`` under the
same rule, or flip two words of one codeword macro when ``a`` and ``a'`` are
equal modulo 12 (620 pairs, 32 of which are also bank pairs, so 716 row pairs).
With four distinct components that leaves 88,912 rectangles. They are part of
220,859 rings of four components that each hold two errors needing two words.
The other 182,775 quadruples have one such component next to two components
that share two more errors, so that both hold three. All of them come from the
word organisation of the two stores.

Four errors in one component. Two components share at most three bits, so the
placements are 128 C(256,4). The extended BCH(256,239) component has 5,757,696
codewords of weight 6 and each covers 15 patterns of weight 4, so the decoder
flips two wrong bits for 49.4% of four-error patterns. If that decode comes
before any other owner repairs one of the four errors, and the crossing
components of the two wrong flips are not anchors yet, the component becomes
an anchor, vetoes every repair, and six errors remain. The schedule lets this
happen for about 31% of the miscorrected patterns in full mode. This is the row
miscorrection of the known limitations, with the four errors anywhere in the
component, and it comes from the decoding rules (a bounded-distance decoder
with the anchor veto), not from the stores.

Single error. A single error alone in a window is corrected in both modes at
every frame number, so this pattern has no floor. The low-power case that the
known limitations describe needed two tries of one owner two frames apart,
which the priority change every second iteration removed
(``Pichincha-FEC specification``, section Lane decision). None of the 9,600
windows with one random error failed in either mode. A single error can still
fail through its neighbours. ``python3 -m model.performance --singles`` decodes
every bit at all 24 frame numbers with single errors of the same row in the
neighbouring windows (393,216 windows a mode, 993 s on four processes). None
fails in full mode, and in low-power mode 22 windows are flagged and 5 keep the
error, all at frame number 23. With the same bit in consecutive windows, 524
low-power windows were flagged and 158 kept the error. Decoded again with clean
neighbours, none of these 546 fails.

Results
~~~~~~~

The generator ran as

::

    python3 -m model.performance --seed 2024

and decoded 484,976 windows in 901 s on four processes. It writes
``doc/data/performance.csv`` and the figure. The CSV holds every point of the
figure and the measured ``r_k`` for each ``k``. Intervals of the direct rows
are Wilson score intervals, and those of the conditional rows are the
conservative sums described above. The conditional rows use the 188,160 windows
at fixed ``k`` and the planted runs.

Full mode:

======== =========== ======= ========= =================== ========= ========== ===============================
BER      method      windows failed    95% interval        flagged   output BER dominant
======== =========== ======= ========= =================== ========= ========== ===============================
0.0034   direct      2,880   0.180     0.167 to 0.195      0.188     6.5e-5     miscorrection in one component
0.0030   direct      2,880   0.117     0.106 to 0.129      0.121     4.1e-5     miscorrection in one component
0.0026   direct      2,880   0.0740    0.0650 to 0.0841    0.0753    2.5e-5     miscorrection in one component
0.0022   direct      3,840   0.0406    0.0348 to 0.0473    0.0414    1.4e-5     miscorrection in one component
0.0018   direct      5,760   0.0217    0.0182 to 0.0258    0.0220    6.8e-6     miscorrection in one component
0.0015   direct      7,680   0.0102    0.0081 to 0.0127    0.0102    3.2e-6     miscorrection in one component
0.0012   direct      9,600   0.0064    0.0050 to 0.0082    0.0064    1.9e-6     miscorrection in one component
0.0010   direct      11,520  0.0030    0.0021 to 0.0041    0.0030    8.4e-7     miscorrection in one component
0.0007   conditional 188,160 9.6e-4    9.1e-4 to 1.7e-3    9.6e-4    2.8e-7     four in one component
0.0005   conditional 188,160 2.8e-4    2.7e-4 to 8.7e-4    2.8e-4    7.6e-8     four in one component
0.0003   conditional 188,160 5.3e-5    5.1e-5 to 4.8e-4    5.3e-5    1.2e-8     four in one component
0.0002   conditional 188,160 1.7e-5    1.6e-5 to 4.1e-4    1.7e-5    3.1e-9     crossed pair
0.0001   conditional 188,160 3.1e-6    3.1e-6 to 3.3e-4    3.1e-6    4.5e-10    crossed pair
0.00005  conditional 188,160 7.2e-7    7.1e-7 to 2.2e-4    7.2e-7    9.2e-11    crossed pair
0.00002  conditional 188,160 1.1e-7    1.1e-7 to 1.1e-4    1.1e-7    1.4e-11    crossed pair
0.00001  conditional 188,160 2.8e-8    2.8e-8 to 6.1e-5    2.8e-8    3.4e-12    crossed pair
======== =========== ======= ========= =================== ========= ========== ===============================

Low-power mode:

======== =========== ======= ========= =================== ========= ========== ===============================
BER      method      windows failed    95% interval        flagged   output BER dominant
======== =========== ======= ========= =================== ========= ========== ===============================
0.0034   direct      2,880   0.370     0.352 to 0.388      0.676     7.7e-5     uncorrected
0.0030   direct      2,880   0.224     0.209 to 0.240      0.508     4.2e-5     uncorrected
0.0026   direct      2,880   0.138     0.126 to 0.151      0.358     2.6e-5     uncorrected
0.0022   direct      3,840   0.0776    0.0696 to 0.0865    0.221     1.4e-5     uncorrected
0.0018   direct      5,760   0.0392    0.0345 to 0.0446    0.123     7.4e-6     uncorrected
0.0015   direct      7,680   0.0221    0.0191 to 0.0257    0.0751    3.9e-6     uncorrected
0.0012   direct      9,600   0.0083    0.0067 to 0.0104    0.0389    1.6e-6     uncorrected
0.0010   direct      11,520  0.0058    0.0046 to 0.0074    0.0236    9.1e-7     uncorrected
0.0007   conditional 188,160 1.8e-3    1.2e-3 to 3.1e-3    9.0e-3    2.9e-7     outside the patterns
0.0005   conditional 188,160 6.6e-4    3.9e-4 to 1.5e-3    3.9e-3    9.0e-8     outside the patterns
0.0003   conditional 188,160 1.7e-4    8.1e-5 to 6.8e-4    1.1e-3    1.8e-8     outside the patterns
0.0002   conditional 188,160 6.2e-5    2.8e-5 to 4.8e-4    3.8e-4    5.7e-9     outside the patterns
0.0001   conditional 188,160 8.3e-6    4.4e-6 to 3.3e-4    7.1e-5    7.5e-10    outside the patterns
0.00005  conditional 188,160 1.0e-6    7.9e-7 to 2.3e-4    2.0e-5    1.1e-10    crossed pair
0.00002  conditional 188,160 1.2e-7    1.1e-7 to 1.1e-4    4.3e-6    1.4e-11    crossed pair
0.00001  conditional 188,160 2.8e-8    2.8e-8 to 6.1e-5    1.2e-6    3.4e-12    crossed pair
======== =========== ======= ========= =================== ========= ========== ===============================

"Miscorrection in one component" marks a failed window with a wrong flip whose
wrong bits all lie in one component. "Uncorrected" marks one whose wrong bits
are errors that were never flipped and form none of the stuck patterns. In
low-power mode most of these are single bits left by withdrawn decodes, the
same failures that make up ``r_k`` there (2 windows in 9,600 at five errors,
24 in 4,800 at twenty). In full mode 7 windows failed outside the patterns, all
with 25 or more errors.

Release 1.1 admission
---------------------

Release 1.1 gives every tile a second flip register, so that a decode whose two
flips fall in two words of one codeword macro can commit. Release 1.0 withdraws
such a decode at every try (``Pichincha-FEC specification``, section Pending
registers and admission). The model follows the new rule when it is built with
``PichinchaFec(second_flip=True)``, and ``harness.decode_windows`` and
``cases.Case`` take the same option. The default is release 1.0, and its runs
and figures do not change.

Rule
~~~~

A decode whose flips need two words of one macro is admitted when the release
1.0 conditions hold for everything else and

* the macro's own flip register is free and takes the first word;
* the tile's second flip register is free and takes the second word;
* no earlier lane of the same turn has claimed the second register;
* the decode is in turn 28 or earlier.

The second register sends 12 edges after the first flip's send edge, which is
the tile's next crossbar slot for the same macro (Pichincha-FEC
specification, section Flip crossbar), so at most 24 edges after E4. With E4
at X + 46 + (F mod 4) + 4t in turn ``t``, a second flip from turn 28 is written
by X + 187, the release 1.0 bound for the last flip write, and one from turn 29
could land at X + 191. The top stops serving tiles 4 to 7 after X + 189 when it
enters low-power mode or loses ``pwr_sw_good``, so such a flip would be lost
without a count.

While the second register holds a flip for macro ``m``, the flip register of
macro ``m`` counts as busy. Its next slot is the second register's slot, and two
flips on one port at one edge would be ORed into a wrong bit. The first lane of
a turn whose decode needs two words of one macro and whose component is not an
anchor claims the second register for that turn, even when its decode is then
vetoed, held back or withdrawn, so that no lane waits on the checks of
another.

Two checks are added to the invariant checks above:

================================================ ==============================
check                                            at
================================================ ==============================
a flip port carries one flip at an edge          every send edge
a flip of the second register is written by      every flip write
X + 187
================================================ ==============================

``tests/test_model_release11.py`` breaks the model both ways and sees each
check fire. With the busy rule removed, the crossed pair ``A[0][12]`` and
``A[12][0]`` plus ``A[72][3]`` drives two flips for macro 0.0 on port 0 of tile
0 at one edge. With second flips admitted in every turn, one from turn 31 is
written after X + 187.

Stuck patterns
~~~~~~~~~~~~~~

The search of section Known patterns, run on the new rule, finds no crossed
pairs and no word-organisation triangles. The quadruples that remain all need
two words of one bank somewhere, which release 1.1 leaves as it was.

============================== ========== ==========
pattern                        1.0        1.1
============================== ========== ==========
crossed pair in one macro      280        0
stuck triple                   768        128
neighbour triple               128        128
word-organisation triangle     640        0
stuck quadruple                403,634    198,136
ring of four components        220,859    132,600
with a double edge             182,775    65,536
============================== ========== ==========

The search counts do not tell how the patterns behave in the schedule, so we
decoded each one in 24 consecutive windows that all hold the same pattern, one
window at each frame number. A window is flagged when the failed-window counter
takes it (a component that is not an anchor at X + 176) and wrong when its
output differs from the codeword. As a baseline we took 640 random triangles
``A[a][b]``, ``A[b][c]``, ``A[c][a]`` of distinct components (seed 7), none of
them a stuck triple.

=============================== ========= ======= ======= ======= ===== ======== ======== ========
patterns                        mode      release windows flagged wrong flagged  flagged  wrong at
                                                                        at every at some  some
                                                                        frame    frame    frame
=============================== ========= ======= ======= ======= ===== ======== ======== ========
640 word-organisation triangles full      1.1     15,360  0       0     0        0        0
640 word-organisation triangles low-power 1.1     15,360  550     134   0        138      56
640 random triangles            low-power 1.0     15,360  656     259   1        124      61
640 random triangles            low-power 1.1     15,360  585     195   0        112      53
280 crossed pairs               full      1.1     6,720   0       0     0        0        0
280 crossed pairs               low-power 1.1     6,720   55      8     0        18       3
=============================== ========= ======= ======= ======= ===== ======== ======== ========

In full mode every former stuck pair and triangle is corrected at every frame
number. In low-power mode the word-organisation triangles fail about as often
as random triangles, and none of them is flagged at all 24 frame numbers, so
what is left there is the limit of four low-power iterations that every
triangle meets, not the word organisation. Decoded back to back with a
different pattern in each window, every crossed pair is corrected in both modes
and 9 of the 640 triangles are flagged in low-power mode. The low-power crossed
pairs that fail in the sweep, with the same pair in the neighbouring windows,
were withdrawn mostly for a busy pending register or a missing delta send slot,
and 47 of the 55 flagged windows still leave with correct data.
``python3 -m model.release11`` writes both tables to
``doc/data/release11_patterns.csv`` in about two minutes on four processes.

What remains
~~~~~~~~~~~~

* Bank-type quadruples. The 198,136 quadruples need two words of one bank, and
  the corner pattern ``A[0][1]``, ``A[0][65]``, ``A[64][1]``, ``A[64][65]``
  still fails in full mode (a strict expected failure of the model tests). A
  second delta slot would come
  8 edges after the first and miss the E14 bound in some tries, so release 1.1
  does not add one.
* The 128 neighbour triples. Both owners hold three errors, which comes from
  the code, not the stores.
* Five crossed pairs of tiles 0 and 3 in one window, ``(0,12)``, ``(32,44)``,
  ``(1,13)``, ``(33,45)`` and ``(2,14)``. Each pair alone is corrected, but the
  five share one second register, and a lane that needs it claims it even when
  its decode is then held back. Placed at each of the 24 frame numbers, the
  window fails 22 times in full mode and 24 times in low-power mode, with 2 to
  10 bits left. The model test keeps full correction in low-power mode as a
  strict expected failure.
* The low-power iteration limit. Low-power windows still fail through patterns
  whose owners use up their tries, as the triangles above show.

Performance
~~~~~~~~~~~

.. image:: images/decoder_performance_release11.png

The figure draws the release 1.1 curves over those of release 1.0, from the same
seed and so the same windows. Without the crossed-pair floor (280 ``p^2``) and
the triangles, four errors in one component sets the full-mode floor at every
BER. The 1.1 floors are 128 ``p^3`` for the neighbour triples and 198,136
``p^4`` for the quadruples, and both fail in every planted window.

========= ========= ================ ================ ===========================
mode      BER       failed, 1.0      failed, 1.1      dominant in 1.1
========= ========= ================ ================ ===========================
full      0.00001   2.8e-8           3.5e-11          four in one component
full      0.0001    3.1e-6           3.5e-7           four in one component
full      0.0003    5.3e-5           2.8e-5           four in one component
full      0.001     0.0030           0.0024           miscorrection in one
                                                      component
low-power 0.00001   2.8e-8           2.1e-10          outside the patterns
low-power 0.0001    8.3e-6           5.5e-6           outside the patterns
low-power 0.0003    1.7e-4           1.4e-4           outside the patterns
low-power 0.001     0.0058           0.0048           uncorrected
========= ========= ================ ================ ===========================

From BER 0.001 up the direct results of the two releases agree within their
intervals, because the failures there come from miscorrection and from the
low-power iteration limit. The windows with ``k`` errors that count toward
``r_k`` now exclude only the release 1.1 patterns, so former pairs and triangles
among random errors are counted there. The generator ran as

::

    python3 -m model.performance --seed 2024 --second-flip

and decoded 483,136 windows in 776 s on four processes. It writes
``doc/data/performance_release11.csv`` and the figure, and reads the release 1.0
curve from ``doc/data/performance.csv``.

Testbench runs
~~~~~~~~~~~~~~

``python3 -m model.cases --release 1.1 --out tests/cases/release11`` writes
every run again under the release 1.1 rule. The bench allows twelve runs, so
the two-flip decodes go into the run ``review``, ahead of the release 1.0
review patterns (1,708 edges, 25 windows). An idle gap of 260 edges lets every
window out between the parts, so the review patterns start a new grid and
keep the frame numbers and the outcomes that they have alone, which
``tests/test_model_release11.py`` checks. The two-flip part starts right after
the reset, as follows. In full mode it holds the crossed pair with ``A[72][3]``,
the crossed pair alone, a word-organisation triangle, a ring of components
whose last decode (component 56 on tile 6) commits two words of one macro in
turn 28 with its second flip written at X + 187, the five crossed pairs, and a
ring whose last decode (component 82 on tile 4) needs two words of one macro in
turn 31 and is withdrawn. MODE enters low-power mode right after that window,
and the same kinds of window follow in low-power mode (component 52 in turn
28, component 94 in turn 31). Three windows of this part come out with
errors: the turn-31 windows and one of the five-pair windows.
``tests/test_model_release11.py`` checks these outcomes in the model.

What the model leaves out
-------------------------

The model has no TAP, memory BIST, scan or ``test_mode``, and ``trst_n`` has no
effect. It has no unknown values: before the first reset its outputs are not
compared, and registers that the RTL leaves without reset are either written
before use or do not reach a port. ``rst_n`` and ``pwr_sw_good`` are taken as
the values at each edge, with an ideal synchronizer. The tile ports are modelled
as the registers they come from, not bit for bit, and the anchor flags in the
bank words are kept but cannot be seen at the ports. A new grid while earlier
windows are still in flight cannot happen under the idle rule, and the model
raises an error if a stimulus tried it. Timing, power and the macros' electrical
behaviour are out of its scope.

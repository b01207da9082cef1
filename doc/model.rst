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
* In low-power mode, a single error shared by two components of one turn, such
  as ``A[16][17]``, can be tried by component 16 in iterations 0 and 2 and by
  component 17 in iterations 1 and 3. The send slot of a tile and bank moves
  back one edge per frame, so two iterations apart it moves by two edges, from
  the RMW write at offset 8 to the one at offset 6. Both tries of one owner can
  then be withdrawn. Over all 16,384 single errors, decoded in runs of 512
  windows, six fail this way in low-power mode and none in full mode.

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

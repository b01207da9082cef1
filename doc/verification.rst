Pichincha-FEC verification
==========================

The top-level testbench ``pichincha_fec_tb`` drives the decoder's ports with
traffic written by the reference model and checks the east port, cycle by
cycle, against the model's expected outputs. Independently of those files it
keeps its own account of what ``Pichincha-FEC specification``,
``Pichincha-FEC interface`` and ``Pichincha-FEC power control`` say must
appear at the ports: which words are accepted, where each window and status
word must leave, what the status word must hold, and when ``pwr_sw_req`` must
change. It also runs the memory BIST through the TAP as ``Pichincha-FEC test
access`` describes it. The design stands once, as instance ``dut``, and the
bench never looks inside it, so the same bench serves the hardened tile where
it stands (``dut.u_tile0``) and every netlist.

One build runs once per plusarg ``+test=NAME``. Each run ends with the line
``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a run that hangs.

Testbench
---------

================================ ===============================================
file                             contents
================================ ===============================================
``tb/pichincha_fec_tb.sv``       clocks, the design, run selection, TAP
                                 sequences, figures and the verdict
``tb/fec_stimulus_player.sv``    plays ``stimulus.txt`` (or lines the bench
                                 adds itself) into the west port, ``rst_n``
                                 and ``pwr_sw_good``
``tb/fec_expected_checker.sv``   compares the east port and ``pwr_sw_req``
                                 with ``expected.txt``
``tb/fec_port_monitor.sv``       the checks taken from the documents
``tb/fec_power_reference.sv``    the power sequencer's table, stepped once per
                                 edge
``tb/fec_code_pkg.sv``           component syndromes of a window
``tb/fec_tap_driver.sv``         IEEE 1149.1 master at 25 MHz
``tb/pichincha_fec_tb.f``        bench files and the macro models, for the
                                 simulator
================================ ===============================================

``core_clk`` runs at the period given by ``+period_ns`` (1 ns if absent). Line
``n`` of a table is applied at the falling edge before rising edge ``n``, and
the outputs after edge ``n`` are read a quarter period after that edge, so an
asynchronous reset applied at a falling edge never races the comparison.
``tck`` runs only during TAP sequences, at 40 ns, with its edges placed
between those of ``core_clk``. ``scan_en``, ``test_mode`` and ``scan_in`` are
held at zero.

Nothing is judged until ``rst_n`` has been sampled low at three edges, so that
runs from a random start state (gate-level simulation) only see outputs that
reset has set. The bench sets all of its own state before it uses it.

Vector files
------------

The model writes one folder per run, ``tests/cases/NAME``, with two files of
one line per ``core_clk`` edge. Lines that start with ``#`` are comments.

============== =================================================================
file           line ``n``
============== =================================================================
stimulus.txt   ``rst_n in_valid in_sow in_cfg pwr_sw_good in_data``, the values
               sampled at edge ``n``, with ``in_data`` as 128 hex digits, bit 511
               first
expected.txt   ``out_valid out_sow out_status pwr_sw_req out_data`` after edge
               ``n``, or ``-`` where nothing is compared
============== =================================================================

A run lasts as long as the longer file, and longer if a window or status word
is still due. Past the end of ``stimulus.txt`` the port is idle and ``rst_n``
and ``pwr_sw_good`` keep their last values.

Checks from the documents
-------------------------

The monitor follows the input framing rules edge by edge: the reset
synchronizer (words taken from the second edge after ``rst_n`` is sampled
high), the idle rule and the frame grid, windows, config words and every
framing error. From that it predicts the east port after every edge.

====================== =========================================================
check                  rule
====================== =========================================================
east port              word ``w`` of a window accepted at ``X`` leaves after
                       ``X + w + 190`` with ``out_valid``, ``out_sow`` on word 0;
                       a STATUS word at ``C`` gives a status word after
                       ``C + 190``; every other edge carries zeros
latency                measured apart from the prediction, from each accepted
                       word 0 to the next ``out_sow``; must be 190 in both modes
codeword windows       when all 128 components of a window have zero syndromes
                       (the bench computes them), every word leaves unchanged
other windows          at most 256 bits change, one commit of at most two flips
                       per component, so a word from the wrong window or out of
                       order shows
status word            windows accepted, framing errors, power-fault windows,
                       power state, ``lowpower_active`` and ``lowpower_request``
                       as the bench counts them, bits 511 to 261 zero
decode counters        when every window that can touch them is a codeword:
                       failed, corrections, withdrawals and skipped are zero, and commits follow E4 of turns 0 to 3 (32 each)
                       in full mode or 0 to 7 (16 each) in low-power mode
``pwr_sw_req``         after every edge, as the power sequencer's tables give it
                       from ``pwr_sw_good``, MODE words, frame starts and the
                       full-mode windows in flight
reset                  outputs idle from the third edge of a reset;
                       ``pwr_sw_req`` high
TAP                    IDCODE ``0x00000001`` from the first ``tck`` cycle that
                       the TAP answers after ``trst_n``; instruction capture
                       ``0001``
memory BIST            done and pass at the first status read after the run
                       time that the test access document gives, fail map zero;
                       the status reads zero before any run, and at a capture
                       13 ``tck`` edges after a start that follows a passing
                       run (done has fallen and the run is not over)
TAP paths              BYPASS and an unused code pass TDI on one cycle later;
                       a shift through Pause and Exit2; Test-Logic-Reset by TMS
                       leaves IDCODE current
====================== =========================================================

Counters are counted the way the specification states it: an event at edge
``e`` is added at ``e + 2``, a CLEAR at ``X`` empties them after ``X + 2`` and
loses the events due then, and the status word shows them as they stand after
``C + 189``. A CLEAR in a later frame than the STATUS word is therefore seen as
long as it comes by ``C + 187``.

Internal rules that the ports cannot show are asserted in the RTL and checked
in the model: deltas written by E14, fold writes on time, no bit flipped
twice, every flip before its readout.

Runs
----

============ ==================================================================
run          traffic and what it covers
============ ==================================================================
clean        codeword windows, STATUS as the first frame, a window after two
             empty frames, CLEAR then STATUS: the data path and the counters
             with all decode counters checked
errors_low   single, diagonal and double errors, ``A[0][32]`` with
             ``A[32][0]``, random errors up to a BER of 0.003, then two errors
             in one codeword macro word of a row that tile 4 corrects (both
             bit indices in one flip register, which waits for its slot) and
             the diagonal bit ``A[k-1][k-1]`` as the second root of a double
             error of components 24 and 88
threshold    random errors at the decoder's threshold BER
above        BER from 0.0042 to above the threshold: failed windows and
             miscorrections leave the port as the model has them
workload     back-to-back windows: ``FIGURE throughput_gbps`` and the activity
             for power
lowpower     MODE entry and exit in mid-traffic, STATUS in each mode, entry
             again and exit while the switched tiles drain, then entry and
             exit with the regulator keeping ``VDD_SW`` on
powerfault   ``pwr_sw_good`` falls while full-mode windows are in flight, then
             dips for two cycles in FULL and stays high, and the controller
             switches the supply back on by itself
resets       ``rst_n`` at its minimum length in mid-input, mid-decoding and
             mid-output, a frame at the first edge after each, STATUS at R + 2;
             ``trst_n`` together with ``rst_n``, alone in mid-traffic, and an
             IDCODE read from the first ``tck`` edge the TAP answers while the
             next core reset goes by
framing      every kind of framing error, while idle and on the grid, and an
             unknown opcode
review       the design review's cases (table below), the two known
             limitations among them
stuck        stuck input bits that send every delta to one bank, then a 5% BER
             burst on one 64-bit column of every word
mbist        no vector files: the bench's own codeword traffic, the BIST
             status before a run and the other TAP paths, a run after traffic,
             a run whose status is read straight after the start, a run
             across a ``trst_n`` pulse, a run cut by a core reset and
             restarted, then a core reset and traffic again; ``pwr_sw_good``
             follows ``pwr_sw_req`` about 40 ns later
============ ==================================================================

Every vector run also pulses ``trst_n`` (40 ns, its minimum) at the start and
in the middle of its traffic, each time followed by three ``tck`` cycles with
TMS high so that the TAP leaves reset. The data checks then show that the
decoder was not touched.

The test access document offers no way to make the BIST fail from the pins,
and the macros are taken away from the decoder during a run. The bench
therefore checks passing runs only, and the BIST's own testbenches show the
fail map against broken macros.

A run fails, too, if its traffic cannot exercise what it is for: no cycle of
``expected.txt`` compared, no window or status word out, no frame at the first
edge after a reset (resets), no framing error (framing), no low-power window
(lowpower) or no power fault (powerfault).

Design review coverage
----------------------

=============== =============================== ===============================
finding         run                             seen at the ports as
=============== =============================== ===============================
first round 1   workload, review                corrected data of four
                                                consecutive windows with last
                                                corrections in turn 31; latency
                                                and ring order on every window
first round 2   review                          errors at position 255 alone,
                                                with one BCH error, and the
                                                three-error case corrected
first round 3   review                          the square and the k, k + 64
                                                case corrected, withdrawals
                                                counted in the status word
first round 4   review, every run               commit then read in the next
                                                turn; the model's no-double-
                                                flip rule shows as exact data
first round 5   stuck                           windows after the stuck bits
                                                decode their own syndromes
first round 6   stuck                           every flip lands before its
                                                word leaves (exact data)
first round 7   none here                       scan shift simulation
first round 8   every run with errors           exact data and counters; the
                                                E14 bound is an RTL assertion
first round 12  lowpower                        low-power windows decoded as
                                                the model has them with four
                                                iterations, latency 190
first round 13  lowpower, powerfault            exit soon after entry;
                                                ``pwr_sw_good`` falling in
                                                full mode, power-fault count
second round 1  errors_low, review              ``A[0][32]`` and ``A[32][0]``
                                                corrected
second round 2  lowpower                        low-power windows at half the
                                                threshold BER decoded as the
                                                model has them (the model's
                                                own test tries every single
                                                error)
second round 3  review                          the row that component 0
                                                miscorrects leaves as the
                                                model has it
second round 4  review                          the square that is never
                                                admitted leaves uncorrected,
                                                withdrawals counted
=============== =============================== ===============================

Findings 9 to 11 and 14 of the first round are about layout, size and the
model's measurements, and no run of this bench covers them.

Running the testbench
---------------------

Sign-off builds the bench in Verilator and runs all twelve runs (``make bench``
runs that check). By hand, from the project's root, with ``RTL`` standing for
the design's files in the order of ``design.json`` and the kit's cell models
for the clock gate:

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module pichincha_fec_tb \
     -Mdir build/bench/obj -o bench $RTL -f tb/pichincha_fec_tb.f
   build/bench/obj/bench +test=clean +period_ns=1

``make bench-sim TEST=clean`` runs one run in the four-state simulator, and
``make bench-sim TEST=clean SEED=3`` starts the design from a random state.
A run in the simulator exits with 1 when it fails.

Figures
~~~~~~~

Every run prints ``FIGURE cycles`` (edges simulated) and, when a window came
out, ``FIGURE latency_cycles`` (the longest latency measured). The workload run
also prints ``FIGURE throughput_gbps``: payload bits out, divided by the time
from the first payload word to the last, at the applied clock. At full rate
that is 512 Gb/s at 1 ns.

Results
-------

Run on the RTL in Verilator and in the four-state simulator, at 1 ns.

============ ======= ===========================================================
run          result  note
============ ======= ===========================================================
clean        pass    3 status words with every decode counter checked
errors_low   pass
threshold    pass
above        pass
workload     pass    throughput 512.0 Gb/s, latency 190
lowpower     pass    back in full mode with ``VDD_SW`` left on
powerfault   pass    two power faults, five full-mode windows in flight at each
resets       pass    three frames at the first edge after a reset
framing      pass    49 framing errors
review       pass
stuck        pass
mbist        pass    four BIST runs, fail map zero
============ ======= ===========================================================

With the sequencer before its supply-left-on exit, both runs fail in their
last part (20 errors each, the first at cycle 2,534 of lowpower with power
state 5 where the sequence gives 6, and at cycle 1,430 of powerfault with
``pwr_sw_req`` low where it gives 1).

From a random start state the clean run fails in four of six seeds in the
four-state simulator (first at cycle 386), and an RTL assertion fires before
reset in Verilator.

The bench itself was tried against a stand-in decoder with planted faults
(wrong latency, lost or reordered words, miscounted framing errors and
windows, late release from reset, a CLEAR one edge late, wrong IDCODE, a core
reset from ``trst_n``, corrupted status fields). Each failed a run. A copy of
the BIST controller that leaves done high when a run starts failed the mbist
run at the early status read alone. An idle period one edge short goes unseen,
because the new grid then falls on the old one and only the frame phase moves.

Sign-off mutants
~~~~~~~~~~~~~~~~

Sign-off draws the top's mutants from the RTL's text and its default seed, so
the draw below holds until the RTL changes. Of the 30 mutants drawn over all
modules the runs catch 25, where 26 are needed, and of the 20 drawn in control
logic they catch 14, exactly the 14 needed. The top's pending row for this
item is a ``tool:`` row: sign-off cannot decide the survivors on a design of
this size, and our own checks stand in for its proof.

Sign-off replaces a survivor when its proof shows that the survivor changes no
output, or when a search shows that all it changes is a RAM's pins or reads
that no output uses. Both start from a netlist of the whole top. That netlist
is one flattened module with the RTL of all eight tiles, where only the SRAM
macros are cut out: 77,843 cells, 19,657 flip-flop bits, and 223 RTL arrays
of 36,696 bits with 12,193 read ports. Mapping those arrays to logic gives
about 4.9 million multiplexer bits, nearly all of them in the tiles' fold
accumulators, delta queues and flip queues, and that is where the netlist
steps spend their time and memory (61% of the time in constant folding). The
proof's model holds 56,238 flip-flops and 1.06 million AND nodes, and each
survivor's miter twice that.

================================ ============== ============= =====================================
run                              netlist steps  survivors     outcome
================================ ============== ============= =====================================
whole ``make signoff``, ``-j 4`` side by side   none decided  the kernel ends both netlist steps
                                                              (about 26 and 22 GB on 47 GB)
``-j 1`` (run record Release     one after the  none decided  search: "the design is too large";
1.0)                             other                        each proof stops at 20 s of CPU time
``-j 1``, ``patience = 30``      one after the  none decided  as above; the proofs still run with
(run record Sign-off mutants     other                        a limit of 20 s of CPU time
with patience)
================================ ============== ============= =====================================

``patience`` multiplies the time-outs of the tools, but the survivor proofs
run under a CPU limit of their own, which stayed at 20 s in the run with
``patience = 30``, and the search reported the design too large in both
``-j 1`` runs (its netlist file is 55 MB). Run by hand from the
model and the script that sign-off wrote, with a limit of 600 or 900 s instead
of 20 s, the same prover decides three of the five survivors of the draw over
all modules:

======== ============== ======================= ======== =======
survivor CPU limit      result                  CPU time memory
======== ============== ======================= ======== =======
2        600 s          equivalent              528 s    0.86 GB
10       900 s          equivalent              539 s    0.91 GB
27       900 s          equivalent              548 s    0.86 GB
7        900 s          undecided at the limit  898 s    1.05 GB
19       900 s          undecided at the limit  898 s    0.91 GB
======== ============== ======================= ======== =======

Those hand runs show what more time would give, and they do not count as
sign-off's verdict.

None of the eleven survivors changes a port of the top in any cycle, so no run
can catch one and no run was added. Five of them are proved equivalent to the
RTL by our own proofs (below), module by module. Survivors 7 and 19 of the
draw over all modules have stand-ins of their own (below). The other four,
all in the control draw, change the outputs of their module, and only logic
further out hides the change, so a proof would need the whole top with its
tiles and macro models. These four are misses.

===== ======= ====================== ============================= =================================
no.   draw    module                 mutant                        verdict and evidence
===== ======= ====================== ============================= =================================
2     all     ``fec_tile_fold``      bit 202 of ``shadow[0]``      proved equivalent
                                     stuck at 0 in the read for    (``fold_ship_bit202``, no
                                     ship slot 3 (tile 2)          assumption). That read takes
                                                                   slot 3 XOR t, one of slots 0 to
                                                                   3, and bit 202 lies in slot 11.
7     all     ``fec_schedule``       ``mirror_clear`` set during   stand-in (``mirror_fresh_check``,
                                     reset                         every bench run). The mirror
                                                                   also clears ``clear_slot`` in
                                                                   reset and at the first edge
                                                                   after it. Every slot is cleared
                                                                   again at X + 40 of its next
                                                                   window, before the broadcast,
                                                                   the fail check or an anchor
                                                                   flag reads it.
10    all     ``fec_mbist``          ``position[2]`` inverted in   proved equivalent
                                     the compare with              (``mbist_last_command``, no
                                     ``LAST_COMMAND`` (639)        assumption). 640 is a multiple
                                                                   of 8, so the compare does not
                                                                   depend on bit 2.
19    all     ``fec_bank_engine``    anchor flag of component 55   stand-in (``make
                                     in bank 23 taken from         anchor-flag-fanout`` and
                                     component 119                 ``bist_flag_check``). The flag
                                     (``rmw_upper`` stuck at 1)    goes into the macro and is never
                                                                   read. The tiles and the RMW take
                                                                   only the syndrome bits, and BIST
                                                                   writes every word before it
                                                                   reads it.
27    all     ``fec_delta_crossbar`` tile 0 port 3 inverted in     proved equivalent
                                     the valid select of bank 2    (``delta_crossbar_bank2``, no
                                                                   assumption). Bank 2 keeps port 0
                                                                   of the selected tile.
98    control ``fec_tile_fold``      ``valid`` stuck at 1 in tile  miss. Tile 3 also folds and
                                     3                             ships in frames without a
                                                                   window. A window restarts the
                                                                   accumulators at word 0, and the
                                                                   combine loads only after a
                                                                   window frame, whose shipment is
                                                                   unchanged.
102   control ``fec_sram_64x64``     read enable stuck at 1        miss. The macro reads at every
                                     outside BIST                  edge, but the codeword store
                                     (``u_codeword_2_0``)          uses its read data only at the
                                                                   edge after a requested read,
                                                                   which returns the same word.
103   control ``fec_tile``           ``tile[1]`` stuck at 0 in     proved equivalent
                                     tile 5                        (``tile_id_bit1``, with
                                                                   ``tile_id[1]`` = 0)
105   control ``fec_tile``           ``tile[1]`` stuck at 0 in     proved equivalent, by the same
                                     tile 4                        proof
106   control ``fec_sram_32x46``     ``address[5]`` inverted in    miss. The bank walks the same 32
                                     ``in_range`` (bank 26)        words in the same order, 32
                                                                   commands later in each element,
                                                                   so a working macro passes and
                                                                   ends holding the same words.
109   control ``fec_schedule``       ``broadcast_load`` stuck at   miss. The broadcast register
                                     1                             also loads between turns. A tile
                                                                   decides at E4 with the copy it
                                                                   took at E3, after the load at
                                                                   E2.
===== ======= ====================== ============================= =================================

The numbers are those of ``mutants/mutants.csv`` in the sign-off folder. The
control bar is met with no margin, so a new survivor in control logic would
fail it.

Release 1.1's top (``signoff/pichincha_fec_release11.toml``) holds the patched
tile RTL, and its draw over all modules gives the same 30 mutants (two of
them on lines that the patch moved): 25 caught, and survivors 2, 7, 10, 19
and 27 with the same changes as above, so the same own checks stand for them. Its
control draw catches 15 of 20. The survivors there are 99, 103, 105, 107 and
108, the same changes as 98, 102, 103, 105 and 106 above (105 and 107 now in
the patched ``fec_tile``, whose ``tile`` register is unchanged). The control
draw also takes two mutants of the second flip register's grant, both
caught, and no longer holds release 1.0's survivor 109. The survivor proofs
and the search were again ended by the kernel (run record Release 1.1).

Release 1.2's top (``signoff/pichincha_fec_release12.toml``) adds the power
sequencer's change. Its draw over all modules again catches 25 of 30, with
survivors 2, 7, 10, 19 and 27 as above, and its control draw 15 of 20, with
survivors 99, 103, 105, 108 and 109, the same changes as 98, 102, 103, 105
and 106 above. Four of its mutants fall in ``fec_power_control``, and all
four are caught (``make mutants-top``, run record Release 1.2).

We tried mutant 7 once on the whole top, with the tiles and macros as black
boxes (their pins compared), ``scan_en`` and ``test_mode`` at 0 and both
clocks named. The equivalence checker was still undecided when its 15 minutes
ran out. Showing that the slot which the mutant clears is not read before its
next clear takes the frame records and the cycle counter along. Mutants 19 and 109 change the
pins of a macro or a tile, so they cannot pass with those as black boxes.

Own proofs
^^^^^^^^^^

``make mutant-proofs`` proves every case of ``tests/cases/mutants/cases.txt``
that is listed as equivalent. A case names the module, a patch of the RTL that
writes the mutant, and the module inputs that the top ties, each with its
reason. ``scripts/mutant_proofs.py`` copies the RTL, applies the patch and runs
the proof recipe of ``tools/tools.mk``. The mutant is synthesized, and the
equivalence checker proves both the RTL and the mutant's own RTL equal to that
netlist, so together they show that the mutant and the RTL agree at every
output of the module. Both checks start after four clock edges of reset and
leave every input free except the stated ones. An x of the RTL (a read past
the end of an array, which ``fec_mbist``, ``fec_tile_fold`` and ``fec_tile``
hold) must match whatever it holds.

The only assumption is ``tile_id[1]`` = 0 for ``fec_tile``. The top ties
``tile_id`` to ``3'd4`` in ``u_tile4`` and ``3'd5`` in ``u_tile5``, so the one
proof covers mutants 103 and 105.

==================== ====================== ================= ====== ==========
case                 module                 assumption        time   result
==================== ====================== ================= ====== ==========
mbist_last_command   ``fec_mbist``          none              3 s    equivalent
delta_crossbar_bank2 ``fec_delta_crossbar`` none              11 s   equivalent
fold_ship_bit202     ``fec_tile_fold``      none              12 s   equivalent
tile_id_bit1         ``fec_tile``           ``tile_id[1]`` 0  45 s   equivalent
==================== ====================== ================= ====== ==========

``make mutant-proofs-selftest`` runs the cases listed as different, mutants of
the same modules that do change an output. Each must be found different, while
its own RTL is still proved equal to its netlist.

======================= ====================================== ====== =========
case                    mutant                                 time   result
======================= ====================================== ====== =========
mbist_last_command_bit7 ``position[7]`` inverted in the same   5 s    different
                        compare, so position 640 still sends
                        a command
delta_crossbar_bank26   tile 0 port 3 inverted in the select   12 s   different
                        of bank 26, which keeps port 3
tile_id_bit1_free       ``tile[1]`` stuck at 0 with            170 s  different
                        ``tile_id`` free
tile_id_bit0            ``tile[0]`` stuck at 0 with            241 s  different
                        ``tile_id[0]`` = 1, as in tile 5
======================= ====================================== ====== =========

The two ``fec_tile`` cases ran beside another check of four threads, which
slowed them. The main target was also seen to fail with the bit 7 case listed as
equivalent. It stops with status 2 when the case list is missing or holds a
line it cannot read, when a patch does not apply or changes nothing, and when
a check cannot run, which was seen with a patch that does not fit and a module
that does not exist. An undecided proof (15 minutes at most) fails as well.
Results go to ``build/mutant_proofs``, one folder per case with its logs and
job files.

Stand-ins for survivors 7 and 19
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Survivors 7 and 19 change the state of the top without changing a port, and
what hides each of them is an invariant of the whole top. We check those
invariants in every bench run, and the part of survivor 19's argument that is
structure on the final netlists. Both checks stand in for sign-off's proof
while the command cannot decide these survivors.

``make mutant-invariants`` runs the twelve bench runs in the simulator with
two checkers bound into the RTL (``tests/mutant_invariants``). A run fails
when a checker reports, when the bench does not end with ``BENCH PASS``, or
when a checker prints no summary, and the check fails unless every kind of
read occurs over the runs and BIST reads every bank.

``mirror_fresh_check`` is bound into the top. It records for each of the
eight mirror slots whether the schedule has cleared the slot since reset was
released. A clear counts only when reset was low at the edge that set
``mirror_clear``, so the clears that mutant 7 adds in reset never count. The
check fails when the broadcast load at E2, the failure check or a bank
engine's RMW write (which copies two anchor bits of the slot into the word)
reads a slot that has not been cleared. The mutant changes nothing but the
content of a slot before its first clear after reset, so in every cycle where
the check holds the mutant's top behaves as the RTL.

``bist_flag_check`` is bound into every ``fec_sram_32x46``. It fails when BIST
reads a word before it has written both anchor flags (bits 17 and 40) of that
word in the same BIST session, and when a bank holds a BIST read command while
the datapath owns the macro. ``make anchor-flag-fanout`` adds the structure of
the final netlists. From bits 17 and 40 of the read data of all 32 syndrome
macros it walks forward through the logic, and the only endpoints allowed are
the D input of the bank's own ``bist_fail`` register and the tile pins
``read_data_a`` and ``read_data_b`` of the same bit. In the tile's final
netlist those four ports must drive nothing. Together the two show that a flag
written by the datapath reaches only the BIST compare, and that the compare
sees only flags that BIST wrote itself, so the flag that mutant 19 alters
never reaches a port.

================================= ===========================================
check                             result on the RTL and the release layouts
================================= ===========================================
``mirror_fresh_check``            pass in all 12 runs: 5,717 broadcast loads,
                                  176 failure checks, 4,864 RMW flag copies
``bist_flag_check``               pass: 1,193 BIST reads in each of the 32
                                  banks (run mbist)
``make anchor-flag-fanout``       pass: 160 endpoints, 64 at a ``bist_fail``
                                  D input and 96 at tile pins; the four tile
                                  ports have no load (12 s)
================================= ===========================================

The checks do not prove the survivors equivalent. The bench checkers hold the
invariants in the twelve runs, with their resets, mode changes and four BIST
runs, and not for every input sequence. BIST runs that the bench does not
make, such as one that reset cuts short, are not covered. The fan-out check is structural: it takes every logic cell as
passing every input to every output, so it can raise a false alarm but cannot
show more than reachability. It reads the final netlists, while the mutant
lives in the RTL; sign-off's equivalence checks relate the two.

Each check was seen to fail. ``make mutant-invariants-selftest`` runs the
twelve runs on three broken copies of the RTL, and
``make anchor-flag-fanout-selftest`` runs the fan-out check on eleven damaged
copies of the netlists, after the undamaged pair passes.

================================================ ==============================
broken copy                                      caught by
================================================ ==============================
the schedule never sets ``mirror_clear``         ``mirror_fresh_check``
BIST writes leave bit 17 masked                  ``bist_flag_check``, read
                                                 before write
a bank decodes a read command outside BIST       ``bist_flag_check``, read
                                                 outside BIST
a flag also drives an RMW delta register,        ``make anchor-flag-fanout``,
its own ``bist_fail`` SE or CLK pin, an output   each named with its path
buffer, a codeword SRAM pin or a tile syndrome
pin; a flag load on an unknown cell; a missing
bank; a flag with no load; a tile port that
drives a buffer or a register
================================================ ==============================

Four-state checks
-----------------

Two short simulations of the whole top run in four states beside the
testbench. The isolation check shows that the clamps keep the outputs of the
switched tiles out of the always-on logic while ``VDD_SW`` is off, and the reset
check shows that every output and every control register is known after a
reset from power-up. Both live in ``tests/x_checks``:

.. code-block:: sh

   make -C tests/x_checks isolation
   make -C tests/x_checks reset-x
   make -C tests/x_checks selftest

The last one runs both checks on broken copies of the RTL, which must fail.
Results go to ``build/xchecks/work``, one folder per run, each with its log,
VCD file and ``summary.json``.

Finding the registers
~~~~~~~~~~~~~~~~~~~~~

Nothing is listed by hand. ``design_registers.py`` elaborates the file list
with Yosys (``read_slang``, then ``proc``) and writes a register map of the
top: every register bit by its hierarchical name, every RTL array that is
written, the sequential cells (the kit's clock gates in RTL, every flop in a
netlist), the macros, the top-level ports and the output ports of the switched
instances. The testbench dumps the design to a VCD file, and
``xcheck.py scan`` looks up every entry of the map there and reports each bit
that is unknown or high impedance while the testbench's window signal is 1.
An entry that the VCD lacks stops the check, so a renamed register is never
skipped silently.

Macros are judged at their pins. At every rising edge of a port clock with the
port enabled (enable not 0), the enable and the address must be known, and so
must every data bit whose mask bit is not 0. The read data is checked like a
register.

The scripts take the file list, the top, the cell libraries and the names of
the switched instances as arguments, so the gate-level run will use them
unchanged. On the tile's synthesized netlist the map found 6,787 flops and
clock gates, and a short run from reset found all of them in the VCD.

Isolation
~~~~~~~~~

The run starts with every register and memory at 0, so that any unknown value
seen later comes from the force. The testbench plays a vector file and watches
the power sequencer. At the first falling edge after full mode at which the
sequencer is in OFF_WAIT or OFF with ``clamp_enable`` = 1, it forces every output
port of ``u_tile4`` to ``u_tile7`` to X. It releases them at the falling edge
after the sequencer reaches RESET_HOLD, where the supply is good again and the
tiles are held in reset. From the force to one edge after the release, no
register, array word, clock gate output, macro output or top-level output of
the always-on part may be unknown, and no enabled macro port may see an
unknown enable, address or data bit. Tiles 0 to 3 count as always-on.

RTL simulation takes the else branch of an ``if`` whose condition is unknown,
so an X that leaks into a condition can leave no X behind. We therefore run
the same vectors twice more, with the outputs forced to 1 and with no force at
all, and compare every checked signal between the two runs at every time step
of the window. With the clamps closed the two runs must be identical.

The vectors in ``tests/cases/isolation`` come from the reference model
(``python3 tests/x_checks/isolation_case.py --out tests/cases``). They carry
three full-mode windows, ask for low-power mode at edge 260 in mid-traffic,
then carry 16 more windows and two STATUS words and stay in low-power mode to
the end. The lowpower run of the testbench leaves low-power mode three times,
the second time while the switched tiles drain and the third with ``VDD_SW``
left on.

================== ======================= ===== ======================= =========
run                vectors                 edges checked edges           result
================== ======================= ===== ======================= =========
isolation          isolation, forced to X  1,370 484 to 1,369            no X
isolation_lowpower lowpower, forced to X   3,614 484 to 853,             no X
                                                 1,412 to 1,504,
                                                 2,376 to 2,637
isolation_ones     isolation, forced to 1  1,370 484 to 1,369            equal to
                                                                         the run
                                                                         without
                                                                         force
================== ======================= ===== ======================= =========

Each run checks the items below. The comparison covers the same 2,813
signals.

============================================ ====== ======
item                                         count  bits
============================================ ====== ======
registers                                    1,678  17,993
RTL array words                              1,070  27,016
clock gate outputs in tiles 0 to 3           8      8
macro read data                              56     3,008
macro ports, at every enabled edge           112
top-level outputs                            7      533
============================================ ====== ======

The check was seen to fail on two broken runs.

========================================= ======================================
broken run                                result
========================================= ======================================
outputs forced to X in full mode          1,399 signals unknown, the first in the
(after edge 164, clamps open)             delta and flip crossbars one edge later
copy of the top with the enable of        1,294 signals unknown from edge 484, and
``u_clamp_tile5`` tied to 0               954 signals differ between the run
                                          forced to 1 and the run without force
========================================= ======================================

Reset
~~~~~

The reset run starts from power-up with every register unknown and every input
defined. ``rst_n`` is low for the first four edges of ``core_clk`` and
``trst_n`` for the first 40 ns, the minimum lengths given in
``Pichincha-FEC specification`` (Resets) and ``Pichincha-FEC test access``
(Resets). ``pwr_sw_good`` follows ``pwr_sw_req`` 20 ns later. A STATUS word goes
in at the first edge that can take one, followed by two windows of the
all-zero codeword with one bit in error, the first in low-power mode and the
second in full mode. Meanwhile the TAP leaves Test-Logic-Reset by TMS and
shifts out the instruction register and IDCODE.

The testbench checks ``out_valid``, ``out_sow``, ``out_status``, ``pwr_sw_req``,
``out_data`` and ``scan_out`` at every edge from edge 0, the first one with
``rst_n`` low. ``tdo`` is checked at each bit that the TAP shifts out, the only
time it drives the pin. The status word and 64 corrected window words must
leave.

The scan checks every control register of the top, all eight tiles included,
from a quarter period after edge 3, the end of the minimum reset. Registers on
``tck`` and the core-side request synchronizer, which samples a TAP register,
are checked from the moment the TAP reaches Run-Test/Idle. The macro ports are
checked as in the isolation run, so no enabled access after reset may carry an
unknown address or data bit.

Control means every register except the data registers named in
``tests/x_checks/data_registers.txt``. A data register has no reset, is loaded
before use, and is read only while a valid flag or a state that has a reset
says so.

===================================== =========================================
data registers                        read only when
===================================== =========================================
input word and its ring position      ``word_valid`` is 1
fold accumulators, shadow and combine the window was accepted (restart at
                                      X + 34)
anchor mirror and its broadcast       the slot was cleared at X + 40
schedule fields of the pipeline       ``stage_active`` is 1
turn fields and bank words in a tile  ``turn_valid_e1`` or ``active_e3`` is 1
lane decode results                   ``active_e3`` is 1
pending and flip register contents    the register is busy
RMW forwarding data                   the previous edge wrote the same address
readout set and address               ``readout_valid`` is 1
BIST fail flags, pass and fail map    done is 1 (no reset by design, see
                                      ``Pichincha-FEC test access``, Crossings)
TAP shift registers                   loaded at Capture-IR and Capture-DR
registers read only by assertions     never, by the design
===================================== =========================================

Everything else is control: the power sequencer, the TAP and BIST controllers,
the valid, active and busy flags, the counters (``G``, the idle count, the
status counters and the full-mode windows in flight), the frame records,
requests and synchronizers. A register added later counts as control until it
is named in the list, and the scan reports every name in the list that matches
no register.

================================= ============================================
run                               result
================================= ============================================
reset                             outputs known at 2,162 edges, 36 TDO bits
                                  known and as expected, 1,244 control
                                  registers (13,888 bits), 5 array words,
                                  16 clock gate outputs and 112 macro ports
                                  known, with 1,139 data registers and arrays
                                  (64,412 bits) left out
copy without the reset of         the scan fails: ``full_windows`` unknown from
``full_windows``                  edge 3 and ``full_windows_busy`` from edge 6,
                                  while every output stays known
copy without the reset of         the testbench fails with ``out_valid``
``out_valid``                     unknown at edges 0 to 5, and the scan
                                  reports ``u_output_stage.out_valid``
================================= ============================================

When a check cannot run
~~~~~~~~~~~~~~~~~~~~~~~

A check that cannot run fails. The scan exits with status 2 when the register
map, the VCD file or the list of data registers is missing or cannot be read,
when a name of the map is not in the VCD, when a window never opens, or when
the VCD stops before the testbench's end signal. This was seen with a missing
simulator, a truncated VCD, a line of garbage in a VCD, a missing window
signal and a broken register map. A simulation that ends with an error fails
the target as well. The broken runs of ``selftest`` pass only with status 1,
unknown values found, so a broken run that cannot run does not count as a
failure seen.

What is left out
~~~~~~~~~~~~~~~~

* Combinational nets are not checked, and a value is read at the end of each
  time step, so an unknown value that lasts less than a step is not seen.
* The simulation keeps the switched tiles' registers while their supply is off.
  Their power-up with random contents is not modelled, which is why the
  isolation window ends one edge after the release.
* The isolation run starts from zero. Unknown contents after a reset belong to
  the reset check.
* The reset check starts from unknown values at one power-up with the minimum
  reset lengths. Random start states and resets in mid-traffic belong to the
  testbench.
* Data registers are left out of the reset check by name.
* The RTL connects the tiles' scan ports, but the flops of a chain are only
  stitched in the layout, so ``scan_out`` is a constant in these RTL runs. The
  chains are checked on the placed netlists (see Scan shift below).
* The gate-level runs on the synthesized top are still to come. On the tile's
  netlist only the register map and its names in the VCD were tried.

Running times
~~~~~~~~~~~~~

The register map takes 25 s. An isolation simulation takes 1.3 s for 1,370
edges and writes a 53 MB VCD file, its scan 3.3 s and the comparison 7.3 s.
The reset simulation takes 1.9 s for 2,162 edges (70 MB). ``make all`` with
the broken runs takes 91 s at four threads.

Scan shift
----------

Sign-off does not follow the scan chains, so we shift every chain of a placed
level ourselves. ``scripts/scan_shift/scan_shift.py`` reads the level's placed
netlist, traces each chain from ``scan_in[i]`` to ``scan_out[i]``, and then
shifts a pattern through all chains at once in a four-state gate-level
simulation with the kit's cell models. At the top each tile is the tile's own
placed netlist, placed eight times. A chain that reaches a tile's ``scan_in``
pin continues inside the tile's chain and leaves at the ``scan_out`` pin where
that chain ends.

Tracing
~~~~~~~

From a scan input the trace follows buffers and inverters, and at the top the
gates of ``u_clamp_tile4`` to ``u_clamp_tile7``, to the next ``SI`` pin, tile
scan input or scan output. Any other gate ends the path. The trace fails when
a chain

* is cut, forks, loops or ends on another ``scan_out`` bit,
* holds a synchronizer stage (``*_sync.*``), or ends on the first stage of one,
* runs from a flop of the top or of tiles 0 to 3 into a flop of tiles 4 to 7,
  or the other way.

It also fails when a scan flop or a tile chain lies on no chain, and when the
``SE`` pin of a scan flop (or the ``scan_en`` pin of a tile) is not driven from
``scan_en`` through buffers, or is inverted.

The scan flops (``SDFHx1`` to ``SDFHx3``) have only a ``QN`` output, and the
stitch connects each ``SI`` to the previous ``QN`` without an inverter. Every
flop therefore inverts the bit it passes on. Repair adds inverters on some scan
nets, so far always in pairs. A chain of ``L`` flops with ``n`` inverting cells
delivers its input after ``L`` edges, inverted when ``L + n`` is odd.

Shift run
~~~~~~~~~

The testbench holds ``test_mode`` and ``scan_en`` at 1 and runs ``core_clk``
at 100 MHz. Every register starts unknown. Resets stay released, as shift
needs nothing else: ``rst`` is 0 in the tile, ``rst_n`` is 1 at the top (test
mode passes it around the reset synchronizer) and ``trst_n`` is 0, which holds
the TAP in reset.

Every ``scan_in`` bit gets 0011 sixteen times over with a marker in the middle
(1110, the chain number in five bits, 0111), 45 bits in all, and 0011 again
after it. From edge ``L - 1`` on, ``scan_out[i]`` must show those 45 bits of
its own chain with the chain's polarity, and every one of them must be known.
The marker tells a chain of the wrong length, a wrong polarity and two
exchanged chains of equal length apart.

Review finding 7 (``Pichincha-FEC design review``) asks that shifting must not
close the clamps. The clamp register ``u_power_control.clamp_closed`` lies on a
chain (flop 873 of chain 5 in the run below), so the pattern toggles it every
second edge while chains 8 to 15 shift through the clamps of tiles 4 to 7.
``pwr_sw_good`` is inverted every 37 edges as well, so the synchronized good
changes too. The run counts the toggles of the clamp register and fails with
fewer than two.

Results
~~~~~~~

===================== ====== ======= ============ ====== ========= =======
level                 chains flops   longest      edges  inversion result
===================== ====== ======= ============ ====== ========= =======
``fec_tile``          8      8,324   1,041        1,090  odd       pass
``pichincha_fec``     16     76,305  5,379        5,428  see below pass
===================== ====== ======= ============ ====== ========= =======

In the tile, chains 0 to 6 hold 1,041 flops and chain 7 holds 1,037, with 0 to
104 inverting repair cells each. At the top:

=========== ========== ====================== ================ ======
chains      flops      of which               inverting cells  parity
=========== ========== ====================== ================ ======
0 to 6      5,379      1,215 in the top, then 86 to 532        odd
                       tiles 0 to 3
7           5,356      1,208 in the top, then 198              even
                       tiles 0 to 3
8 to 14     4,164      tiles 4 to 7           4 to 426         even
15          4,148      tiles 4 to 7           122              even
=========== ========== ====================== ================ ======

The clamp register toggled 2,279 times, and chains 8 to 15 passed. The
synchronizers and the TAP's ``tck`` flops are the only flops off the chains
(84 at the top). The routed tile netlist (``6_final.v``) passes as well.

Broken copies
~~~~~~~~~~~~~

``make scan-shift-selftest`` first runs the netlist itself and then copies of
it with one fault each. Every copy must fail the check, with status 1.

================== ============================================ ================================
copy               fault                                        result
================== ============================================ ================================
swapped            the ``SI`` nets of two flops on chains 0     trace: chain 0 ends on
                   and 7 exchanged                              ``scan_out[7]`` and chain 7 on
                                                                ``scan_out[0]``
stopped            the clock pin of one flop tied low           chain 4: all 45 bits unknown,
                                                                the other chains pass
synchronizer       the chain leaves a flop of chain 0 for the   trace: chain 0 is cut there,
(top)              ``D`` pin of ``u_good_sync.first``           at the synchronizer
crossing (top)     the first scan inputs of ``u_tile3`` and     trace: chain 7 crosses into
                   ``u_tile4`` exchanged                        the switched domain at
                                                                ``u_tile4``
without_test_mode  the gate that forms the clamp enable sees    chains 8 to 15: 27 to 30 bits
(top)              ``test_mode`` at 0                           wrong, zeros where the clamps
                                                                close; chains 0 to 7 pass
================== ============================================ ================================

The last copy is finding 7 in the netlist: with the clamps following the
shifted register, chains 8 to 15 lose about half their ones.

When the check cannot run
~~~~~~~~~~~~~~~~~~~~~~~~~

The check exits with status 2, and fails, when a netlist or model file is
missing or ends early, a cell has no model, a port that the bench drives is
missing, no simulator is given or it cannot start, the simulation exits with
an error or runs past 15 minutes, or the sample file is missing, incomplete or
holds a line it does not expect. This was seen with a missing netlist, a
truncated one, a simulator that does not exist, one that writes nothing and
one that writes garbage.

What is left out
~~~~~~~~~~~~~~~~

* The run has no delays, so hold on the scan paths is left to the timing
  check in shift mode.
* Only shift is run. Capture (``scan_en`` low for one edge) is not.
* The trace does not look at clock pins. A flop without a clock is found by
  the shift run, as in the stopped copy.
* Verilator cannot stand in for this run. With the kit's cell models and no
  delays it lets data pass several flops at one edge: a chain of four
  ``SDFHx1`` flops passed its input through all four, and the tile's chains
  showed about half their length. The four-state simulator shifts one flop an
  edge.

Running
~~~~~~~

``make scan-shift LEVEL=fec_tile`` and ``make scan-shift LEVEL=pichincha_fec``
check the placed netlists, with the top using the tile's placed netlist.
``SCAN_SHIFT_NETLIST`` picks another netlist of the level (a routed one, say).
Results go to ``build/scanshift/LEVEL``: the traced chains (``chains.txt``),
the bench, the simulation log and the table of results (``result.txt``). The
tile takes about 4 s and the top about 12 s. The self tests take 10 s and
1 minute.

Memory BIST on the netlist
--------------------------

``make bist-netlist`` runs the memory BIST of all 56 macros on the top's final
netlist (``6_final.v``), with each tile as the tile's own final netlist. The
testbench's ``mbist`` run is used as it stands, because it drives only the
ports of ``pichincha_fec`` and the netlist takes the place of the RTL. The
simulation runs in four states from an unknown start, with the kit's cell
models and the macro models of ``tb/macros``, and no delays. The check passes
when the testbench passes and every BIST result line reads done, pass and a
zero fail map. It decodes each fail map into macro names in the order of the
MBIST_STATUS register (Pichincha-FEC test access, section Data registers), and
it refuses a netlist whose macros differ from those 56 names. It exits with 2
when a netlist is missing or truncated, the simulator is missing, cannot
build, runs past 15 minutes or prints no result.

``make bist-netlist-selftest`` reads one cell of one macro as 0 (bit 37 of
word 60 of ``u_codeword_1_2``) and must fail with that macro alone in every
fail map. The cell sits above the words that the traffic ahead of the first
BIST run reads, because a bit stuck in every word let the traffic checks stop
the run before any BIST.

=============================== ======= ============================= ======
netlist                         time    fail maps                     result
=============================== ======= ============================= ======
top final (commit 93ed684)      8 s     four runs, all zero           pass
self test, ``u_codeword_1_2``   8 s     bit 42 in all four runs       fails
=============================== ======= ============================= ======

Each run takes about 1.2 GB on four threads. No unknown value reached the
status register or the traffic checks.

Flat timing
-----------

Sign-off times the top against the tile's Liberty view, so it never sees a
path inside a tile, nor an error of the view itself. ``make flat-timing``
times the whole block flat instead. The tile's final netlist
(``6_final.v``) and the top's netlist are linked as one design with the tiles
kept as modules, the tile's extracted wires (``6_final.spef``) are read once
for each of ``u_tile0`` to ``u_tile7``, and the top's own wires come from its
SPEF. The run is made in each of the four modes of ``TIMING_MODE`` (full,
lowpower, shift, mbist), with setup and hold at SS and hold at FF, one corner
a session. The SRAMs keep their typical view with the 10% derate of the
constraints.

Until the top is routed, its netlist is the placed one (``2_place.v``) and
its wires are estimated from the placement of ``2_place.odb``. The top then
has no clock tree either. Its clock nets are taken as ideal, and every clock
pin of the top is given the mean insertion delay of the tiles' trees at that
corner (231.5 ps at SS, 140.2 ps at FF), since the top's tree will be
balanced to it. The constraints are read again with that arrival, so the port
budgets count from it as they will after the tree. The tiles' trees are
propagated from their clock pins on. Once ``6_final.v`` and ``6_final.spef``
of the top exist, the target reads them and propagates the whole tree.

Each run writes ``build/flat/MODE_CORNER.rpt`` (for example
``full_slow.rpt``) with the worst slack and the TNS of the whole block, the
worst slack of paths from and to tile registers, of paths from a tile to the
top and from the top to a tile, and the worst endpoints of each kind.
``scripts/flat_timing_summary.py`` then prints one table. The target fails
when:

- a slack is negative in any mode and corner,
- more than 1% of the nets lack parasitics or have them only in part,
- an input file is missing, or a run stops,
- a report is missing or cannot be read.

Results on the routed top after its ECO stage (layout of commit 16a0243,
timed with the constraints of 4d7e908, with
the SRAM and tile power grids and the test modes read without the last
mode's constants) and the tile as signed off, slacks in ps. The tile columns
compare with the tile's sign-off of the same layout (+41.6 setup at SS,
+10.9 hold at FF); the summary script still prints the older figures in its
heading.

======== ====== ========= ========= ======== ======== ============ ============ ===========
mode     corner setup WNS setup TNS hold WNS hold TNS tile setup   tile hold    across edge
======== ====== ========= ========= ======== ======== ============ ============ ===========
full     SS     30.8      0.0       25.0     0.0      30.8         25.0         63.6
full     FF     \-        \-        11.0     0.0      \-           11.0         42.4
lowpower SS     30.8      0.0       25.0     0.0      30.8         25.0         63.6
lowpower FF     \-        \-        11.0     0.0      \-           11.0         42.4
shift    SS     320.9     0.0       25.0     0.0      9030.8       25.0         124.6
shift    FF     \-        \-        11.0     0.0      \-           11.0         42.4
mbist    SS     30.8      0.0       25.0     0.0      30.8         25.0         63.6
mbist    FF     \-        \-        11.0     0.0      \-           11.0         42.4
======== ====== ========= ========= ======== ======== ============ ============ ===========

The block passes flat in every mode (``FLAT TIMING PASS``, 2 minutes 10
seconds). The worst setup and hold of the whole block are now inside the
tiles. On the layout of commit 93ed684 it had failed on the top's own paths:
setup by 7.9 ps at ``scan_out[9]`` in full and mbist, through tile 4's clamp,
and hold by up to 20.1 ps at FF in shift and mbist at the codeword macros'
enables, which the flow's hold repair had read as met. The constraints now
leave scan_out untimed outside shift and give scan_in a second cycle for
setup there, and the flow times each test mode without the last mode's case
analysis
(the reasons stand in ``constraints/pichincha_fec.sdc`` and
``flow/pichincha_fec/stage_procs.tcl``). On the placed
top (earlier record) setup had missed by 52.5 ps at ``scan_out[7]``, whose
chain then ended in tile 3.

Inside the tiles, flat timing reads 30.8 ps of setup at SS against the
tile's own sign-off figure of 41.6 ps, and 11.0 ps of hold at FF against
10.9 ps. Where the 10.8 ps of setup go (timer, extraction or the
hierarchy) was not analysed on this layout.

The check was seen to fail on bad inputs:

=================================================== ======================================
input                                               result
=================================================== ======================================
tile SPEF of another design (the top's estimate)    the SPEF read stops, no report
tile SPEF of another run of the tile                4.90% of the nets lack parasitics
top SPEF from an earlier placement of the top       2.4% of the nets lack parasitics
tile SPEF missing                                   the run stops, no report
report cut short                                    the report cannot be read
=================================================== ======================================

Not covered yet: paths between a tile and a port of the top that pass no top
register (they count in the block's worst slack, not in the crossing
columns).

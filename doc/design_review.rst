Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, in two rounds, and its change for release 1.1 in a
third. Each row gives the failing case they
showed, its severity, what the design does about it and the test or run that
covers it. Run names are the testbench runs of ``Pichincha-FEC verification``,
and model tests are in ``tests/``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Windows starting every 32 cycles all fell on one phase of the four-way
       interleave; moving three of them by one to three cycles let the last
       flips of a phase-3 window land after word 0 was read, or broke the
       192-word ring.
     - serious
     - Turns at X + 42 + (F mod 4) + 4i, fold writes done by X + 40, three
       lane stages, word 0 read 188 cycles after its write, latency 190.
     - runs workload and review (four consecutive windows with errors decoded
       in the last turn of each phase); model invariants on the ring and flip
       deadlines; RTL assertion on the ring
   * - 2
     - The extended parity position 255 could never be corrected; three errors
       at A[127][5], A[127][50] and A[127][90] failed the window.
     - serious
     - Standard extended-BCH decoding, clean needs P = 0.
     - model tests and run review: an error at 255 alone, with one BCH error,
       and the three-error case
   * - 3
     - One pending register per bank blocked every decode with two deltas to
       one bank; errors at A[10][3], A[10][35], A[42][3] and A[42][35] were
       never corrected.
     - serious
     - A pending register carries a whole word's update; a decode that needs
       two words of one bank is withdrawn and counted.
     - model tests and run review: the square decodes; a k and k + 64 case
       shows a withdrawal, then success
   * - 4
     - A held second entry, or an iteration order that changed, let a component
       be read before its own anchor landed, repeat its correction and lock two
       bits.
     - serious
     - Both entries of every word read are decoded in the turn, components keep
       their step in every iteration, the own check reads the mirror, and
       same-turn conflicts are settled by component number.
     - model invariant (no bit flipped twice) on every run; run review (commit
       then read in the next turn)
   * - 5
     - RMW-first priority on a bank's write port starved fold writes; with input
       bits 5, 133, 261 and 389 stuck, the next window decoded the syndromes of
       the window eight frames earlier.
     - serious
     - Fold writes at fixed offsets 6 and 8 of every frame; admission never
       places an RMW write there; anchors live in the mirror only.
     - run stuck; RTL and model assertions that no RMW write meets a fold write
   * - 6
     - Codeword flip queues had no backpressure; at 5% BER on bits 0 to 63 the
       queues grew and flips landed after their word was read and rewritten.
     - serious
     - No queue: the flip crossbar delivers only in each macro's RMW slots,
       one register per macro per tile, and the schedule lands every flip
       before its word is read.
     - run stuck (burst on one 64-bit column); model invariant that every flip
       lands before readout
   * - 7
     - The clamp enable was a scan flop, so shifting it closed the clamps and
       forced zeros into chains 8 to 15.
     - serious
     - Clamps forced open while test_mode is high; case analysis in shift mode.
     - scan shift simulation through all 16 chains with that register toggling
   * - 8
     - The delta loop as tabled added up to 16 cycles and wrote at the re-read
       edge.
     - serious
     - Loop counted in edges, three lane stages, last RMW write at E14.
     - tile RTL assertion and model invariant (every delta written by E14);
       timing report of the tile 4 to bank group 3 path
   * - 9
     - About 1,100 tile pins do not fit one 85 um edge on M4.
     - serious
     - All 1,154 pins on the edge facing the centre, on M4, one on every
       second free track, since the tile grew to 118.5 um. The fold pins first
       stood on the north edge, where the top's detailed route did not close.
     - floorplan check script (pin edges, layers and counts)
   * - 10
     - The top's units count to 25,000 to 35,000 cells before hold buffers
       against 20,000, and 50 ps of hold on about 6,700 macro inputs could add
       thousands of buffers.
     - serious
     - The first synthesis sets the planned size; macros clocked slightly
       early.
     - first synthesis cell count by unit in the run records; hold buffer count
       after the clock tree
   * - 11
     - The IR split of 1.8% and 0.6% left no margin at the top, where the centre
       column runs near 1.9 W/mm2 at 1.25 times the peak.
     - moderate
     - Top 2.0%, tile 0.4%; bumps as pad-sized sources on the straps; each
       rail's bumps 50 um apart.
     - sign-off IR at both levels; own check of the summed drop on both rails
   * - 12
     - Three lanes give three iterations in low-power mode against four, and
       five lanes break the delta loop.
     - moderate
     - LANES fixed at 4.
     - run lowpower (four iterations per window, latency unchanged)
   * - 13
     - The power handshake never waited for pwr_sw_good to fall, and an
       unexpected fall had no path to close the clamps.
     - moderate
     - Four-phase handshake with a minimum off time; the off time also ends
       when the regulator keeps the supply on, so the controller never waits
       for a fall; an unexpected fall closes the clamps and is counted.
     - runs lowpower (exit soon after entry, and with ``VDD_SW`` left on) and
       powerfault (also a dip with ``VDD_SW`` left on); the power control
       unit bench
   * - 14
     - A decode that needs two words of one bank can be withdrawn in every
       iteration when both crossing components stall too.
     - moderate
     - Accepted as defined behaviour, modelled and counted.
     - model run at the threshold reports the withdrawal rate; see second
       round, case 4

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Errors A[0][32] and A[32][0] alone: components 0 and 32 share a word and
       always decode in the same turn; under row and column priority both are
       held back in every iteration.
     - serious
     - Hold-back by component number: in even iterations a flip that crosses a
       lower-numbered same-turn component is held back, in odd iterations a
       higher-numbered one.
     - model test of the pair; run review
   * - 2
     - In low-power mode an iteration is one frame, so a delta whose only slot
       meets a reserved fold-write cycle is withdrawn in every iteration; the
       single error A[22][54] stays.
     - serious
     - The frame number is added to the delta crossbar's slot function, so the
       blocked slot moves every frame, and the hold-back priority changes every
       second iteration, so each owner's two tries are one frame apart. With
       the frame term alone, six single errors such as A[16][17] still failed,
       because two tries two frames apart met offset 8 and then offset 6.
     - model test: every single-bit error corrected in both modes; run lowpower
   * - 3
     - Four errors in row 0 that miscorrect in the first turn make component 0
       an anchor that vetoes the repair of its own errors.
     - moderate
     - None yet: listed in the specification as a known limitation.
     - model test kept as an expected failure with the reason
   * - 4
     - Errors A[0][1], A[0][65], A[64][1] and A[64][65]: every one of the four
       decodes needs two words of one bank and is withdrawn forever.
     - moderate
     - None yet: listed in the specification as a known limitation.
     - model test kept as an expected failure with the reason
   * - 5
     - Found by the reference model while checking case 4: a crossed pair
       A[a][b] and A[b][a] with a and b equal modulo 12 in one half needs two
       words of one codeword macro for both owners, so neither is admitted
       (A[0][12] and A[12][0]; 280 such pairs a window).
     - moderate
     - None yet: listed in the specification as a known limitation.
     - model test kept as an expected failure with the reason

Third round: release 1.1
------------------------

The rows cover the change that admits decodes whose two flips need two words
of one codeword macro (Pichincha-FEC specification, section Release 1.1:
two-flip decodes). Release 1.1 bench runs are those of
``tests/cases/release11``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - A second delta slot comes 8 edges after the first, and the send window
       E5 to E12 is 8 edges wide, so a second write would meet E14 in about 2%
       of tries. The corner quadruple A[0][1], A[0][65], A[64][1], A[64][65]
       is never corrected in full mode.
     - serious
     - Deltas stay as in release 1.0. The bank-type quadruples stay, recounted
       (198,136), and the corner quadruple stays a strict expected failure in
       full mode.
     - model search (make release11-patterns); model tests of the corner
       quadruple as strict expected failures
   * - 16
     - The macro's own flip register is free at its send edge S1, and its next
       slot for the tile is S1 + 12, the second register's. Crossed pair
       A[0][12], A[12][0] plus A[72][3] in the next turn: both flips drive
       port 0 at one edge, and the ORed port flips a wrong bit.
     - serious
     - While the second register holds a flip for macro m, the flip register of
       m counts as busy.
     - run review of release 1.1 (that case in both modes); the model's check
       of one flip a port and edge, seen to fire with the rule removed; RTL
       assertion ``a_one_flip`` in every release 1.1 bench run, which fired in
       the two-flip run on a copy of the RTL without the rule
   * - 17
     - A second flip can be written up to X + 199, but the top stops serving
       tiles 4 to 7 after X + 189 on low-power entry and on a power fault.
     - serious
     - A second flip is admitted in turns 0 to 28 only, which writes it by
       X + 187. This is stricter than a test of each flip's send edge; over the
       crossed pairs and triangles at 24 frame numbers both rules gave the same
       results.
     - run review of release 1.1 (a turn-28 decode written at X + 187 and a
       turn-31 decode withdrawn, each just before low-power entry); the model's
       check that every second flip is written by X + 187
   * - 18
     - One shared second register: five crossed pairs in one tile's components,
       such as (0,12), (32,44), (1,13), (33,45), (2,14), leave some pairs
       uncorrected. Each pair alone is corrected.
     - moderate
     - Accepted and listed as a known limitation. The register goes to the
       first lane of a turn whose component is not an anchor and needs it.
     - model tests (strict expected failure with its reason); run review of
       release 1.1
   * - 19
     - Re-placing the resynthesised flip-port and admission cones is not an
       incremental ECO.
     - moderate
     - The ECO keeps those cones and inserts only the new registers and their
       terms, at nets of the released netlist proven to carry the RTL's
       signals. Released cells keep their places.
     - sign-off of the 1.1 tile: frozen (cells added, removed, moved,
       resized), equiv, rtl, slack (run record Release 1.1 tile ECO)

Release 1.2
===========

Release 1.2 mends the power sequencer in the top. In OFF_WAIT it waited only
for ``pwr_sw_good`` to stay low for 64 edges, so a regulator that keeps
``VDD_SW`` on after ``pwr_sw_req`` falls, which the integration notes allow,
held the block in low-power mode until ``rst_n``. Two cases showed it on both
earlier releases: low power requested and withdrawn with the supply left on,
and a two-cycle dip of ``pwr_sw_good`` in FULL that the regulator does not
follow. The sequencer now goes to OFF after 64 edges at either level of the
synchronized ``pwr_sw_good`` (Pichincha-FEC power control, section Supply
left on), and from OFF raises the request again when low power is not
wanted.

Tests
-----

Each new test was run on the sequencer before the change and failed there.

===================================== ============================ ============================
test                                  before the change            after
===================================== ============================ ============================
power control unit bench, both        89 of 126 checks pass, 37    126 of 126, four-state
cases with ``pwr_sw_good`` left high  fail (all in the new part)   simulator and Verilator,
                                                                   seeds 1 to 40
top-level bench, run lowpower         BENCH FAIL (20 errors), both pass, both tile releases
(case 1 at its end)                   tile releases
top-level bench, run powerfault       BENCH FAIL (20 errors), both pass, both tile releases
(case 2 at its end)                   tile releases
reference model tests                 16 of 18 fail                18 pass
===================================== ============================ ============================

The first errors of the bench on the old RTL::

    monitor: cycle 2534: status: power state 5, sequence gives 6
    expected: cycle 2634: valid/sow/status/req 1000, wanted 1001
    monitor: cycle 1430: pwr_sw_req 0, the power sequence gives 1

Layout
------

The top's RTL changed, so the top was laid out again from synthesis with its
own stage scripts and the release 1.1 tile's views (level
``pichincha_fec_release12``). The tile keeps release 1.1's layout, the ECO of
the release 1.0 tile, which the whole run rebuilds. Each layout below took
about four minutes on four threads, and the checks named ran on it.

============================== ============================================= =================================
layout                         what sign-off found                           change that followed
============================== ============================================= =================================
first (commit 20b40b7)         crossings: 1,464 crossings between core_clk   the clock tree stage takes SRAM
                               and tck at codeword macro ``u_codeword_2_4``, clock buffers only from leaves of
                               whose clock buffer hung on a leaf of the      the SRAMs' own clock net
                               TAP's tck tree, the nearest leaf
second (commit 3caad6b)        crossings pass; electrical: ``trst_n`` meets  the stage puts back a buffer on
                               the TAP reset synchronizer with no buffer;    any input port that repair left
                               setup repair had removed its port buffer      bare, and keeps it
third (commit ce33043)         crossings, electrical and slack pass          none
============================== ============================================= =================================

The router's own figures at the final stage of the third layout: setup
+39.2 ps, hold +22.6 ps, no detailed-route violation. Its LEF, bump map and
pin list equal release 1.1's apart from the generator line.

Whole run
---------

Commit ce33043 was cloned into an empty folder, with ``build/`` linked to an
empty folder, and built and signed off there by one ``make signoff``, started
at 18:58. ``signoff`` was 1.6d.

============================= ===================================================
flows                         19 min: the release 1.0 tile, the ECO and the
                              new top, to GDS and views; the top's final DEF
                              and views have the same bytes as the layout
                              above
``fec_tile_release11``        **SIGNOFF PASS**: 26 checks passed; n/a: lock,
                              macros, antenna, rebuilt, levels, goals, faults,
                              record; about 1 h, beside a release run of the
                              same tile
``pichincha_fec_release12``   not ended: at 23:13, when the session had to
                              stop (which ends the run), 26 checks had
                              passed, frozen and antenna were n/a, mutants
                              open (an error, below); drc, levels, goals,
                              faults and record were still running, drc at
                              274 of 448 windows
============================= ===================================================

Figures of the tile, the same as release 1.1's: setup +39.511 ps (SS), hold
+9.071 ps (FF), 18.23 mW, 50,725 cells synthesized; mutants 28 of 30 and 15
of 20. Of the top, from the check reports in the run's folder: setup +45.4
ps at SS in full, lowpower and mbist (+409.3 ps in shift), hold +21.8 ps at
FF in every mode; static drop at the workload VDD 1.55%, VDD_SW 0.83%, VSS
1.59%; 53,038 cells synthesized; equiv, rtl, crossings (13 items), gatesim
(24 items), bench (16 items), coverage, electrical (25 items), lvs, power and
ir passed.

The clone's parent folder did not hold the specification's lock, so the
tile's lock check had nothing to compare. The lock was linked before the
top's sign-off started, whose lock check passed, and ``signoff run
signoff/fec_tile_release11.toml --only lock`` on the same clone then passed
too.

The top's mutant check ended in an error::

    ERROR mutants      0 of 1 items passed, 2412 s
            error run: the bench does not build: %Error: Verilator threw signal 9.

A watcher of ours raised the ``oom_score_adj`` of every process whose
command line named the check's folder, so that the kernel would end the
check's netlist steps before the sign-off itself, as in earlier runs. The
pattern also took the bench build of the mutated design, and when the 47 GB
filled up the kernel ended that build and one netlist step. The check alone
(``make mutants-top``, ``-j 1``, beside the run) then gave the usual result:
25 of 30 caught over all modules and 15 of 20 in control logic, with the
survivors 2, 7, 10, 19 and 27 of release 1.0's draw and the control
survivors 99, 103, 105, 108 and 109, which are release 1.0's 98, 102, 103,
105 and 106 under new numbers; its netlist step was ended by the kernel too.
Four mutants fell in ``fec_power_control`` and all four were caught.

A release run of the tile (``signoff run --release``) was started beside the
whole run's tile sign-off and stopped after 50 minutes, before its end, to
leave the machine to the whole run; every check it had finished passed. No
release run was made for release 1.2.

DRC of the top took 80 minutes for its first 62 windows while the mutant
check and the own checks shared the machine, about a third of release 1.1's
rate. With the machine to itself it ran at about 3.5 windows a minute,
which would have ended drc near midnight, after the session's last landing
time.

Own checks
----------

Run by hand on the whole run's build, in two streams, while the top's DRC
went on (the whole run runs them again after the top's sign-off):

========================================= =========================================
check                                     result
========================================= =========================================
check, mode-constraints (both levels)     pass
worst-endpoints (both levels)             pass
scan-shift (both levels)                  pass: 8 chains of the tile (8,373
                                          flops), 16 of the top (76,698 flops)
x-checks                                  pass
vt-share                                  pass, SLVT 0.00%
bist-netlist                              pass, 56 macros in 4 BIST runs
ir-maps, power-intent and its self test   pass
abstract-check and its self test          pass: 4,136 arcs held, within 0.52 ps
mutant-proofs and its self test           pass (survivors 2, 10, 27)
mutant-invariants and its self test       pass
anchor-flag-fanout and its self test      pass
mode-constraints self test (top)          pass
picture (both levels)                     pass, committed
flat-timing                               **FAIL**, below
ir-sum                                    not run: it reads the top's
                                          report, which the run had not
                                          written
========================================= =========================================

Flat timing::

        mode  corner  setup WNS  hold WNS  tile setup (vs +39.5)  tile hold (vs +9.1 at FF)  across edge
        full    slow       10.7      31.0           27.6 (-11.9)                       31.0         40.1
       shift    fast          -       2.9                      -                 9.7 (+0.6)         38.2
    full_slow: setup worst slack 10.7 ps, under +25 ps
    shift_fast: hold worst slack 2.9 ps, under +5 ps

The setup miss is the output ``pwr_sw_req`` (required 1,010.06 ps, arrival
999.37 ps in full, lowpower and mbist), and the hold miss is ``in_data`` into
``u_input_stage.word_data[362]`` in shift (+2.87 ps; the next nine are +6.0
to +6.5 ps). Both are port paths of the new top layout. Sign-off's slack
check times ports with its own budgets and drivers and passed every mode on
the same layout, with neither path among its worst.

The setup path in full flat timing at SS: the constraints measure the port
budget from a register at the mean clock arrival, which in the flat netlist,
tiles included, is a register of tile 6 clocked at 517 ps. The
``pwr_sw_req`` register is clocked at 628 ps, through ten levels of the top's
tree, and its path to the pin on the south edge takes another 371 ps (106 ps
clock to output and four buffers), so it arrives at 999 ps against 1,010 ps
required::

       3.76  628.31 ^ u_power_control.pwr_sw_req$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_R)
     105.80  734.11 v u_power_control.pwr_sw_req$_SDFFE_PP1P_/QN (SDFHx1_ASAP7_75t_R)
      60.06  998.77 ^ output82664/Y (BUFx2_ASAP7_75t_L)
       2.31 1517.03 ^ u_tile6/g_lane[2].u_lane.word_e3[0][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -500.00 1010.06   output external delay
              10.69   slack (MET)

The register placed far from its pin, and the top's deep tree to it, are
what the next layout can change. The item stands in
``signoff/pending`` under flat-timing; the next layout run should keep more
margin on those ports.

Release 1.1's frozen row, tried again
--------------------------------------

In a clone of its own, the release 1.0 levels, the tile's ECO and the
release 1.1 top's level were built again, and ``signoff run
signoff/pichincha_fec_release11.toml --only frozen`` gave the same outcome
with ``signoff`` 1.6d::

    OPEN  frozen       0 of 1 items passed, 33 s
            error run: frozen.start is the final layout itself

The clone was meant to be at tag ``v1.1``, but the tag was missing from the
repository when it was made, and its checkout left the clone at commit
ce33043, then the head of main; this was seen only on 26 December. The
levels were therefore built from that commit's tree, whose top RTL is
release 1.2's. The check stops on the start and final DEF having the same
bytes, which the release 1.1 top's level gives by construction in either
tree, but the run is not one of the tag. It was tried again on 26 December
on the same build, with the same ``signoff`` 1.6d and the same outcome.

Port paths of the top: the ECO stage (commit 31ffb74)
------------------------------------------------------

The two flat-timing misses above were traced first, with the tiles as
netlists and the top's tree propagated, by the mean clock arrival of each
group of registers on the layout of commit ce33043 (every eighth tile
register, every top register)::

    corner  tile registers (mean, min-max)  top registers (mean, min-max)
    SS      545.6 ps (502.8-610.8)          588.0 ps (570.1-628.4)
    FF      339.1 ps (306.3-396.1)          371.4 ps (360.0-400.3)

The constraints take the port budgets from the register nearest the mean of
all registers. Flat, that is a tile register; in the layout and in
sign-off, which read the tile as its view, it is a register of the top,
32 ps later at FF and 42 ps at SS. That gap took the ``in_data`` hold in
shift from the layout's margin to +2.9 ps flat.

A first try held the ``pwr_sw_req`` register in a region at the core's edge
under its pin from the pins stage on. It met flat timing on that port
(+198 ps), but the new placement gave a clock tree 30 ps later at the top's
registers (mean 618.9 ps at SS), and the final stage's setup fell from +39.2
to +4.3 ps, on ``in_sow`` into the input stage. It was dropped.

The second try worked on the routed database instead, in the ECO stage, so
that every stage up to route stayed as it was (their DEFs have the same
bytes as commit ce33043's):

- the register of ``pwr_sw_req`` and the four buffers and inverters between
  it and the port move to the core's edge beside the pin, and the register
  took its clock from the output of the nearest leaf buffer of the tree
  (81.2 um away); their nets were routed again;
- shift hold on ``in_data`` was repaired against a minimum input delay 40 ps
  earlier than the constraints give (the shift repair added 511 hold
  buffers).

On that layout: the final stage reports setup +38.4 ps and hold +21.9 ps with
no routing violation; ``make flat-timing`` passes (FLAT TIMING PASS, 3
minutes on eight threads), setup +27.6 ps (inside the tiles, as before),
hold +7.4 ps at FF in shift (``u_input_stage.word_data[249]``) and +9.7 ps
elsewhere; ``signoff run --only slack,electrical`` in a folder of its own
passed both (87 and 25 items). The top's Liberty views were written again;
its LEF, bump map and pin list did not change.

Whole run of commit 7c1642f, stopped
------------------------------------

Commit 7c1642f (the second try, with the flat-timing row taken out of
``signoff/pending``) was built and signed off by one ``make signoff`` in a
clean clone, with ``build/`` linked to an empty folder and the lock in
place, from 01:01. ``signoff`` was 1.6d. CI ran beside it on the same commit
and passed, in 2,132 s with the machine shared.

============================= ===================================================
flows                         21 min; the top's final DEF and netlist and its
                              views have the same bytes as the second try
``fec_tile_release11``        **SIGNOFF PASS**: 27 checks passed (lock among
                              them); n/a: macros, antenna, rebuilt, levels,
                              goals, faults, record; 51 min. Figures as in the
                              whole run of ce33043 above.
``pichincha_fec_release12``   **clocks FAIL**: 28 of 32 items, slew at
                              ``u_power_control.pwr_sw_req$_SDFFE_PP1P_/CLK``
                              62.023 ps at TT in every mode, where 60 are
                              allowed (1 of 9,798 clock pins); 23 other checks
                              had passed, drc was at 48 of 448 windows
                              (about one window a minute), mutants had not
                              started
============================= ===================================================

The run was stopped at 03:27 by ending its processes, since the top could
not pass and drc would not have ended within the session. The clock pin hung
on the leaf's output 81 um away was the cause.

Third try (commit 16635eb)
--------------------------

The register now gets a clock buffer of its own beside it, fed from the
input of the nearest leaf buffer, as the SRAMs are in the clock tree stage.
Done in the ECO stage, on nets whose wires had been taken away, it made that
stage's hold repair pad the scan path into the register with some 30 hold
buffers, which missed setup by 516 ps. The move (cells and buffer) now opens
the global-route stage, on the placement and tree of the earlier stages,
which are unchanged, so that the repairs of that stage and of the ECO see
the moved cells on routed estimates. The ECO stage keeps the 40 ps of extra
shift hold on ``in_data``. The final stage reports setup +40.5 ps and hold
+21.9 ps, with no routing violation; the top's Liberty views were written
again, and its LEF, bump map and pin list did not change.

Own flat timing on that layout failed, on hold at FF: ``in_data`` into
``u_input_stage.word_data[369]`` at -6.8 ps in shift and -0.9 ps in full,
lowpower and mbist, and ``word_data[366]`` at -2.7 ps in shift. Its setup
and everything else passed (setup +27.6 ps, inside the tiles). The
sign-off run started on it was stopped, since the layout had to change.

Fourth try (commit 547afe0)
---------------------------

The ECO stage now repairs ``in_data`` hold against a minimum input delay
55 ps earlier than the constraints give, in the functional view (margin 20
ps) and in shift (only what misses, margin 10 ps). The stage added 5,309
hold buffers. The final stage reports setup +32.2 ps and hold +22.2 ps, with
no routing violation. ``make flat-timing`` passes (FLAT TIMING PASS, 3.6
minutes on six threads)::

        mode  corner  setup WNS  hold WNS  tile setup (vs +39.5)  tile hold (vs +9.1 at FF)  across edge
        full    slow       27.6      31.0           27.6 (-11.9)                       31.0         41.1
        full    fast          -       9.7                      -                 9.7 (+0.6)         34.9
       shift    slow      382.7      31.0                 9027.6                       31.0        121.6
       shift    fast          -       9.7                      -                 9.7 (+0.6)         34.9

(lowpower and mbist read as full). The worst setup and hold of the block are
inside the tiles again, as on the release 1.1 top.

The sign-off run on that layout (``signoff run --only`` with every check but
drc and mutants, in its own folder) failed electrical, 21 of 25 items: one
pin, ``rebuffer626/Y``, a BUFx2 driving SRAM data inputs of bank 12, reached
0.3221 ns of slew at SS in every mode, where 0.32 is allowed. Lock, rebuilt,
size, structure, placement, design, equiv, crossings, grid, bench, rtl,
coverage, power, macros, gatesim, lvs, parasitics, slack, corners and ir had
passed; the run was stopped before clocks, constrained, sdc, exceptions and
routing had ended, since the layout had to change.

Fifth try (commit f30bffc)
--------------------------

The ECO stage's slew repair now keeps 5% in hand (``repair_design
-slew_margin 5``), which resized six cells. The final stage reports setup
+28.9 ps and hold +22.2 ps, with no routing violation. ``make flat-timing``
passes with the same figures as the fourth try (FLAT TIMING PASS; across the
tile edges +41.0 ps setup at SS and +34.9 ps hold at FF).

Own checks by hand on the fifth try's build, each ``make`` target alone
(those that read only the RTL and benches ran on this session's earlier
build, with the same RTL):

========================================= =========================================
check                                     result
========================================= =========================================
flat-timing                               pass (above)
check, mode-constraints (both levels),    pass
mode-constraints self test (top)
worst-endpoints (both levels)             pass
scan-shift (both levels)                  pass: 16 chains of the top, 76,698
                                          flops, 5,624 cycles at 10 ns
vt-share, bist-netlist                    pass
power-intent and its self test            pass
abstract-check and its self test          pass: 4,136 arcs held, within
                                          1.04 ps
picture (both levels)                     pass, committed
x-checks                                  pass (RTL)
mutant-proofs, mutant-invariants,         pass, each with its self test (RTL)
anchor-flag-fanout
ir-sum, ir-maps                           not run: they read the top's full
                                          report, which the stopped run did
                                          not write
========================================= =========================================

Sign-off of the fifth try (``signoff run --only``, every check but drc and
mutants, from 04:47 on the working build, ``-j 4``): lock, rebuilt, size,
structure, placement, design, equiv, crossings, grid, coverage, rtl, bench,
power, gatesim, macros, lvs, electrical (25 items), parasitics, slack (87
items), corners, ir and routing passed; frozen and antenna were n/a. Setup +32.3 ps
at SS in full, lowpower and mbist (+401.5 ps in shift), hold +21.9 ps at FF
in every mode. The check's logs read a static drop of 1.54% on VDD and
1.59% on VSS, and 0.00% on VDD_SW, where the layout of commit ce33043 read
0.83%; the next section gives the cause, and the whole runs below the
figures with the tiles' power. Clocks, constrained, sdc, exceptions,
levels, goals and faults had not ended when these records were written, so the clock pin of the moved register has not been judged by
sign-off on this layout.

Why the sign-off of the fifth try read 0.00% on VDD_SW
------------------------------------------------------

Sign-off counts each hardened tile in the top's power, and in its static
drop, with the power of the tile's own run, which it finds under
``build/signoff`` by the bytes of the tile's GDS. The tile's report in the
working build came from the whole run of commit 7c1642f, whose tile GDS was
streamed in that run's own clean folder. A GDS stream carries the date of
each structure, so the working build's tile GDS, of the same layout, differs
from it in 1,480 bytes, all of them dates (``cmp -l``; same size, 89,623,222
bytes; DEF, netlist, LEF and the three Liberty views equal by SHA-256). The
run therefore found no report for the tile and counted it at 0 mW: VDD_SW,
which feeds only tiles 4 to 7, read 0.00%, and the top's power and its VDD
drop left the tiles out. The same held for a first whole run of this session,
which printed the note "the power of ... fec_tile is only what Liberty and
power.macro_mw state"; it was stopped after 31 minutes. The whole runs below
read the tile from the 7c1642f run's build (``-D tile=``), which that
report was made on, and printed "each fec_tile counts with the 18.23 mW of
its own run". ``make signoff`` builds and judges both levels in one folder
and is not affected.

Whole sign-off of the fifth try
-------------------------------

Two runs of every check on the working build of commit f30bffc (the top's
layout of the release; the tile from the build of the 7c1642f whole run),
each in its own folder, with nothing else running beside them but CI, at the
lowest priority, during the first 16 minutes of the first::

    signoff run signoff/pichincha_fec_release12.toml -j 12 \
        -D tile=BUILD_OF_7c1642f/flow/fec_tile_release11 --out build/signoff/release12-whole

(``BUILD_OF_7c1642f`` stands for the build folder of that whole run.)

The first (-j 12, 6,526 s) passed 29 checks and failed one, record, since
``runs/signoff.csv`` had no row for the level: that row is written by a run
with ``--record``. The second, the same command at ``-j 14`` with
``--record``, is the release's run:

    SIGNOFF OPEN pichincha_fec_release12 (not signed off): 29 passed;
    open: mutants; not applicable: frozen, antenna, faults, record
    exit 0 after 5233 s

Lock, rebuilt, size, structure, placement, design, equiv, crossings, grid,
coverage, rtl, bench, gatesim, macros, lvs, electrical, parasitics, slack,
corners, power, ir, exceptions, clocks, constrained, sdc, routing, drc,
levels and goals passed; record wrote its 17 figures to ``runs/signoff.csv``.
The figures, the same in both runs:

=============================== =============================================
figure                          value
=============================== =============================================
setup slack, SS                 +32.3 ps in full, lowpower and mbist; +401.5
                                ps in shift
hold slack, FF                  +21.9 ps in every mode
clock slew, worst pin           44.0 ps (limit 60; the moved ``pwr_sw_req``
                                register no longer the worst)
clock skew (the run's figure)   42.6 ps
power at the workload, TT       546 mW, each tile at the 18.23 mW of its own
                                run
static drop                     VDD 1.55%, VSS 1.59%, VDD_SW 0.83% (limit 2%)
drc                             0 violations on 448 of 2,236 windows (the
                                kit's deck; 460,603 markers in 16 rules that
                                stock blocks break too, which sign-off does
                                not judge); the check ended 5,216 s into the
                                run, its windows running from 09:41 to 10:36
synthesized cells               52,974 (tiles excluded)
die area                        218,822 um2
=============================== =============================================

The mutant check ran at ``-j 12`` and ``-j 14`` inside these runs: the
kernel ended its search's and its proof's netlist steps (about 25 GB each)
once they ran side by side, as recorded for release 1.0, so its row stays a
``tool:`` row. Its survivors are the five of every release (2, 7, 10, 19,
27), with 25 of 30 caught.

The exceptions check notes that the multicycle path on ``scan_in`` and the
false path to ``scan_out`` outside shift (constraints of the top, scan
section) are not proved by sign-off; the constraints give their proof
(sign-off's equivalence with ``scan_en`` at 0, and the RTL reads ``scan_in``
only at the tiles' ports, which the tile leaves unread).

``make ir-sum`` on these reports (the tile's from the 7c1642f run)::

    rail       top %  tile %   sum %  x1.25 %  limit %  result
    VDD        1.548   0.313   1.861    2.327     3.00  pass
    VDD_SW     0.833   0.313   1.146    1.433     3.00  pass
    ir_sum: PASS: both rails within 3% at 1.25 times the peak workload

``make ir-maps`` drew the top's drop maps again from this run (the VDD_SW
map came out with the same bytes as before). With these two, every own check
has passed on the release's build (table above).

``tool:`` rows tried again
--------------------------

With sign-off still at 1.6d, release 1.1's frozen row was run again on the
build of section Release 1.1's frozen row, tried again (made from commit
ce33043's tree, not from the tag): it stopped with the same message,
"frozen.start is the final layout itself".
The top's mutant check ran again inside both whole runs above, with the
outcome its row gives. Both rows stand.

CI with three chains side by side
---------------------------------

``.ci/run`` on a clean clone of commit 9537326, with an empty HOME, passed in
1,301 s. A tile sign-off run at ``-j 3`` shared the machine with it
throughout. The same CI, run in the serial order at commit 7c1642f, took
2,132 s beside a whole sign-off run. In the log, the RTL chain (model tests
and sign-off's RTL checks of both levels) ended about 16 minutes in; the
layout chain, from the release 1.0 tile to the top's placement and the
checks that read them, set the total.

Release runs
------------

``signoff run --release`` applies the release bars, under which an open item
fails. The tile's, on the build of the 7c1642f whole run (``-D results=``),
at ``-j 3``, beside CI and then beside the top's release run::

    SIGNOFF PASS fec_tile_release11: 28 passed; not applicable: macros,
    antenna, rebuilt, levels, goals, faults
    exit 0 after 5671 s

with the figures of its whole run (setup +39.5 ps, hold +9.1 ps, 18.235 mW;
drc on 36 of 144 windows; mutants passed, record passed on its 17 figures).
The top's release run, on the same builds as its whole run, at ``-j 11``::

    SIGNOFF FAIL pichincha_fec_release12 (not signed off): 30 passed;
    failed: mutants; not applicable: frozen, antenna, faults
    exit 1 after 6679 s

It failed only mutants, as the release bars' rule gives for the open item;
drc, record (19 figures) and every other check passed, with the figures of
the whole run.

Release 1.1
===========

Commit 2f0ac80 was cloned into an empty folder, with ``build/`` linked to an
empty folder and the specification's lock visible, and built and signed off
there by one ``make signoff``. With ``RELEASE`` at its default of 1.1 it
builds the release 1.0 tile and top, the tile's ECO stages
(``LEVEL=fec_tile_release11``) and the top's final stage with the new tile
(``LEVEL=pichincha_fec_release11``), and signs off the two release 1.1 levels
with ``--record`` and every own check. The release 1.0 levels are not signed
off again: their verdicts are those of run record ``Release 1.0``.
``signoff`` was 1.6d.

Whole run
---------

============================= ===================================================
commit                        2f0ac80
command                       ``make signoff`` (``RELEASE`` 1.1, ``SIGNOFF_FLAGS``
                              = ``--record``)
wall time                     2 h 53 min 22 s (10,402 s), exit 2: one own check
                              failed (ir-sum, below)
flows                         0 h 11 min: both release 1.0 levels to GDS and
                              views, the ECO, and the 1.1 top
``fec_tile_release11``        **SIGNOFF PASS**: 27 checks passed; n/a: macros,
                              antenna, rebuilt, levels, goals, faults, record
                              (figures written); 33 min
``pichincha_fec_release11``   **SIGNOFF OPEN**: 29 checks passed, open: mutants
                              and frozen (both ``tool:`` rows of the pending
                              list); n/a: antenna, faults, record (figures
                              written); 1 h 50 min, drc alone 6,581 s
own checks                    28 of 29 passed; ir-sum failed (``signoff
                              summary`` of the run)
runs/signoff.csv              the 1.1 top's figures added by ``--record``; the
                              1.1 tile's figures the same as before
============================= ===================================================

Figures of the run: tile setup +39.511 ps (SS), hold +9.071 ps (FF), 18.24
mW, 50,725 cells synthesized; the ECO's frozen figures: 1,163 cells added,
none removed or moved, 87 resized (threshold swaps), 26,201 nets rerouted.
Top: setup +41.974 ps, hold +16.039 ps, 545.54 mW (each tile counted with the
18.23 mW of its own run), die 218,822 um2; static drop at the workload: VDD
1.548% (u_bank_5), VDD_SW 0.833% (u_tile6), VSS 1.593% (u_bank_28); tile
VDD 0.313%, VSS 0.299%. Flat timing: setup +27.6 ps and hold +9.7 ps in
every mode, both inside the tiles. The top's abstract check: 4,136 arcs held,
within 0.91 ps. DRC ran on 448 of the top's 2,236 windows and 36 of the
tile's 144, as sign-off samples them. The top's mutant draw over all modules
is release 1.0's (two mutants on lines that the patch moved), with the same
five survivors (Pichincha-FEC verification, section Sign-off mutants).

The own check ir-sum failed because the make target passed the script
release 1.0's workload run (``test=workload``), where release 1.1's is
``test=workload,cases=release11``, and the script refused the report, as it
must. Commit 22cbdd8 passes the release's run. On the same build it then
gave VDD 2.326% and VDD_SW 1.433% at 1.25 times the peak (limit 3%), PASS.
No whole run followed that commit.

The memory of the top's sign-off: its mutant check starts a proof's and a
search's netlist step side by side (21 and 25 GB here), and the kernel ended
both, as in every whole run of release 1.0. The run's own process stayed
(17 GB).

Excerpt of the top's report (``build/signoff/pichincha_fec_release11``):

::

    OPEN  mutants      1 of 2 items passed, 4227 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: yosys exited with -9
    PASS  drc          3 of 3 items passed, 6581 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN pichincha_fec_release11 (not signed off): 29 passed; open: mutants, frozen;
        not applicable: antenna, faults, record

Release runs
------------

Both ran on the build of the first whole run below (commit 447a0d4), whose
final DEFs, netlists, SPEFs and views have the same bytes as this run's, and
whose tile GDS is the same layout (KLayout's layout comparison).

=========================== ============================================== ================
level                       verdict                                        wall time
=========================== ============================================== ================
``fec_tile_release11``      **SIGNOFF PASS**: 28 checks passed (record     30 min 50 s
                            compared, 17 of 17 figures)
``pichincha_fec_release11`` **SIGNOFF FAIL**: 30 checks passed (record     1 h 40 min 43 s
                            compared, 19 of 19 figures); failed: mutants
                            and frozen, the items on the pending list
=========================== ============================================== ================

The release bars fail any item that stands on the pending list; every other
check of both levels passed.

Hand-off package
----------------

``make handoff HANDOFF_FLAGS=--allow-open`` on the whole run's build, after
the run records and pictures were committed (1988d18), took 29 s and wrote 53
files (1.1 GB) to ``build/handoff/1.1`` with ``MANIFEST.tsv``: the same kinds
of file as release 1.0's package, each from the release 1.1 levels' runs
(``fec_tile_release11 PASS`` and ``pichincha_fec_release11 OPEN``).

A first whole run
-----------------

A whole run of commit 447a0d4 (the same design; 2f0ac80 changes only the CI
target) reached the top's sign-off, whose own process the kernel ended 18
minutes in, when the tile's release run shared the machine with it (the top's
sign-off alone took 30 to 45 GB). Its tile sign-off passed with the same
figures, and its layouts are those of the whole run above byte for byte (the
tile's final DEF, netlist, SPEF, LEF and Liberty views, and the top's DEF and
views, by SHA-256). The tile's release run ran on that build.

Found on the way
----------------

- The bench allows twelve runs. With the two-flip run as a thirteenth, the
  top's design check failed, so the two-flip decodes moved into the review
  run of release 1.1 (Pichincha-FEC reference model, section Release 1.1
  admission).
- The frozen check stops with "frozen.start is the final layout itself" when
  the start DEF has the same bytes as the final one, which is the case for the
  1.1 top. It stands on the pending list as a ``tool:`` row, and
  ``make same-layout`` compares both DEFs and both final netlists byte for
  byte (its self test moves one cell by one database unit).
- The four-state reset check found the second flip register's fields and the
  late-turn flag unknown after reset. They are data registers, read only
  while a reset flag is set, and are listed as such.

Memory
------

The machine's 47 GB were full at 05:36 and 05:41, when the whole run's top
mutant check ran its proof's and search's netlist steps side by side (21 and
25 GB), and again at 06:12 to 06:15, when the top's release run, started
beside the whole run's top sign-off in its last hour, ran its own. Each time
the kernel ended the netlist steps, whose ``oom_score_adj`` had been raised
to 1000 so that they went first, and both sign-off processes stayed. The
whole run's peak was 46.7 GB.

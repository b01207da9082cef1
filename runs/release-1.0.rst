Release 1.0
===========

Commit 3f33d3c was cloned into an empty folder, with ``build/`` linked to an
empty folder and the specification's lock visible, and built and signed off
there by one ``make signoff``. The release runs (``signoff run --release``)
of both levels then ran on the same build, each with its own ``--out``, and
``make handoff HANDOFF_FLAGS=--allow-open`` collected the package from the
whole run's reports. ``signoff`` was 1.6d.

Whole run
---------

============================= ===================================================
commit                        3f33d3c
command                       ``make signoff`` (``SIGNOFF_FLAGS`` = ``--record``)
wall time                     2 h 56 min 58 s (10,618 s), exit 0
memory                        the machine's 47 GB were full twice, at the
                              survivor proofs of the mutant checks; the kernel
                              ended those proof processes (exit -9), as in the
                              whole runs before. The release runs shared the
                              machine from 0 h 33 min on, and the same run at
                              3baaf41, alone, took 2 h 37 min with a peak of
                              46.5 GB
``fec_tile``                  **SIGNOFF PASS**: 26 checks passed; n/a: frozen,
                              macros, antenna, rebuilt, levels, goals, faults,
                              record (figures written)
``pichincha_fec``             **SIGNOFF OPEN**: 29 checks passed, mutants open
                              (25 of 30 caught, 26 needed); n/a: frozen,
                              antenna, faults, record (figures written)
own checks                    all 22 passed (``signoff summary`` of the run)
runs/signoff.csv              rewritten by ``--record`` with the same figures
                              as before (the clone stayed clean)
============================= ===================================================

Figures of the run: tile setup +52.965 ps (SS), hold +10.208 ps (FF), 17.84
mW; top setup +57.123 ps, hold +16.039 ps, 542.43 mW, die 218,822 um2; static
drop at the workload, top: VDD 1.548% (u_bank_5), VDD_SW 0.815% (u_tile6),
VSS 1.593% (u_bank_28); tile: VDD 0.307%, VSS 0.293%; summed at 1.25 times
the peak: VDD 2.318%, VDD_SW 1.403%; flat timing setup +40.8 ps, hold
+10.4 ps in every mode. The top's DRC ran on 448 of the die's 2,236 windows,
as sign-off samples them.

Excerpt of the top's report (``build/signoff/pichincha_fec``):

::

    OPEN  mutants      1 of 2 items passed, 4050 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: yosys exited with -9
    PASS  drc          3 of 3 items passed, 7025 s
    PASS  rebuilt      6 of 6 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF OPEN pichincha_fec (not signed off): 29 passed; open: mutants;
        not applicable: frozen, antenna, faults, record

Release runs
------------

================= ============================================== ================
level             verdict                                        wall time
================= ============================================== ================
``fec_tile``      **SIGNOFF PASS**: 27 checks passed (record     39 min 1 s
                  compared, 17 of 17 figures)
``pichincha_fec`` **SIGNOFF FAIL**: 30 checks passed (record     1 h 39 min 53 s
                  compared, 19 of 19 figures); failed: mutants
                  (25 of 30 caught), the item on the pending
                  list
================= ============================================== ================

The release bars fail any item that stands on the pending list; every other
check of the top passed. The top's release run started while the whole run
was in its own checks, and its survivor proof and search were again ended by
the kernel (exit -9) when the machine's memory was full.

Sign-off's survivor proof on one core
-------------------------------------

``signoff run signoff/pichincha_fec.toml -j 1 --only bench,mutants`` on the
same RTL (its own ``--out``, 53 min 55 s, largest process 26.4 GB) ran the
search and then the proof one after the other, where ``-j 4`` starts them
side by side. Both netlist steps finished (the search's in 12 min). The
search then reported the design too large, and each survivor's proof (one
ABC run each, with a limit of 20 s of CPU time) ended undecided, so no
survivor was replaced: 25 of 30 again. Before this run the same netlist step,
repeated by hand from the proof's own input with nothing else running, had
ended after 18 min 22 s at 26.4 GB.

Hand-off package
----------------

``make handoff HANDOFF_FLAGS=--allow-open`` on the whole run's build took
33 s and wrote 53 files (1.1 GB) with ``MANIFEST.tsv``: both GDS, both final
netlists, one SPEF each, the constraints of every mode (two for the tile,
four for the top), the UPF, the tile's and the top's LEF and Liberty at SS,
TT and FF, the bump map and pin list, the IR maps and voltage files, and a
report excerpt of each level. Every file names the run it comes from
(``fec_tile PASS`` or ``pichincha_fec OPEN``, with the report's checksum).

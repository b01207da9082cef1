Sign-off mutants with patience
==============================

The top's mutant check caught 25 of 30 mutants in release 1.0, where 26 are
needed, and sign-off replaced none of the five survivors: at ``-j 4`` the
kernel ended its netlist steps, and at ``-j 1`` each survivor's proof stopped
undecided at 20 s of CPU time. ``patience`` multiplies every tool's time-out,
so we set ``patience = 30`` in the top's configuration and ran the check
again at ``-j 1``, alone on the machine, on the layouts and RTL of release
1.0 (commit 342f61b with the key added, ``signoff`` 1.6d)::

    signoff run signoff/pichincha_fec.toml -j 1 --only bench,mutants \
        --out build/signoff/pichincha_fec.mutants-p30

Result
------

======================= ======================= ===========================
                        ``-j 1`` (Release 1.0)  ``-j 1``, ``patience = 30``
======================= ======================= ===========================
wall time               53 min 55 s             1 h 05 min 11 s
peak memory (largest    26.4 GB                 26.4 GB
process)
search netlist step     finished                finished, 18 min 18 s,
                                                21.8 GB
proof netlist step      finished                finished, 17 min 48 s,
                                                25.8 GB
proofs                  50, each ``--cpu=20``   50, each ``--cpu=20``
search                  "the design is too      "the design is too large"
                        large"
caught, all modules     25 of 30                25 of 30
caught, control logic   14 of 20                14 of 20
replaced                none                    none
======================= ======================= ===========================

The command lines that sign-off wrote beside each proof log show the limit
unchanged::

    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof2.blif; strash;
        miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put;
        dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

Patience lengthened the time-outs of the tools but not this CPU limit, and the
search stopped at the size of its netlist file (55 MB), as before. Every
survivor stayed undecided:

======== ============================================ ===========================
survivor change                                       sign-off's proof and search
======== ============================================ ===========================
2        ``shadow[0]`` bit 202 stuck at 0, tile 2     undecided at 20 s; not tried
7        ``mirror_clear`` set during reset            undecided at 20 s; not tried
10       ``position[2]`` inverted in the compare      undecided at 20 s; not tried
         with ``LAST_COMMAND``
19       anchor flag of bank 23 from component 119    undecided at 20 s; not tried
27       tile 0 port 3 inverted in bank 2's valid     undecided at 20 s; not tried
         select
======== ============================================ ===========================

The six survivors of the control draw (98, 102, 103, 105, 106, 109) stayed
undecided as well. The control bar is met at 14 of 20.

What more time gives
--------------------

We repeated sign-off's proof by hand from the model and script it wrote,
changing only the CPU limit:

======== ========= ======================= ======== =======
survivor limit     result                  CPU time memory
======== ========= ======================= ======== =======
2        600 s     equivalent              528 s    0.86 GB
10       900 s     equivalent              539 s    0.91 GB
27       900 s     equivalent              548 s    0.86 GB
7        900 s     undecided at the limit  898 s    1.05 GB
19       900 s     undecided at the limit  898 s    0.91 GB
======== ========= ======================= ======== =======

For survivor 2 the latch correspondence took about seven minutes on the
111,634-flop miter, which it cut to 76,097 flip-flops, and the final proof 83
s. These runs are not sign-off's verdict.

Where the memory goes
---------------------

Both netlist steps read one flattened module: the top with the RTL of all
eight tiles, with the 56 SRAM macros cut out. It holds 77,843 cells, 19,657
flip-flop bits and 223 RTL arrays of 36,696 bits with 12,193 read ports.
Mapping the arrays to logic gives about 4.9 million multiplexer bits, nearly
all of them in the tiles: the fold accumulators (2.2 million), fold shadows
(0.8 million), delta queues (1.3 million) and flip queues (0.5 million).
Yosys then spends 61% of its time in constant folding over the mapped gates.
The proof's model ends with 56,238 flip-flops and 1.06 million AND nodes.

The two steps start within 10 s of each other. At ``-j 4`` in release 1.0
they ran side by side (started 05:16:04 and 05:16:13) and needed 25.8 and
21.8 GB together, more than the machine's 47 GB, so the kernel ended both. At
``-j 1`` sign-off runs one tool at a time and the second waits for the first.
No order of the levels or own checks in ``make signoff`` keeps them apart,
because both belong to one check of one run. Only the top's thread count
does.

A whole top run at ``-j 1``
---------------------------

To see whether a whole run can let the check finish, we ran the top's whole
sign-off at ``-j 1`` on the build of release 1.0 (a clone of commit 9ae380e
with ``build/`` linked to that build, its own ``--out``)::

    signoff run signoff/pichincha_fec.toml -j 1 --out build/signoff/pichincha_fec.j1

We stopped it after 2 h 43 min 46 s. By then 21 of its 34 checks had passed
(the last ones corners, ir and coverage), the mutant check had finished both
netlist steps one after the other and was at its proofs, and drc had finished
11 of its 448 windows. With one tool at a time a window took between 1 and 19
minutes, so drc alone would need more than a day, where it took under two
hours at ``-j 4``. The peak was 26.4 GB for one process, but 43.1 GB in use on
the machine at 17:08, when the proof's netlist step (21.8 GB) ran beside
another process of the run at 20.7 GB.

So no whole ``make signoff`` lets the check finish on this machine within a
session. At ``-j 4`` the two netlist steps met, and ``-j 2`` lets two tools
run at once, so they can meet there too (not run). At ``-j 1`` the top's
sign-off takes more than a day. The whole run stays at ``-j 4``,
where it took 2 h 37 min alone and 4 h 48 min on another machine of this
kind, and ``make mutants-top`` runs the check alone at ``-j 1`` (65 min). Even
when it finishes, the check cannot decide the survivors, as above.

Not checked
-----------

The bench ran as part of the run and passed all 16 items. Sign-off's other
checks were not run here.

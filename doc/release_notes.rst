Pichincha-FEC release notes
===========================

Release 1.2
-----------

============================ ==================================================
version                      1.2 (tag ``v1.2``: the design of commit f30bffc
                             with its records)
whole sign-off               ``make signoff`` from a clean checkout of commit
                             7c1642f: ``fec_tile_release11`` SIGNOFF PASS
                             (27 checks). The top's layout is that of commit
                             f30bffc, and one ``signoff run --record`` of
                             every check on that layout,
                             with the tile from the 7c1642f run's build,
                             gave ``pichincha_fec_release12`` SIGNOFF OPEN:
                             29 checks passed, drc among them, mutants open
                             on its ``tool:`` row. Own checks on that build:
                             all passed, flat timing and ir-sum among them.
release runs                 ``fec_tile_release11``: SIGNOFF PASS, 28
                             checks; ``pichincha_fec_release12``: SIGNOFF
                             FAIL, 30 checks passed, mutants failed (the
                             open item)
hand-off package             not collected: the top's run read the tile from
                             another build folder, and ``make handoff``
                             refuses a package whose files differ from those
                             the runs judged (the tile's GDS differs in its
                             dates)
============================ ==================================================

Release 1.2 mends the power sequencer in the top. A regulator may keep
``VDD_SW`` on after ``pwr_sw_req`` falls, and the sequencer of releases 1.0
and 1.1 then stayed in OFF_WAIT, and the decoder in low-power mode, until
``rst_n``: after low power had been requested and withdrawn, and after a
short dip of ``pwr_sw_good`` in FULL. It now leaves OFF_WAIT after 64 edges at
either level of the synchronized ``pwr_sw_good`` and switches the supply back
on whenever low power is not requested (Pichincha-FEC power control, section
Supply left on). The minimum off time of a supply that falls, the 16-edge
switched reset and the mode change at frame starts stay as they were. Ports,
config and status words, latency and rate do not change, and the tile is
release 1.1's.

The top is laid out again around the release 1.1 tile. Its footprint, pins,
bump map and supply straps are those of releases 1.0 and 1.1, and its
Liberty views have new figures (Pichincha-FEC integration notes, section
Abstract of the top), so the chip must time the block with the release 1.2
views.

================================ ======================= ===========================================
target                           limit                   measured in release 1.2 (source)
================================ ======================= ===========================================
throughput, latency              512 Gb/s, 200 cycles    512 Gb/s, 190 cycles in both modes (bench)
full mode with ``VDD_SW`` left   back in full mode       OFF 64 edges after the request falls,
on after low power or a dip                              FULL at the next frame start after ARM
                                                         (bench runs lowpower and powerfault)
setup at SS, every mode          met, 25 ps kept         tile +39.5 ps, top +32.3 ps (slack)
hold at FF, every mode           met, 5 ps kept          tile +9.1 ps, top +21.9 ps (slack)
flat timing, every mode          same margins            pass: +27.6 ps setup and +9.7 ps hold, both
                                                         inside the tiles (own check)
static IR, top, workload         at most 2.0%            VDD 1.55%, VSS 1.59%, VDD_SW 0.83% (ir);
                                                         summed with the tile at 1.25 x peak: VDD
                                                         2.33%, VDD_SW 1.43% of 3% (ir-sum)
DRC, LVS, equivalence            pass                    pass at both levels (drc, lvs, equiv)
mutants                          26 of 30, 14 of 20      tile 28 of 30 and 15 of 20; top 25 of 30
                                                         and 15 of 20 (``make mutants-top``)
================================ ======================= ===========================================

The top's verdict is SIGNOFF OPEN: its mutant check is open as in every
release, on a ``tool:`` row, and own checks stand in for its five survivors.
Release 1.1's known limitations stand unchanged.

Release 1.1
-----------

============================ ==================================================
version                      1.1 (tag ``v1.1``)
whole sign-off               ``make signoff`` from a clean checkout of commit
                             2f0ac80: ``fec_tile_release11`` SIGNOFF PASS (27
                             checks), ``pichincha_fec_release11`` SIGNOFF OPEN
                             (29 checks passed, mutants and frozen open),
                             28 of 29 own checks passed (ir-sum failed on
                             an error of its make target, mended after the
                             run, and passed on the same build)
release runs                 ``fec_tile_release11``: SIGNOFF PASS, 28 checks;
                             ``pichincha_fec_release11``: SIGNOFF FAIL, 30
                             checks passed, mutants and frozen failed (the
                             open items)
hand-off package             ``make handoff HANDOFF_FLAGS=--allow-open`` on
                             the whole run's build: 53 files, 1.1 GB, with
                             ``MANIFEST.tsv``, in ``build/handoff/1.1``
============================ ==================================================

Release 1.1 changes the tile only, as a functional ECO of its routed layout,
so that a decode whose two flips need two words of one codeword macro is
admitted (Pichincha-FEC specification, section Release 1.1: two-flip
decodes). A second flip register in each tile takes the second word's flip
and writes it at the macro's next slot, by X + 187 as before. Ports, config
and status words, macros, latency and rate do not change, and the top keeps
release 1.0's layout whole. In the reference model the 280 crossed pairs and
the 640 word-organisation triangles that release 1.0 never corrects are gone,
and at an input BER of 1e-5 the full-mode window failure rate falls from
2.8e-8 to 3.5e-11 (Pichincha-FEC reference model, section Release 1.1
admission).

The tile is signed off. The top is not, for two open items, both on the
pending list as ``tool:`` rows. The mutant check draws the same five
survivors as in release 1.0, which the command cannot decide at this size
and which our own checks cover as before. The frozen check stops because the
top's final DEF has the same bytes as release 1.0's, its start, and
``make same-layout`` compares the two layouts byte for byte in its place.

================================ ======================= ===========================================
target                           limit                   measured in release 1.1 (source)
================================ ======================= ===========================================
throughput, latency              512 Gb/s, 200 cycles    512 Gb/s, 190 cycles in both modes (bench)
tile size                        at most 1.5 x 52,000    50,725 synthesized (size)
setup at SS, every mode          met, 25 ps kept         tile +39.5 ps, top +42.0 ps (slack)
hold at FF, every mode           met, 5 ps kept          tile +9.1 ps, top +16.0 ps (slack)
flat timing, every mode          same margins            setup +27.6 ps, hold +9.7 ps (own check)
static IR, tile, workload        at most 0.4%            VDD 0.313%, VSS 0.299% at 18.2 mW (ir)
static IR, top, workload         at most 2.0%            VDD 1.548%, VDD_SW 0.833%, VSS 1.593% at
                                                         545.5 mW (ir)
static IR summed, 1.25 x peak    at most 3%              VDD 2.326%, VDD_SW 1.433% (own check)
DRC, LVS, equivalence            pass                    pass at both levels
ECO frozen figures (tile)        at most 2,500 cells     1,163 added, none moved or removed, 87
                                                         resized, 26,201 nets rerouted (frozen)
mutants                          26 of 30, 14 of 20      tile 28 of 30 and 15 of 20; top 25 of 30
                                                         and 15 of 20
================================ ======================= ===========================================

The package holds the same files as release 1.0's, from the release 1.1
levels' runs: the new tile's GDS, netlist, SPEF, LEF and Liberty, the top's
GDS with the new tile merged, and the top's Liberty views, in which only the
arcs of ``core_clk`` and the scan ports change (Pichincha-FEC integration
notes, section Abstract of the top).

Known limitations that change in release 1.1 (Pichincha-FEC specification,
section Known limitations):

* The crossed pairs and word-organisation triangles of release 1.0 are
  corrected in both modes.
* The second flip register is one per tile. The first lane of a turn that
  needs it claims it, even when that lane is then vetoed or held back. Five
  crossed pairs in one tile's components, such as (0,12), (32,44), (1,13),
  (33,45) and (2,14), leave some pairs uncorrected: in the model at 22 of 24
  frame numbers in full mode and at all 24 in low-power mode. Each pair alone
  is corrected.
* A second flip is admitted in turns 0 to 28 only, so that it is written by
  X + 187.
* The corner quadruple ``A[0][1]``, ``A[0][65]``, ``A[64][1]``,
  ``A[64][65]`` is still never corrected in full mode.

Release 1.0
-----------

============================ ==================================================
version                      1.0
commit                       3f33d3c (tag ``v1.0``)
release runs                 ``fec_tile``: SIGNOFF PASS, 27 checks;
                             ``pichincha_fec``: SIGNOFF FAIL, 30 checks
                             passed, mutants failed (the open item)
whole sign-off               ``make signoff`` from a clean checkout of the same
                             commit: ``fec_tile`` SIGNOFF PASS (26 checks),
                             ``pichincha_fec`` SIGNOFF OPEN (29 checks passed,
                             mutants open), every own check passed
hand-off package             ``make handoff HANDOFF_FLAGS=--allow-open`` on the
                             build of that run: 53 files, 1.1 GB, with
                             ``MANIFEST.tsv``
============================ ==================================================

The release runs are ``signoff run --release`` at both levels on the build of
the whole run, which apply the release bars: an item that stands on the
pending list fails there, where an ordinary run calls it open. Figures below
come from the whole run (run record ``Release 1.0`` in ``runs/``), and each
names the check or target that gave it.

The tile is signed off. The top is not: 29 of its checks passed, four had
nothing to judge, and one, the mutant check, is open (25 of 30 mutants
caught, 26 needed), so it fails the release bars. Of its five survivors over
all modules, three (2, 10 and 27) are proved equivalent to the RTL by the
project's own proofs (``make mutant-proofs``), but sign-off's own proof,
which would replace them, is ended for want of memory: it runs its proof and
its search side by side, and the proof's netlist step alone took 26.4 GB and
18 min. With one core (``-j 1``) the two ran one after the other, but each
survivor's proof stopped undecided at its limit of 20 s of CPU time, and the
search called the design too large. The other two (7 and 19) change no port in any cycle by the reasoning
given in ``Pichincha-FEC verification``, section Sign-off mutants, but no
proof covers them, so they count as misses. No design or draw was changed
for them.

What the chip team receives
---------------------------

The package that ``make handoff`` collects holds, for both levels, the GDS
(the top with its tiles merged and the SRAMs as empty cells of the kit's
names), the final netlists, one SPEF for every corner, the constraints of
each mode resolved on the final layout, the LEF and Liberty views at SS, TT
and FF, the IR maps and short excerpts of the sign-off reports; and for the
top also the UPF, the bump map and the pin list. Its manifest gives each file's size, checksum,
commit and the run that made it. ``Pichincha-FEC integration notes``, section
Hand-off views, gives each view with its state, and what the chip must
provide (clocks, resets, the regulator's handshake, scan and BIST).

Targets
-------

================================ ======================= ===========================================
target                           limit                   measured (source)
================================ ======================= ===========================================
throughput, sustained            512 Gb/s                512 Gb/s (bench, RTL and final netlists)
latency, port to port            at most 200 cycles      190 in both modes (bench)
die area (goal)                  at most 221,500 um2     218,822 um2, 427.68 x 511.65 um (goals)
tile size                        at most 1.5 x 52,000    50,568 synthesized (size)
top size, tiles excluded         at most 1.5 x 40,000    51,456 synthesized (size)
setup at SS, every mode          met, 25 ps kept         tile +53.0 ps, top +57.1 ps (slack)
hold at FF, every mode           met, 5 ps kept          tile +10.2 ps, top +16.0 ps (slack)
flat timing, every mode          same margins            setup +40.8 ps, hold +10.4 ps (own check)
static IR, tile, workload        at most 0.4%            VDD 0.307%, VSS 0.293% at 17.8 mW (ir)
static IR, top, workload         at most 2.0%            VDD 1.548%, VDD_SW 0.815%, VSS 1.593% at
                                                         542.4 mW (ir)
static IR summed, 1.25 x peak    at most 3%              VDD 2.318%, VDD_SW 1.403% (own check)
SLVT share                       at most 25% of cells    0% (own check)
DRC, LVS, equivalence            pass                    pass at both levels
memory BIST, scan shift          pass                    pass on the final netlists (own checks)
top abstract against the layout  2 ps or 0.5% an arc     4,136 arcs within 0.91 ps (own check)
mutants                          26 of 30, 14 of 20      tile pass; top 25 of 30 and 14 of 20
================================ ======================= ===========================================

Names in brackets are sign-off's checks unless they say own check. The
workload's power comes from its simulation at TT. The decoder's threshold
(input BER 0.00282 at 10% of windows failing, eight iterations) comes from
the reference model.

Closed
------

* The specification, the reference model with its performance curves, and
  the RTL of every unit at full size. The release 1.0 tile's RTL is frozen
  since commit 16a0243 (release 1.1 patches a copy), and the top's changed
  in release 1.2 (power sequencer).
* The self-checking testbench, coverage, the four-state checks (isolation,
  reset, power intent), memory BIST on the RTL and on the top's final
  netlist, and scan shift of all 16 chains on both final netlists.
* Both levels to GDS on the final outline, with no router violations.
* The tile's sign-off, whole and at the release bars.
* On the top: equivalence, setup and hold with their margins in every mode
  and in flat timing, slew and capacitance, static IR on all three rails,
  DRC and LVS, the constraints' checks, and the rebuilt views.
* The top's LEF and Liberty views with their check against flat timing, the
  bump map and pin list, the power-intent check against the layout, and the
  hand-off package.

Open
----

* The top's mutant check, as above. It is the only item that keeps the top
  from SIGNOFF PASS.

After the release, at commit ba9364b and with the same design, layouts and
draw, the check's pending row became a ``tool:`` row. With
``patience = 30`` at ``-j 1`` (run record ``Sign-off mutants with patience``)
the check again caught 25 of 30: every survivor's proof kept its 20 s CPU
limit and the search called the design too large. By hand the same prover,
given 600 to 900 s, proves survivors 2, 10 and 27 equivalent. Own checks now
stand in for all five survivors (``make mutant-proofs``,
``make mutant-invariants`` and ``make anchor-flag-fanout``, each with a self
test), as ``Pichincha-FEC verification``, section Sign-off mutants, describes.
The verdicts do not change: the top is still not signed off and still fails
the release bars on this item. A whole run cannot let the check finish on a
machine of this kind: at ``-j 4`` its two netlist steps meet and the kernel
ends them, and at ``-j 1`` the top's sign-off was stopped after 2 h 44 min
with drc at 11 of its 448 windows.

Known limitations
-----------------

Of the decoder (``Pichincha-FEC specification``, section Known limitations,
with the rates in ``Pichincha-FEC reference model``, section Performance):

* A miscorrecting component becomes an anchor and vetoes the repair of its
  own errors; four errors in one row can leave as six. This sets the failures
  near the threshold and dominates in full mode down to an input BER of about
  0.0003.
* Four errors at ``A[0][1]``, ``A[0][65]``, ``A[64][1]`` and ``A[64][65]``
  are never corrected: all four decodes need two words of one bank in one
  cycle and none is admitted. This comes from the syndrome store's word
  organisation, not from the code.
* A crossed pair ``A[a][b]`` and ``A[b][a]`` with ``a`` and ``b`` equal
  modulo 12 and in the same half is never corrected, since both owners need
  two words of one codeword macro. A window has 280 such pairs, which sets
  a floor of about 280 p^2 on the window failure rate below an input BER of
  about 0.0003.
* In low-power mode (four iterations) a wrong bit whose two owners decode in
  the same turn can run out of tries when the window holds five or more
  errors; this dominates low-power failures between input BERs of 0.0001 and
  0.001.
* The failed-window counter is an upper bound: a correction in a window's
  last iteration leaves its crossing component without an anchor, and the
  window is counted although its data is right.

Of the implementation:

* The SRAMs are the kit's register-file abstracts (``fakeregfile_32x46`` and
  ``fakeregfile_64x64``). Their layout is not in the kit, so the top's GDS
  holds them as empty cells, and the chip team merges the memories' own
  layout at the same cell names. Sign-off counts each SRAM at about 5.53 mW
  from its Liberty view at the workload's pin activity, plus the
  specification's 1.2 mW (64x64) or 0.8 mW (32x46). With the specification's
  figures alone the SRAMs would take 0.149 of that, and the top's VDD drop
  would lie between 0.23% and 1.548% (run record Closure on the final outline,
  section Power and the SRAMs). The sign-off figure stands.
* The kit has one set of extraction rules, at nominal RC, which sign-off uses
  at every corner; each level therefore has one SPEF.
* Every scan flop inverts (the kit's scan flop has only an inverted output),
  so each chain's polarity comes from the netlist.
* Memory BIST destroys the memories' contents and runs with no traffic.
* DRC is judged on the windows that sign-off samples with its default seed:
  448 of the top's 2,236 and 36 of the tile's 144 in the whole run. Markers
  in rules that stock blocks break too are counted and not judged (454,281
  at the top, 14,831 at the tile).

Rebuilding
----------

From a clean checkout with ``build/`` linked to an empty folder:

=========================== ===================================================
command                     what it does
=========================== ===================================================
``make signoff``            the release's levels from RTL to GDS (release
                            1.2: the release 1.0 tile, the tile's ECO and
                            the top), the top's abstract, ``signoff run
                            --record`` at both levels and every own check;
                            2 h 37 min alone at 3baaf41 (release 1.0); the
                            machine's 47 GB fill up at the top's survivor
                            proof
``make handoff``            the package above, from the runs of that build
                            (``HANDOFF_FLAGS=--allow-open`` accepts a level
                            whose verdict is OPEN)
``make ci``                 the test command that CI runs (model tests, RTL
                            sign-off checks, the tile to GDS, the top to global
                            placement, scan shift and the four-state checks);
                            about 16 min
``make performance``        the decoder's curves from the reference model
                            (about 15 min)
=========================== ===================================================

Tools
-----

The project needs the machine's ``signoff`` command (1.6d), which judges
every result and alone signs off; synthesis, the router, the simulator and
the equivalence checker named with their versions in ``tools/README.rst``;
OpenROAD's ``openroad`` and ``sta`` for the flow's OpenROAD scripts; Yosys
with ``read_slang``; KLayout 0.30.8 and its Python module for the GDS stream
and the pictures; Verilator for the benches that sign-off runs; Python 3.11
with NumPy, pytest and matplotlib (``.ci/run`` installs the Python packages);
and the ASAP7 kit with OpenROAD-flow-scripts' ASAP7 platform in
``$FLOW_HOME``.

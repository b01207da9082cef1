# Pichincha-FEC

Pichincha-FEC is a hard-decision GLDPC decoder for one 400G half of an 800G
coherent DSP, in ASAP7 at 1.0 GHz. Each 32-word window of 512 hard bits is a
128 x 128 array whose rows and columns are extended BCH(256,239) component
codewords over GF(2^8). Eight identical hardened tiles (`fec_tile`) fold the
input into syndromes and run 32 decode lanes with an anchor veto; the top
(`pichincha_fec`) holds the syndrome store (32 register-file macros), the
codeword store (24 macros), the crossbars that carry corrections, the schedule,
power control for the switched tiles 4 to 7 (`VDD_SW`), memory BIST and an
IEEE 1149.1 TAP. Corrected words leave 190 cycles after they arrive, at one
word per cycle, in full mode (eight iterations) and in low-power mode (tiles 4
to 7 off, four iterations).

![routed top level, signal layers](doc/images/pichincha_fec_route.png)

## Targets and results

Figures come from one `make signoff` from a clean checkout of commit 2f0ac80,
release 1.1, with `build/` linked to an empty folder (run record
`runs/release-1.1.rst`), and from the release runs. Release 1.1 changes the
tile by a functional ECO of its routed layout and keeps the top's layout, so
the die is still 427.68 x 511.65 um. Release 1.0's figures are in run record
`runs/release-1.0.rst` and in `doc/release_notes.rst`.

- `fec_tile_release11`: **SIGNOFF PASS**, 27 checks (28 in the release run,
  where the record check compares).
- `pichincha_fec_release11`: **SIGNOFF OPEN**, 29 checks passed, two open
  (`signoff/pending`, both `tool:` rows): mutants, as in release 1.0, and
  frozen, which the command cannot judge when the final layout has the same
  bytes as its start (see Status).

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained | 512 Gb/s | 512 Gb/s | testbench run workload, RTL and final netlists |
| latency, port to port | at most 200 cycles | 190 in both modes | testbench runs workload and lowpower |
| decoder threshold (10% of windows failing, 8 iterations) | sets the peak workload | BER 0.00282 | reference model |
| decodes needing two words of one codeword macro (release 1.1) | admitted | crossed pairs 280 to 0, word-organisation triangles 640 to 0; full-mode window failures at BER 1e-5 from 2.8e-8 to 3.5e-11 | reference model (`make release11-patterns`, `make performance-release11`); testbench run review |
| die area (goal) | at most 221,500 um2 | 218,822 um2 | top sign-off, check goals |
| tile size (locked 52,000) | synthesized at most 1.5 x 52,000 | 50,725 synthesized | tile sign-off, check size |
| top size (locked 40,000) | synthesized at most 1.5 x 40,000 | 51,456, tiles excluded | top sign-off, check size |
| setup, SS, tile, every mode | met, with 25 ps kept | +39.5 ps | tile sign-off, check slack |
| hold, FF, tile, every mode | met, with 5 ps kept | +9.1 ps | tile sign-off, check slack |
| setup, SS, top, every mode | met, with 25 ps kept | +42.0 ps | top sign-off, check slack |
| hold, FF, top, every mode | met, with 5 ps kept | +16.0 ps | top sign-off, check slack |
| flat timing across the hierarchy | met, same margins | setup +27.6 ps, hold +9.7 ps | `make flat-timing` |
| SLVT share, all levels | at most 25% of cells | 0% | `make vt-share` |
| static IR, tile at the workload | at most 0.4% | VDD 0.313%, VSS 0.299% (18.2 mW) | tile sign-off, check ir |
| static IR, top at the workload | at most 2.0% | VDD 1.548%, VDD_SW 0.833%, VSS 1.593% (545.5 mW) | top sign-off, check ir |
| static IR summed, 1.25 x peak | at most 3% | VDD 2.326%, VDD_SW 1.433% | `make ir-sum` (on the whole run's build, after the run) |
| DRC and LVS, both levels | no class beyond a stock block's | pass (DRC on the windows that sign-off samples: 448 of 2,236 at the top, 36 of 144 at the tile) | sign-off |
| equivalence, final netlists | proved | pass (equiv and rtl) | sign-off |
| memory BIST, every macro | pass | pass on the RTL and on the top's final netlist | testbench run mbist; `make bist-netlist` |
| isolation, reset, power intent | clamps, enables, supplies, no X | pass | `make x-checks`, `make power-intent` |
| scan shift, every chain | all 16 chains at 100 MHz | pass on the final netlists of both levels | `make scan-shift LEVEL=...` |
| top abstract against the layout | every arc within 2 ps or 0.5% | 4,136 arcs within 0.91 ps | `make abstract-check` |
| mutants | 26 of 30 caught | tile 28 of 30; top 25 of 30 | sign-off, check mutants; `signoff/pending` |

The worst endpoints of every mode are in `runs/closure-endpoints.rst`, and
the decoder's failure rate and output BER against input BER in
Pichincha-FEC reference model, section Performance.

## Status

Closed: the specification, the reference model with its performance curves,
the RTL of every unit at full size, the self-checking testbench, coverage in
CI, the four-state checks, both levels to GDS on the final outline, the
tile's sign-off, and on the top: routing with no violations, equivalence,
setup and hold with their margins in every mode and in flat timing, slew,
static IR on all three rails, DRC and LVS, the power intent check, memory
BIST and scan shift on the final netlist, the top's LEF and Liberty views
with their check, the bump map and pin list, and the hand-off package. The
flow times each mode from its own constraints (`make mode-constraints`).
Stages are redone when their sources' content changes. All of this holds for
release 1.1 as well, from its own whole run.

Release 1.1 is the tile's functional ECO that admits decodes whose two flips
need two words of one codeword macro (Pichincha-FEC specification, section
Release 1.1: two-flip decodes). The RTL is a patch that make applies to a
copy (`eco/release11.patch`, `make eco-rtl`), so `rtl/` stays release 1.0's,
frozen since commit 16a0243. The tile's ECO stages run on the released tile's
routed database (`make LEVEL=fec_tile_release11`, run record
`runs/release11-tile-eco.rst`): 1,163 cells added, none moved or removed, 87
threshold swaps, 26,201 nets rerouted. The top keeps release 1.0's layout
whole and takes the new tile's views (`make LEVEL=pichincha_fec_release11`);
its final DEF and netlist have the same bytes as release 1.0's.

Open:

- The top's mutant check, in both releases: 25 of 30 caught, 26 needed. Its
  pending rows in `signoff/pending` are `tool:` rows, because the command
  cannot decide the five survivors on a design of this size. At `-j 4` the
  kernel ends its proof's and search's netlist steps, which run side by side
  (21 to 26 GB each). At `-j 1`, also with `patience = 30`, both finish, but
  the search calls the design too large and every survivor's proof stops at
  a CPU limit of 20 s that patience does not raise (run record
  `runs/mutants-patience.rst`). Run by hand with 600 to 900 s, the same
  prover proves survivors 2, 10 and 27 equivalent. Release 1.1 draws the same
  five survivors. Own checks stand in for all five: `make mutant-proofs` (2,
  10, 27), `make mutant-invariants` (7, 19) and `make anchor-flag-fanout`
  (19), each with a self test; Pichincha-FEC verification, section Sign-off
  mutants, says what each shows and what it does not. The top is therefore
  not signed off, and it fails the release bars on this item. `make
  mutants-top` runs the check alone at `-j 1` (about 65 min).
- The frozen check of the release 1.1 top stops with "frozen.start is the
  final layout itself", because the top's final DEF has the same bytes as
  release 1.0's. It stands as a `tool:` row, and `make same-layout` compares
  both DEFs and both final netlists byte for byte in its place, with a self
  test that moves one cell.

## Release

Version **1.1** is tagged `v1.1`. From a clean checkout of commit 2f0ac80,
`make signoff` ran whole in 2 h 53 min (run record `runs/release-1.1.rst`;
exit 2, since the own check ir-sum failed on an error of its make target,
mended in 22cbdd8 and passed on the same build),
and `signoff run --release` ran at both 1.1 levels on the build of an earlier
whole run of commit 447a0d4, whose final DEFs, netlists, SPEFs and views have
the same bytes (the two commits differ only in the CI target). The tag adds to 2f0ac80 the run records,
documents and pictures, and the ir-sum fix of 22cbdd8.

| level | `make signoff` | `signoff run --release` |
|---|---|---|
| `fec_tile_release11` | **SIGNOFF PASS**, 27 checks | **SIGNOFF PASS**, 28 checks (record compared, 17 of 17 figures; 31 min) |
| `pichincha_fec_release11` | SIGNOFF OPEN, 29 checks passed, mutants and frozen open | SIGNOFF FAIL: 30 checks passed (record compared, 19 of 19 figures), mutants and frozen failed as the open items (1 h 41 min) |

Version **1.0** is commit 3f33d3c (tag `v1.0`), with the released levels
`fec_tile` (SIGNOFF PASS, also at the release bars) and `pichincha_fec`
(SIGNOFF OPEN, mutants open; SIGNOFF FAIL at the release bars on that item),
run record `runs/release-1.0.rst`. Its files stay in this repository: `make
signoff RELEASE=1.0` and `make handoff RELEASE=1.0` judge and collect the
released levels, and the tag rebuilds them.

- Rebuilding from a clean checkout: link `build/` to an empty folder and run
  `make signoff`. Release 1.1's whole run builds release 1.0's tile and top
  first, since its ECO and its top start from their final databases (11 min
  for all layouts), then signs off the tile (33 min) and the top (1 h 50 min)
  and runs the own checks. Run nothing else beside the top's sign-off: it
  takes 30 to 45 GB, and a run that shared the machine with a release run
  lost its top sign-off to the kernel (run record `runs/release-1.1.rst`).
  Then `make handoff HANDOFF_FLAGS=--allow-open` collects the package in
  `build/handoff/1.1`, since the top's verdict is OPEN.
- Tools: `signoff` 1.6d, the project's sign-off, where only SIGNOFF PASS
  is signed off; synthesis, the router, the simulator and the equivalence
  checker, with their versions in `tools/README.rst`; OpenROAD (`openroad`,
  `sta`), Yosys with `read_slang`, KLayout 0.30.8 with its Python module,
  Verilator, and Python 3.11 with NumPy, pytest and matplotlib; the ASAP7
  kit and OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`.

The release notes for the chip team, with the known limitations, are in
`doc/release_notes.rst` (Pichincha-FEC release notes).

## Use

The test command, which CI runs on every landing:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage` at both
levels with the tile's mutants, the tile to GDS and the top to global placement
with the floorplan check, the check that every mode's constraints read alone
in the flow, equivalence of the tile's netlist against the RTL,
`signoff run --early` on both levels, the scan shift simulation of both levels,
the four-state checks, and the bench runs with the mutant-invariant checkers
and their self test. It needs the installed EDA tools described in `tools/README.rst` and
the sign-off command `signoff`, which judges every result; `.ci/run` installs
the Python packages it uses.

Other targets: `make signoff` (release 1.1's levels, and release 1.0's layouts that they start from, to GDS, sign-off with `--record` and every own check, outside CI; about 3 hours and up to 45 GB of memory; `RELEASE=1.0` for the released levels), `make handoff` (the chip team's package from the signed-off runs of `RELEASE`), `make performance` (decoder curves from the model), `make tile` and `make top` (synthesis to global placement),
`make bench`, `make -C tests/unit all` (unit benches), `make -C tests/x_checks
all` (four-state checks), `python3 -m model.cases --out tests/cases` (writes
the testbench vectors from the model).

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the code, schedule, delta loop, stores, sizes, resets and every fixed cycle |
| `doc/interface.rst` | ports, config and status words, request ordering, tile ports |
| `doc/power_control.rst` | the low-power sequence and its cycle counts |
| `doc/test_access.rst` | TAP instructions and memory BIST |
| `doc/floorplan.rst` | floorplan, pins, power grid and their sizes |
| `doc/integration.rst` | what the chip provides, and the state of the hand-off views |
| `doc/model.rst` | the reference model, threshold run, decoder performance |
| `doc/verification.rst` | testbench runs, four-state checks, coverage of the review findings |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/release_notes.rst` | release 1.0 for the chip team: verdicts, targets, open items, known limitations, rebuilding |
| `runs/` | run table and records |
| `tools/README.rst` | the tools, their versions and which one runs each step |

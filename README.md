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

![routed top level of release 1.2, signal layers](doc/images/pichincha_fec_release12_route.png)

## Targets and results

Release 1.2 mends the power sequencer in the top, which waited for ever in
OFF_WAIT when the regulator kept `VDD_SW` on (Pichincha-FEC power control,
section Supply left on), and lays the top out again around the release 1.1
tile. The tile is release 1.1's functional ECO of the release 1.0 tile's
routed layout, and the die is still 427.68 x 511.65 um.

The tile's figures come from one `make signoff` from a clean checkout of
commit 7c1642f, with `build/` linked to an empty folder: **SIGNOFF PASS**, 27
checks (run record `runs/release-1.2.rst`, section Whole run of commit
7c1642f). Its DEF, netlist and views have the same bytes at the release's
commit. The top's layout is that of commit f30bffc, and its
figures come from one `signoff run --record` of every check on that layout,
built in a working folder, with the tile read from the 7c1642f run's build
(same record, section Whole sign-off of the fifth try): **SIGNOFF OPEN**, 29
checks passed, drc among them, and mutants open on its `tool:` row in
`signoff/pending`; frozen, antenna, faults and record were n/a. The own
checks ran on the same build, and all passed.

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained | 512 Gb/s | 512 Gb/s | testbench run workload, RTL and final netlists |
| latency, port to port | at most 200 cycles | 190 in both modes | testbench runs workload and lowpower |
| full mode after low power, with `VDD_SW` left on | back in full mode | OFF 64 edges after the request falls, FULL at the first frame start after ARM | testbench runs lowpower and powerfault; power control unit bench |
| decoder threshold (10% of windows failing, 8 iterations) | sets the peak workload | BER 0.00282 | reference model |
| decodes needing two words of one codeword macro (since release 1.1) | admitted | crossed pairs 280 to 0, word-organisation triangles 640 to 0; full-mode window failures at BER 1e-5 from 2.8e-8 to 3.5e-11 | reference model (`make release11-patterns`, `make performance-release11`); testbench run review |
| die area (goal) | at most 221,500 um2 | 218,822 um2 | top sign-off, check goals; the outline of release 1.0 |
| tile size (locked 52,000) | synthesized at most 1.5 x 52,000 | 50,725 synthesized | tile sign-off, check size |
| top size (locked 40,000) | synthesized at most 1.5 x 40,000 | 53,038, tiles excluded | top sign-off, check size |
| setup, SS, tile, every mode | met, with 25 ps kept | +39.5 ps | tile sign-off, check slack |
| hold, FF, tile, every mode | met, with 5 ps kept | +9.1 ps | tile sign-off, check slack |
| setup, SS, top, every mode | met, with 25 ps kept | +32.3 ps (+401.5 ps in shift) | top sign-off, check slack |
| hold, FF, top, every mode | met, with 5 ps kept | +21.9 ps | top sign-off, check slack |
| flat timing across the hierarchy | met, same margins | pass: setup +27.6 ps, hold +9.7 ps at FF, both inside the tiles; across the tile edges +41.0 ps and +34.9 ps | `make flat-timing` |
| SLVT share, all levels | at most 25% of cells | 0% | `make vt-share` |
| static IR, tile at the workload | at most 0.4% | VDD 0.313%, VSS 0.299% (18.2 mW) | tile sign-off, check ir |
| static IR, top at the workload | at most 2.0% | VDD 1.55%, VSS 1.59%, VDD_SW 0.83% (546 mW, each tile at its own run's 18.23 mW) | top sign-off, check ir |
| static IR summed, 1.25 x peak | at most 3% | VDD 2.33%, VDD_SW 1.43% | `make ir-sum` |
| DRC and LVS, both levels | no class beyond a stock block's | pass: DRC on the windows that sign-off samples (tile 36 of 144, top 448 of 2,236), 0 violations | sign-off |
| equivalence, final netlists | proved | pass (equiv and rtl) | sign-off |
| memory BIST, every macro | pass | pass on the RTL and on the top's final netlist | testbench run mbist; `make bist-netlist` |
| isolation, reset, power intent | clamps, enables, supplies, no X | pass | `make x-checks`, `make power-intent` |
| scan shift, every chain | all 16 chains at 100 MHz | pass on the final netlists of both levels | `make scan-shift LEVEL=...` |
| top abstract against the layout | every arc within 2 ps or 0.5% | 4,136 arcs within 1.04 ps | `make abstract-check` |
| mutants | 26 of 30 caught | tile 28 of 30; top 25 of 30 (the same five survivors as releases 1.0 and 1.1) | sign-off, check mutants; `make mutants-top`; `signoff/pending` |

The worst endpoints of every mode are in `runs/closure-endpoints.rst`, and
the decoder's failure rate and output BER against input BER in
Pichincha-FEC reference model, section Performance.

## Status

Closed: the specification, the reference model with its performance curves,
the RTL of every unit at full size, the self-checking testbench, coverage in
CI, the four-state checks, both levels to GDS on the final outline, the
tile's sign-off, and on the top every sign-off check but mutants (drc,
equivalence, setup and hold with their margins in every mode, clocks, slew,
static IR on all three rails, LVS among them), flat timing, the summed IR
drop, the power intent check, scan shift on the final netlist, the top's LEF
and Liberty views, and the bump map and pin list. The flow times each mode
from its own constraints (`make mode-constraints`). Stages are redone when
their sources' content changes.

Open:

- The top's mutant check: 25 of 30 caught, 26 needed, with the same five
  survivors in every release. Its pending row in `signoff/pending` is a
  `tool:` row, because the command cannot decide the survivors on a design
  of this size. At `-j 4` and more the kernel ends its proof's and search's
  netlist steps, which run side by side (21 to 26 GB each); so it did again
  in release 1.2's whole runs at `-j 12` and `-j 14`. At `-j 1`, also with
  `patience = 30`, both finish, but the search calls the design too large
  and every survivor's proof stops at a CPU limit of 20 s that patience does
  not raise (run record `runs/mutants-patience.rst`). Run by hand with 600 to
  900 s, the same prover proves survivors 2, 10 and 27 equivalent. Own checks
  stand in for all five: `make mutant-proofs` (2, 10, 27), `make
  mutant-invariants` (7, 19) and `make anchor-flag-fanout` (19), each with a
  self test; Pichincha-FEC verification, section Sign-off mutants, says what
  each shows and what it does not. The top's verdict is therefore SIGNOFF
  OPEN, not PASS, and it fails the release bars on this item. `make
  mutants-top` runs the check alone at `-j 1` (about 40 min); on release
  1.2's RTL it gave 25 of 30 and 15 of 20 (run record `runs/release-1.2.rst`).
- No whole `make signoff` of the release's commit exists: the top's sign-off
  ran on a working build, with the tile read from the build of the whole run
  of 7c1642f, whose report the top's power and IR need. For the same reason
  the chip team's package of release 1.2 was not collected: `make handoff`
  refuses it, since the working build's tile GDS differs from the one the
  tile's run judged, and the top's run read the tile's views from the other
  folder.
- A GDS stream carries the date of each structure, so two builds of one
  commit give GDS files that differ in those bytes (1,480 bytes in the
  tile's), although the layout is the same. Sign-off finds a block's own run
  by its GDS's bytes, and did not find the tile's run from another build
  (run record `runs/release-1.2.rst`, section Why the sign-off of the fifth
  try read 0.00% on VDD_SW).
- Release runs (`signoff run --release`): the top's is SIGNOFF FAIL on the
  open mutant item alone (30 checks passed), since the release bars fail an
  open item; the tile's is SIGNOFF PASS (28 checks).

## Release

Version **1.2** is tag `v1.2`: the design of commit f30bffc with these
records. Its tile is signed off (SIGNOFF PASS, whole run of 7c1642f, same
tile layout); its top is SIGNOFF OPEN, with 29 checks passed and mutants
open on its `tool:` row, so release 1.2 is not signed off in full.

Versions **1.1** (tag `v1.1`, commit 31bf98c) and **1.0** (tag `v1.0`,
commit 3f33d3c) are built from their tags, since the top's RTL has changed
since; run records `runs/release-1.1.rst` and `runs/release-1.0.rst`. The
release 1.1 top's final stage (`flow/pichincha_fec_release11.mk`,
`flow/pichincha_fec_release11/`, `signoff/pichincha_fec_release11.toml`)
and its same-layout check (`scripts/same_layout.py`) stay in this tree but
are no longer built; they run at tag `v1.1`.

- Rebuilding from a clean checkout: link `build/` to an empty folder and run
  `make signoff`. It builds the release 1.0 tile, the tile's ECO and the
  top (about 15 min for all layouts), then signs off the tile (33 min alone)
  and the top, and runs the own checks. The top's sign-off took 87 min at
  `-j 14` and 109 min at `-j 12` (CI beside it for 16 minutes) on release 1.2, drc most of it (448 windows
  of the kit's deck in 55 minutes at `-j 14`); `make signoff` runs it at
  `-j 4`, which takes longer. Run nothing else beside the top's sign-off: it
  takes 30 to 45 GB, and its DRC slows down on a shared machine (run record
  `runs/release-1.2.rst`).
  Then `make handoff HANDOFF_FLAGS=--allow-open` collects the package in
  `build/handoff/1.2`, since the top's verdict is at best OPEN.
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
levels of the release with the tile's mutants, the release 1.0 tile to GDS, the
release 1.1 tile's ECO on it and the release's top to global placement
with the floorplan check, the check that every mode's constraints read alone
in the flow, equivalence of the tile's netlist against the RTL,
`signoff run --early` on both levels, the scan shift simulation of both levels,
the four-state checks, and the bench runs with the mutant-invariant checkers
and their self test. After the ECO's RTL, three chains run side by side,
each serial and at four threads: the RTL checks, the layout with the checks
that read it, and the own checks' simulations. It needs the installed EDA tools described in `tools/README.rst` and
the sign-off command `signoff`, which judges every result; `.ci/run` installs
the Python packages it uses.

Other targets: `make signoff` (release 1.2's levels, and the release 1.0 tile that the tile's ECO starts from, to GDS, sign-off with `--record` and every own check, outside CI; about 3 hours and up to 45 GB of memory), `make handoff` (the chip team's package from the release's signed-off runs), `make performance` (decoder curves from the model), `make tile` and `make top` (synthesis to global placement),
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
| `doc/release_notes.rst` | releases 1.0 to 1.2 for the chip team: verdicts, targets, open items, known limitations, rebuilding |
| `runs/` | run table and records |
| `tools/README.rst` | the tools, their versions and which one runs each step |

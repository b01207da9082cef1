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

Figures come from one `make signoff` from a clean checkout of commit 3f33d3c,
with `build/` linked to an empty folder (2 h 57 min; run record
`runs/release-1.0.rst`), and from the release runs on that build. The
die is 427.68 x 511.65 um.

- `fec_tile`: **SIGNOFF PASS**, 26 checks (27 in the release run, where the
  record check compares).
- `pichincha_fec`: **SIGNOFF OPEN**, 29 checks passed and only mutants open
  (`signoff/pending`). Under the release bars, which fail an open item, the
  same check fails the release run. Since then its pending row has become a
  `tool:` row, with own checks standing in for every survivor (see Status).

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained | 512 Gb/s | 512 Gb/s | testbench run workload, RTL and final netlists |
| latency, port to port | at most 200 cycles | 190 in both modes | testbench runs workload and lowpower |
| decoder threshold (10% of windows failing, 8 iterations) | sets the peak workload | BER 0.00282 | reference model |
| die area (goal) | at most 221,500 um2 | 218,822 um2 | top sign-off, check goals |
| tile size (locked 52,000) | synthesized at most 1.5 x 52,000 | 50,568 synthesized | tile sign-off, check size |
| top size (locked 40,000) | synthesized at most 1.5 x 40,000 | 51,456, tiles excluded | top sign-off, check size |
| setup, SS, tile, every mode | met, with 25 ps kept | +53.0 ps | tile sign-off, check slack |
| hold, FF, tile, every mode | met, with 5 ps kept | +10.2 ps | tile sign-off, check slack |
| setup, SS, top, every mode | met, with 25 ps kept | +57.1 ps | top sign-off, check slack |
| hold, FF, top, every mode | met, with 5 ps kept | +16.0 ps | top sign-off, check slack |
| flat timing across the hierarchy | met, same margins | setup +40.8 ps, hold +10.4 ps | `make flat-timing` |
| SLVT share, all levels | at most 25% of cells | 0% | `make vt-share` |
| static IR, tile at the workload | at most 0.4% | VDD 0.307%, VSS 0.293% (17.8 mW) | tile sign-off, check ir |
| static IR, top at the workload | at most 2.0% | VDD 1.548%, VDD_SW 0.815%, VSS 1.593% (542.4 mW) | top sign-off, check ir |
| static IR summed, 1.25 x peak | at most 3% | VDD 2.318%, VDD_SW 1.403% | `make ir-sum` |
| DRC and LVS, both levels | no class beyond a stock block's | pass (DRC on the windows that sign-off samples: 448 of 2,236 at the top, 36 of 144 at the tile) | sign-off |
| equivalence, final netlists | proved | pass (equiv and rtl) | sign-off |
| memory BIST, every macro | pass | pass on the RTL and on the top's final netlist | testbench run mbist; `make bist-netlist` |
| isolation, reset, power intent | clamps, enables, supplies, no X | pass | `make x-checks`, `make power-intent` |
| scan shift, every chain | all 16 chains at 100 MHz | pass on the final netlists of both levels | `make scan-shift LEVEL=...` |
| top abstract against the layout | every arc within 2 ps or 0.5% | 4,136 arcs within 0.91 ps | `make abstract-check` |
| mutants | 26 of 30 caught | tile pass; top 25 of 30 | sign-off, check mutants; `signoff/pending` |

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
Stages are redone when their sources' content changes.

RTL freeze: no RTL file changed since commit 16a0243.

Open:

- The top's mutant check: 25 of 30 caught, 26 needed. Its pending row in
  `signoff/pending` is a `tool:` row, because the command cannot decide the
  five survivors on a design of this size. At `-j 4` the kernel ends its
  proof's and search's netlist steps, which run side by side (25.8 and
  21.8 GB). At `-j 1`, also with `patience = 30`, both finish, but the
  search calls the design too large and every survivor's proof stops at a
  CPU limit of 20 s that patience does not raise (run record
  `runs/mutants-patience.rst`). Run by hand with 600 to 900 s, the same
  prover proves survivors 2, 10 and 27 equivalent. Own checks stand in for
  all five: `make mutant-proofs` (2, 10, 27), `make mutant-invariants` (7,
  19) and `make anchor-flag-fanout` (19), each with a self test; Pichincha-FEC
  verification, section Sign-off mutants, says what each shows and what it
  does not. The top is therefore not signed off, and it fails the release
  bars on this item. `make mutants-top` runs the check alone at `-j 1` (about
  65 min). No whole `make signoff` lets the check finish here: the top's
  sign-off at `-j 1` was stopped after 2 h 44 min with drc at 11 of its 448
  windows, so the whole run keeps `-j 4`.

Release 1.1 (in progress, no tag): the tile's functional ECO that admits
decodes whose two flips need two words of one codeword macro (Pichincha-FEC
specification, section Release 1.1: two-flip decodes).

- Landed: the rule in the reference model, with its search and sweep
  (crossed pairs 280 to 0 and word-organisation triangles 640 to 0, none left
  in full mode; `make release11-patterns`) and the performance curve beside
  release 1.0 (`make performance-release11`); the RTL as a patch that make
  applies to a copy (`eco/release11.patch`, `make eco-rtl`); every bench run
  again on release 1.1 vectors, the two-flip decodes in the review run (`make bench-release11`, in
  CI); the tile ECO as scripted stages on the released tile's routed database
  (`make LEVEL=fec_tile_release11`) with its own sign-off configuration and a
  `[frozen]` table (run record `runs/release11-tile-eco.rst`).
- The 1.1 tile, `signoff run signoff/fec_tile_release11.toml -j 4 --record`
  on the layout of commit 9049624: **SIGNOFF PASS**, 27 checks (bench,
  coverage and mutants on the patched RTL, equiv, rtl, frozen, drc, lvs among
  them), setup +39.5 ps at SS, hold +9.1 ps at FF; the ECO added 1,163 cells
  and moved or removed none.
- Open: the top has not taken the new tile's views; no whole run of the 1.1
  levels from a clean checkout; no tag v1.1 and no 1.1 hand-off.

## Release

Version **1.0** is commit 3f33d3c (tag `v1.0`). On it, from a clean
checkout, `make signoff` ran whole, and `signoff run --release` ran at both
levels on the same build (run record `runs/release-1.0.rst`):

| level | `make signoff` | `signoff run --release` |
|---|---|---|
| `fec_tile` | SIGNOFF PASS, 26 checks | **SIGNOFF PASS**, 27 checks (39 min) |
| `pichincha_fec` | SIGNOFF OPEN, 29 checks passed, mutants open | SIGNOFF FAIL: 30 checks passed (record among them), mutants failed as the open item (1 h 40 min) |

- Closed and open: as in Status above. The tile is signed off. The top is
  not: its one open item, the mutant check, fails the release bars. Every
  other check of the top passed in both runs.
- Targets: the table above, from these runs.
- Rebuilding from a clean checkout: link `build/` to an empty folder and run
  `make signoff`. It took 2 h 37 min alone at commit 3baaf41 and 2 h 57 min
  with the release runs sharing the machine here, and 4 h 48 min from a clean
  checkout of 342f61b on another machine of this kind (exit 0, same verdicts
  and figures), so plan 2.5 to 5 hours. The machine's 47 GB fill up at the
  top's survivor proof, whose processes the kernel ends, as recorded. Then
  `make handoff HANDOFF_FLAGS=--allow-open` collects the package (53 files,
  1.1 GB, 33 s), since the top's verdict is OPEN.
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

Other targets: `make signoff` (both levels to GDS, sign-off with `--record` and every own check, outside CI; 2.5 to 5 hours and up to 47 GB of memory), `make handoff` (the chip team's package from the signed-off runs), `make performance` (decoder curves from the model), `make tile` and `make top` (synthesis to global placement),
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

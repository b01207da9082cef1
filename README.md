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
7c1642f). Its layout has the same bytes at the release's commit. That run's
top failed clocks on one clock pin and was stopped; the top was then laid
out again three times. The top's figures come from the layout of commit f30bffc,
built in a working folder, and one `signoff run` of every check but drc and
mutants on it (`--only`, in its own folder; same record, section Fifth
try): 22 checks passed (lock, rebuilt, size, structure, placement, design, equiv, crossings, grid, coverage, rtl, bench, power, gatesim, macros, lvs, electrical, parasitics, slack, corners, ir, routing), frozen and antenna were n/a, and clocks, constrained, sdc, exceptions, levels, goals and faults had not ended when these records were written. drc did not run on that layout: in the stopped whole run
it had judged 48 of its 448 windows in 63 minutes, and at that pace it
would have taken about ten hours. The own checks ran by hand on the
same build: all passed, flat timing among them; ir-sum and ir-maps could not run, since they read the top's full report, which the stopped run did not write.

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained | 512 Gb/s | 512 Gb/s | testbench run workload, RTL and final netlists |
| latency, port to port | at most 200 cycles | 190 in both modes | testbench runs workload and lowpower |
| full mode after low power, with `VDD_SW` left on | back in full mode | OFF 64 edges after the request falls, FULL at the first frame start after ARM | testbench runs lowpower and powerfault; power control unit bench |
| decoder threshold (10% of windows failing, 8 iterations) | sets the peak workload | BER 0.00282 | reference model |
| decodes needing two words of one codeword macro (since release 1.1) | admitted | crossed pairs 280 to 0, word-organisation triangles 640 to 0; full-mode window failures at BER 1e-5 from 2.8e-8 to 3.5e-11 | reference model (`make release11-patterns`, `make performance-release11`); testbench run review |
| die area (goal) | at most 221,500 um2 | 218,822 um2 | the top's outline, unchanged since release 1.0; check goals had not ended |
| tile size (locked 52,000) | synthesized at most 1.5 x 52,000 | 50,725 synthesized | tile sign-off, check size |
| top size (locked 40,000) | synthesized at most 1.5 x 40,000 | 53,038, tiles excluded | top sign-off, check size |
| setup, SS, tile, every mode | met, with 25 ps kept | +39.5 ps | tile sign-off, check slack |
| hold, FF, tile, every mode | met, with 5 ps kept | +9.1 ps | tile sign-off, check slack |
| setup, SS, top, every mode | met, with 25 ps kept | +32.3 ps (+401.5 ps in shift) | top sign-off, check slack |
| hold, FF, top, every mode | met, with 5 ps kept | +21.9 ps | top sign-off, check slack |
| flat timing across the hierarchy | met, same margins | pass: setup +27.6 ps, hold +9.7 ps at FF, both inside the tiles; across the tile edges +41.0 ps and +34.9 ps | `make flat-timing` |
| SLVT share, all levels | at most 25% of cells | 0% | `make vt-share` |
| static IR, tile at the workload | at most 0.4% | VDD 0.313%, VSS 0.299% (18.2 mW) | tile sign-off, check ir |
| static IR, top at the workload | at most 2.0% | VDD 1.54%, VSS 1.59%; VDD_SW 0.00% as the check's log reads (0.83% on the layout of ce33043; not examined) | top sign-off, check ir |
| static IR summed, 1.25 x peak | at most 3% | not run (it reads the top's full report, which the stopped run did not write) | `make ir-sum` |
| DRC and LVS, both levels | no class beyond a stock block's | tile: pass (DRC on the 36 of 144 windows that sign-off samples); top: LVS pass, DRC not run on the final layout | sign-off |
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
tile's sign-off, and on the top: equivalence, setup and hold with their
margins in every mode, slew, static IR on VDD and VSS, LVS, flat timing,
the power intent check, scan shift on the final netlist,
the top's LEF and Liberty views, and the bump map and pin list. The flow
times each mode from its own constraints (`make mode-constraints`). Stages
are redone when their sources' content changes.

Open:

- On the release's top layout (commit f30bffc) sign-off's clocks,
  constrained, sdc, exceptions, levels, goals and faults checks had not
  ended when their run was stopped to land these records. The clock pin of the moved `pwr_sw_req`
  register, whose slew failed clocks on the layout of 7c1642f, has not been
  judged by sign-off since its mend. ir-sum has not run, and the VDD_SW drop
  that the ir check's log reads (0.00%) was not examined.
- The top's DRC was not judged on the release's layout (commit f30bffc).
  No whole `make signoff` of that commit was made: the whole run of 7c1642f
  found a clock-slew failure on the top and was stopped, and the layouts
  that followed were checked by `signoff run --only` without drc and
  mutants. At the pace of the stopped run (48 of 448 windows in 63 minutes,
  beside the other checks) drc alone would take hours more than the session
  had. The top's verdict is therefore not known, and it is not signed off.
- The top's mutant check: 25 of 30 caught, 26 needed, with the same five
  survivors in every release. Its pending row in `signoff/pending` is a
  `tool:` row, because the command cannot decide the survivors on a design
  of this size. At `-j 4` the kernel ends its proof's and search's netlist
  steps, which run side by side (21 to 26 GB each). At `-j 1`, also with
  `patience = 30`, both finish, but the search calls the design too large
  and every survivor's proof stops at a CPU limit of 20 s that patience does
  not raise (run record `runs/mutants-patience.rst`). Run by hand with 600 to
  900 s, the same prover proves survivors 2, 10 and 27 equivalent. Own checks
  stand in for all five: `make mutant-proofs` (2, 10, 27), `make
  mutant-invariants` (7, 19) and `make anchor-flag-fanout` (19), each with a
  self test; Pichincha-FEC verification, section Sign-off mutants, says what
  each shows and what it does not. The top is therefore not signed off, and
  it fails the release bars on this item. `make mutants-top` runs the check
  alone at `-j 1` (about 40 min). On release 1.2's RTL, `make mutants-top`
  gave 25 of 30 and 15 of 20 (run record `runs/release-1.2.rst`); the check
  was not run again with the final layout, since it reads only the RTL and
  the bench, which have not changed since.

## Release

Version **1.2** is commit f30bffc with these records, and it is not tagged.
Its tile is signed off (SIGNOFF PASS, whole run of 7c1642f, same tile
layout); its top has passed every sign-off check that ran on its final
layout (22 checks passed; 7, clocks among them, had not ended when the run was stopped), but drc was not run and mutants stays open, so release
1.2 is not signed off. The release runs (`signoff run --release`) were not
made for release 1.2.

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
  and the top (1 h 50 min alone), and runs the own checks. Run nothing
  else beside the top's sign-off: it takes 30 to 45 GB, and its DRC slows
  down threefold on a shared machine (run record `runs/release-1.2.rst`).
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

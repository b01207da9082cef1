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

![placed top level](doc/images/pichincha_fec_place.png)

## Targets and results

Figures come from the runs recorded in `runs/`, at commit 1a4a8e9 unless a row
says otherwise. The tile (`fec_tile`) is signed off: one whole run of the
sign-off command gave SIGNOFF PASS with 26 checks. The top (`pichincha_fec`)
has reached global route and is not signed off (see Status).

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained | 512 Gb/s | 512 Gb/s | testbench run workload on the RTL, and the tile's gate-level runs |
| latency, port to port | at most 200 cycles | 190 in both modes | testbench runs workload and lowpower |
| decoder threshold (10% of windows failing, 8 iterations) | sets the peak workload | BER 0.00282 | reference model, 16,000 windows a point |
| tile size (planned 26,000, locked 52,000) | synthesized at most 1.5 x 52,000 | 50,568 synthesized, 58,473 placed | tile sign-off, check size |
| top size (planned 20,000, locked 40,000) | synthesized at most 1.5 x 40,000 | 52,427, tiles excluded | first synthesis (commit f92e67e) |
| core_clk setup, SS, extracted, tile | met | +49.7 ps | tile sign-off, check slack |
| core_clk hold, SS and FF, tile (full and shift) | met | +25.4 ps SS, +9.4 ps FF | tile sign-off, check slack |
| core_clk setup, SS, top | met | -6.3 ps at global placement, ideal clocks (commit 3ebe42d) | `runs/top-placement-long-wires.rst` |
| core_clk setup, SS, top after the clock tree and global route | met | -62 ps after the tree, -202 ps at global route (commit 23dc62d) | `runs/top-clock-tree.rst` |
| clock skew and insertion, tile | within the sign-off bars | 27.4 ps, 246 ps at SS | tile sign-off, check clocks |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | synthesis and placed netlists of both levels |
| static IR, tile share at 1.25 x peak | at most 0.4% | 0.30% on VDD (17.7 mW) | tile sign-off, check ir |
| static IR, top share, VDD and VDD_SW | at most 2.0% | not run | open |
| DRC and LVS, tile | no class beyond a stock block's | pass | tile sign-off, checks drc and lvs |
| DRC and LVS, top | as above | not run | open |
| memory BIST, every macro | pass | pass on the RTL, fail map zero | testbench run mbist |
| isolation, four-state | no X into always-on flops or ports | none (1,678 registers, 56 macros, 7 outputs checked) | `make -C tests/x_checks isolation` |
| reset, four-state | no unknown control output | none | `make -C tests/x_checks reset-x` |
| scan shift, every chain | all 16 chains at 100 MHz | pass (placed netlists of both levels) | `make scan-shift LEVEL=...` |
| mutants, top and tile | 26 of 30 and 14 of 20 caught | tile pass; top 25 of 30 and 14 of 20 | sign-off, check mutants; `signoff/pending` |

## Status

Closed: the specification with its review table, the reference model and its
vectors, the RTL of every unit at full size, the self-checking testbench
(twelve runs, passing on the RTL from zero and random starts and on the tile's
netlists), coverage, the four-state isolation and reset checks, the scan shift
simulation, synthesis and placement of both levels within 50 ps of 1.0 GHz,
and the tile to GDS with its abstract and its sign-off.

Open, each listed in `signoff/pending` or below:

- The top's detailed routing, GDS and whole sign-off in every mode, and its IR
  maps on VDD and VDD_SW with the bumps as sources. The top has a clock tree
  and a global route with no overflow, but setup is 202 ps short: the fold
  wires of tile 3 must climb over the tile and turn its north-east corner,
  which needs a channel above tile 3 in the floorplan.
- Flat timing across the hierarchy: `make flat-timing` runs on the placed top and
  misses by 52.5 ps on two scan outputs (the tiles' own paths and every path
  across a tile edge meet); the routed top is still to come.
- The top's mutant check: 25 of 30 caught. The five survivors change no output,
  and the command's proof that would replace them runs out of memory, so the
  row in `signoff/pending` starts with `tool:` and the check runs outside CI
  (`make mutants-top`).
- Memory BIST on the final netlist of the top (it passes on the RTL).
- Known decoding limitations, kept as expected failures in the model tests:
  see the specification, section Known limitations.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage` at both
levels with the tile's mutants, the tile to GDS and the top to global placement
with the floorplan check, equivalence of the tile's netlist against the RTL,
`signoff run --early` on both levels, the scan shift simulation of both levels
and the four-state checks. It needs the installed EDA tools described in `tools/README.rst` and
the sign-off command `signoff`, which judges every result; `.ci/run` installs
the Python packages it uses.

Other targets: `make tile` and `make top` (synthesis to global placement),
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
| `doc/model.rst` | the reference model, threshold run |
| `doc/verification.rst` | testbench runs, four-state checks, coverage of the review findings |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `runs/` | run table and records |
| `tools/README.rst` | the tools, their versions and which one runs each step |

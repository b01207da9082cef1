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

![routed top level](doc/images/pichincha_fec_route.png)

## Targets and results

Figures come from the runs recorded in `runs/`, on the top's layout of
commit 16a0243 unless a row says otherwise. The tile (`fec_tile`) is signed
off: SIGNOFF PASS, 26 checks, in a whole run with `--record`. The top
(`pichincha_fec`) passed 27 checks of its whole run (constraints of 72f5f13)
and failed sdc, where `scan_in` had no outside delay outside shift; the
constraints of 4d7e908 mend that, and a run of lock, sdc, slack, constrained
and exceptions on the same layout with them passed all five. The mutant check is open
(see Status).

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained | 512 Gb/s | 512 Gb/s | testbench run workload, RTL and final netlists |
| latency, port to port | at most 200 cycles | 190 in both modes | testbench runs workload and lowpower |
| decoder threshold (10% of windows failing, 8 iterations) | sets the peak workload | BER 0.00282 | reference model |
| tile size (locked 52,000) | synthesized at most 1.5 x 52,000 | 50,568 synthesized | tile sign-off, check size |
| top size (locked 40,000) | synthesized at most 1.5 x 40,000 | 51,751, tiles excluded | top sign-off, check size |
| core_clk setup, SS, extracted, tile | met | +41.6 ps | tile sign-off, check slack |
| core_clk hold, FF, tile (full and shift) | met | +10.9 ps | tile sign-off, check slack |
| core_clk setup, SS, top, every mode | met | +61.9 ps | top sign-off, check slack |
| core_clk hold, top, every mode | met | +12.6 ps at FF | top sign-off, check slack |
| clock skew and insertion, tile | within the sign-off bars | 19.1 ps, 259 ps at SS | tile sign-off, check clocks |
| SLVT share, all levels | at most 25% of cells | 0% | `make vt-share` |
| static IR, tile share at the workload | at most 0.4% | 0.23% on VDD (17.7 mW) | tile sign-off, check ir |
| static IR, top share at the workload | at most 2.0% | VDD 1.746%, VDD_SW 0.774%, VSS 1.623% (541.3 mW) | top sign-off, check ir |
| static IR summed, 1.25 x peak | at most 3% | VDD 2.452%, VDD_SW 1.238% | `make ir-sum` |
| DRC and LVS, tile | no class beyond a stock block's | pass | tile sign-off |
| DRC and LVS, top | as above | pass (DRC on 467 of 2332 windows, as sign-off samples them) | top sign-off |
| equivalence, top final netlist | proved | pass (equiv and rtl) | top sign-off |
| memory BIST, every macro | pass | pass on the RTL and on the top's final netlist | testbench run mbist; `make bist-netlist` |
| isolation and reset, four-state | no X into always-on flops or ports; no unknown control output | pass | `make x-checks` |
| scan shift, every chain | all 16 chains at 100 MHz | pass on the final netlists of both levels | `make scan-shift LEVEL=...` |
| flat timing across the hierarchy | met | setup +30.8 ps, hold +11.0 ps at FF | `make flat-timing` |
| mutants | 85% caught | tile pass; top 25 of 30 | sign-off, check mutants; `signoff/pending` |

## Status

Closed: the specification with its review table, the reference model, the RTL
of every unit at full size, the self-checking testbench, coverage in CI, the
four-state checks, both levels to GDS, the tile's sign-off, and on the top:
detailed routing with no violations, equivalence with the RTL and the
synthesized netlist, setup and hold in every mode, slew, static IR on all
three rails, DRC and LVS, flat timing, the summed IR drop, memory BIST and
scan shift on the final netlist. Stages are redone when their sources'
content changes.

RTL freeze: the RTL of commit 16a0243 is frozen. No RTL file changed in the
runs above, and no open item calls for an RTL change.

Open, each listed in `signoff/pending`:

- The top's mutant check: 25 of 30, with a `tool:` row for the survivor proof
  that runs out of memory or time.

Also open: `make signoff` is written to rebuild both levels and run sign-off
and every own check, but it has not yet been run whole from a clean checkout,
so its first result is not recorded. The signed-off layout was built with
the constraints of 72f5f13; `make` now rebuilds the top from those of
4d7e908, whose only change is the scan_in exception, and that rebuilt layout
has not had a sign-off run of its own.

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

Other targets: `make signoff` (both levels to GDS, sign-off and every own check, outside CI), `make tile` and `make top` (synthesis to global placement),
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

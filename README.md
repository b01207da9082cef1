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

Figures come from the runs named in `runs/`; the commit is given with each.
Nothing is signed off yet: the design has reached placement at both levels,
and routing, GDS and the full sign-off are open (see Status).

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained | 512 Gb/s | 512.0 Gb/s | testbench run workload, RTL |
| latency, port to port | at most 200 cycles | 190 in both modes | testbench runs workload and lowpower, RTL |
| decoder threshold (10% windows failing, 8 iterations) | defines the peak workload | BER 0.00282 | reference model, 16,000 windows a point |
| tile size (planned 26,000, locked 52,000) | synthesized at most 1.5 x 52,000 | 49,797 cells | first synthesis |
| top size (planned 20,000, locked 40,000) | synthesized at most 1.5 x 40,000 | 53,238 cells | first synthesis, tiles excluded |
| core_clk setup at SS, placed tile | WNS no worse than -50 ps | +36 ps | tile global placement, ideal clocks |
| memory BIST, every macro, RTL | pass | pass, fail map zero | testbench run mbist |
| isolation, four-state | no X into always-on logic | none (1,678 registers, 56 macros, 7 outputs) | `make -C tests/x_checks isolation` |
| reset, four-state | no unknown control output | none | `make -C tests/x_checks reset-x` |
| setup/hold in every mode, SS and FF, extracted | met | not run | open |
| SLVT share | at most 25% | no SLVT cells used | synthesis uses LVT and RVT only |
| static IR, VDD and VDD_SW, 1.25 x peak | at most 3% (top 2.0 + tile 0.4) | not run | open |
| DRC, LVS | clean | not run | open |

## Status

Closed: specification, reference model and vectors, RTL of every unit at full
size, the self-checking testbench (twelve runs, all passing on the RTL from
zero and random starts), the four-state isolation and reset checks, synthesis
of both levels, the tile's floorplan and global placement, and the top's
floorplan with its macros.

Open: clock trees, routing, GDS, the tile abstract from a routed tile, the full
sign-off run at both levels in every mode, the IR maps, flat timing across the
hierarchy, the scan shift simulation, and equivalence of the tile netlist (the
proof did not finish within its budget; see `runs/`). Each open item is listed
in `signoff/pending` with its figure and reason.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the model tests, `signoff run --only lock,design,bench` at both levels,
synthesis and global placement of the tile with the floorplan check,
equivalence of that netlist against the RTL, and `signoff run --early` on both
levels. It needs the installed EDA tools described in `tools/README.rst` and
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
| `doc/model.rst` | the reference model, threshold run |
| `doc/verification.rst` | testbench runs, four-state checks, coverage of the review findings |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `runs/` | run table and records |
| `tools/README.rst` | the tools, their versions and which one runs each step |

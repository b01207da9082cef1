Top sign-off
============

First whole run
---------------

The first whole run of ``signoff run signoff/pichincha_fec.toml -j 4`` judged
the routed top of commit 74c39d9 before its ECO stage existed (setup -21.9 ps
by the flow's own report), with the tile of the same commit, in the four modes
full, lowpower, shift and mbist. It took 95 minutes, 57 of them in the DRC
deck, and peaked near 44 GB while two proofs of the mutant check ran. It
ended ``SIGNOFF FAIL`` with 22 checks passed::

    FAIL  equiv        fail macros: 8 of 10000 macro inputs differ from the synthesised netlist: u_tile3/scan_in[0], ...
    FAIL  rtl          error registers: 98 of 9797 registers' next states are undecided, with differences elsewhere: u_status.commits[10], ...
    FAIL  electrical   fail slew/full/SS: 4 pins over; worst rebuffer877/A 0.3993 ns (at most 0.32)
    FAIL  slack        fail setup/full/SS: -0.031048 ns, u_tile0/ship_data[206] to u_fold_combine.combine[206]$_DFFE_PP_/D; 29 of 26701 endpoints miss
                       fail hold/shift/FF: -0.015996 ns, u_codeword_2_6.address[1]$_DFF_P_/QN to u_codeword_2_6.u_macro/raddr_in[1]; 45 of 28612 endpoints miss
    FAIL  ir           fail drop/VDD: 11.043 % (at most 2), 77.3 mV at u_bank_30.u_macro (295.072, 459.984)
                       fail drop/VSS: 11.745 % (at most 2), 82.2 mV at u_bank_22.u_macro (295.072, 200.016)
    OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  levels       fail fec_tile: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for pichincha_fec

Passed: lock, size, structure, placement, design, crossings, grid, coverage,
bench (16 runs), lvs, power (399.5 mW at the workload), parasitics, corners,
macros, gatesim (24 runs), exceptions, clocks, constrained, sdc, routing and
drc. Setup and hold misses were the same in lowpower and mbist as in full.

Causes and what followed
------------------------

* **equiv, rtl.** The stitch puts the top's segment of chains 0 to 7 between
  the ports ``scan_in[7:0]`` and tile 3's scan inputs, so those tile pins are
  driven by scan flops in the final netlist and by the ports in the
  synthesized one. ``[[inserted]]`` takes ports only (a tile pin there stops
  the check with "matches no port of the final netlist"). The 98 undecided
  registers of ``u_status`` were not analysed further. Open. The fix is to
  stitch the top's segment after tile 0, so that only ``scan_out[7:0]`` are
  rewired.
* **ir.** Each rail had one 1.6 um strap every 50 um on M8 and on M9, and the
  kit's upper layers have about 0.4 ohm a square, so the whole centre column
  dropped 20 to 40 mV and the worst pins 77 mV. The straps are now 2 um wide
  (the rules' maximum) and each rail has one every 12.5 um, with the bumps
  still on their 50 um lattice.
* **slack, electrical.** Sign-off read setup 21 ps and hold 16 ps worse than
  the flow. The ECO stage now keeps 25 ps of setup and 20 ps of hold margin
  and repairs slew first.
* **levels, record.** The tile was then signed off again on its own (below),
  and the top's runs are recorded.
* **mutants.** As before (``signoff/pending``): the proof that would settle
  the five survivors was killed again, with one of its two processes near
  21 GB.

Tile
----

The tile's pins moved to its east edge in the same commit, so the tile was
signed off again, with ``--record``: ``SIGNOFF PASS fec_tile``, 26 checks, in
22.5 minutes. Setup +41.6 ps at SS, hold +10.9 ps at FF, clock skew 19.1 ps,
latency 259 ps, static drop 0.233% on VDD at 17.7 mW, DRC and LVS pass.

Final layout
------------

The layout of commit 93ed684 (top's flops at the end of chains 0 to 7, M8 and
M9 straps 2 um wide every 12.5 um a rail, ECO with margins) was judged by
``signoff run ... -j 4 --record --only`` every check but drc and mutants, in
32 minutes: ``SIGNOFF FAIL``, 23 checks passed, equiv and rtl among them::

    FAIL  electrical   fail slew/full/SS: 6 pins over; worst rebuffer871/A 0.3996 ns (at most 0.32)
    FAIL  slack        fail hold/shift/FF: -0.021387 ns, u_codeword_0_0.write$_DFF_P_/QN to u_codeword_0_0.u_macro/wen_in; 46 of 28612 endpoints miss
    FAIL  ir           fail drop/VDD: 8.0441 % (at most 2), 56.3 mV at u_bank_29.u_macro (295.072, 479.424)
                       fail drop/VDD_SW: 2.8023 % (at most 2), 19.6 mV at u_tile7 (374.568, 450.232)
                       fail drop/VSS: 6.7776 % (at most 2), 47.4 mV at u_bank_21.u_macro (295.072, 219.456)
    FAIL  levels       fail fec_tile: build/signoff/fec_tile/report.json says PASS, but changed since: rtl/pichincha_fec.sv

============================ ================= ===============
figure                       first whole run   final layout
============================ ================= ===============
setup WNS, SS                -31.0 ps          +4.8 ps
hold WNS, FF                 -16.0 ps (shift)  -21.4 ps (shift)
static drop, VDD             11.04%            8.04%
static drop, VSS             11.75%            6.78%
power at the workload        399.5 mW          541.0 mW
slew misses                  4 pins            6 pins
============================ ================= ===============

The power rose by a third between the two runs, with the wider straps and
the new stitch; the cause was not analysed. The hold misses are SRAM enable
and address inputs in the two test modes, which the flow's own hold repair
reads as met, and the IR maps (``doc/images/pichincha_fec_ir_VDD.png``) put
the worst drop at the SRAMs of the east bank column. The levels failure comes
from a comment edit in ``rtl/pichincha_fec.sv`` after the tile's run. Not
run on this layout: drc and mutants. Flat timing, scan shift, memory BIST on
the netlist and the four-state checks were run on it (``doc/verification.rst``).

The power at the workload rose between these two runs because the second
counts each tile with the 17.73 mW of its own run (8 x 17.73 = 141.8 mW, the
whole difference of 141.5 mW): in the first run the tile's own report did not
yet exist, and sign-off took the tile's power from its Liberty view alone,
as its note on the power check said.

Power grid and timing modes
---------------------------

Causes, from the reports of the run above:

* **ir.** The solver's segment currents (ir/VDD.current.csv) showed each
  SRAM's 8 mA climbing through two 0.12 um M5 straps and two-cut V5 vias at
  4 mA each, then up to 10 um along 0.288 um M6 to an M7 strap. Each SRAM
  now has its own grid (M5, M6 and M7 straps from its M4 rails to M8), the
  tiles have M6 every 4.32 um and M7 every 10.8 um with their centre row
  between an M6 strap of each rail, M8 and M9 carry each rail every 6.25 um,
  and ground has bumps of its own (doc/floorplan.rst, Power grid).
* **slack (hold), electrical.** The flow read each test mode over full mode,
  which left full's BIST selects at 1 by case analysis; the BIST side of the
  SRAM input muxes was never timed, and six write-mask nets looked constant
  to the slew repair. The ECO now repairs slew with no mode's constants and
  hold in full, mbist and shift.
* **levels.** The tile was signed off again with --record (SIGNOFF PASS,
  26 checks, setup +41.6 ps, hold +10.9 ps).

A first grid trial with 0.5 um M5 and M6 straps every 2.16 um over the
SRAMs overflowed global routing over the SRAM columns (the stage ended at
-16.3 ns of total negative slack) and was dropped for narrower straps. A
sign-off of IR alone on the trial grid read 1.74% on VDD and 1.62% on VSS,
without the tiles' power, because that work tree had no tile report.

The layout of commit 16a0243 (constraints of 72f5f13) then had a whole run,
signoff run signoff/pichincha_fec.toml -j 4 --record, in 127 minutes (the
DRC deck ran on 467 of the die's 2332 windows, and ended last)::

    PASS  slack        87 of 87 items passed
    PASS  electrical   25 of 25 items passed
    PASS  ir           3 of 3 items passed
    PASS  drc          3 of 3 items passed
    FAIL  sdc          fail input_delay/full: scan_in[0], ... [0, 0] ns against the mean clock arrival at SS (min at most 0, max at least 0.45)
    OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL pichincha_fec (not signed off): 27 passed; failed: sdc; open: mutants

============================ ================= =============== =================
figure                       first whole run   93ed684 layout  16a0243 layout
============================ ================= =============== =================
setup WNS, SS                -31.0 ps          +4.8 ps         +61.9 ps
hold WNS, FF                 -16.0 ps (shift)  -21.4 ps        +12.6 ps
static drop, VDD             11.04%            8.04%           1.746%
static drop, VDD_SW          n/a               2.80%           0.774%
static drop, VSS             11.75%            6.78%           1.623%
power at the workload        399.5 mW          541.0 mW        541.3 mW
slew misses                  4 pins            6 pins          0
DRC                          pass              not run         pass
============================ ================= =============== =================

The sdc failure came from the constraints of 72f5f13, which gave scan_in no
outside delay outside shift: the specification's scan_in* entry budgets it
in shift alone, but sign-off matches its in_* entry (0.45 ns) to scan_in in
full, lowpower and mbist too, and the placed-layout run of CI (--early) reads
no pending rows, so CI failed. With the 0.45 ns budget kept as a plain
constraint, the layout flow had missed setup by 49 ps from scan_in to tile
3's scan inputs, a path that carries nothing while scan_en is low. The
constraints of commit 4d7e908 keep the 0.45 ns budget in every mode and give
scan_in a second cycle for setup outside shift; the reason and its proof
(the equivalence checks with scan_en at 0, and RTL that never reads scan_in)
stand beside it in the constraints. A run of ``--only
lock,sdc,slack,constrained,exceptions`` on the same layout with those
constraints passed all five (sdc 43 of 43, slack 87 of 87: setup +61.9 ps,
hold +12.6 ps, 21 exceptions, 3 multicycles), and CI passed at that commit
in 15.8 minutes, beside that run.

Own checks on this layout: flat timing passes (setup +30.8 ps, hold
+11.0 ps at FF, in every mode), the summed IR drop passes (VDD 1.962% at the
workload, 2.452% at 1.25 times it; VDD_SW 1.238%), scan shift of all 16
chains, memory BIST of all 56 macros on the final netlist, the four-state
checks, and the SLVT share (0%) pass.

Closure on the final outline
============================

The top moved to its final outline (427.68 x 511.65 um, 218,822 um2), and
both levels were then built and signed off from a clean checkout of commit
3baaf41, with ``build/`` linked to an empty folder, by one ``make signoff``.
Two later runs of the IR check on the same layout followed a change of the
bump lattice, which is not part of the layout.

Outline and flow
----------------

The die lost the channel above tiles 3 and 7, which had served the tiles'
north-facing fold pins before they moved to the east edge. Every macro and
region keeps its place within its band, so the centre column is 9.2 um
narrower (177.66 um) and the logic lanes 3 um narrower. The first layout on
the new outline was judged at global route: 14,813 tracks over the adjusted
capacity, all on edges with free tracks, the tightest spot (123% of what
detailed routing can fill) at the fold combine's region as before, and
+3.7 ps of setup after the stage's repair. Detailed routing then closed
with no violations, so the outline was kept.

The routed layouts missed setup at the finish stage, each time on a path
that hold repair had lengthened in a mode that could not see its setup:

=============================================== ========== ========= ======================================
flow                                            setup (ps) hold (ps) worst setup path
=============================================== ========== ========= ======================================
hold repaired in full, then mbist, then shift   -31.4      +21.9     bank 4 write enable, 8 hold buffers
full and mbist repaired in one view             -64.4      +22.2     in_cfg to the input stage (shift pads)
shift repairs only ends that miss 10 ps         -2.3       +21.7     u_schedule.readout_start
hold repair keeps the ECO's 25 ps setup margin  +22.3      +21.7     fold combine
ECO aims at 40 ps of setup (trial)              +39.0      +21.7     fold combine
tile placed on one corner, ECO at 40 ps         +49.3      +19.3     fold combine
=============================================== ========== ========= ======================================

Slacks are the finish stage's, setup at SS and hold at FF, in full mode
(shift and mbist read the same hold). Mbist mode times the BIST side of each
SRAM input mux and full mode the functional side, so the ECO's hold repair in
mbist put eight buffers behind bank 4's write-enable mux without seeing the
functional path through it. The stages now repair hold in a view with the
BIST selects left free, which times both sides at 1 GHz. Shift runs at
10 ns, and its hold repair padded D pins that the functional view had left
short of the margin for want of setup. In shift only the ends that miss
10 ps are repaired now, and hold repair keeps the setup margin. A sign-off
slack run on the fourth layout read setup 2.6 ps below the flow (+19.7 ps),
which set the ECO's aim at 40 ps for the 25 ps that sign-off must keep.

The tile's flow gave its two corners to the later stages as a make target's
own variable, which make also handed to placement whenever placement was
built on the way to them. The tile therefore came out of ``make gds`` placed
on two corners and out of ``make place`` on one. The stages now set their
corners themselves.

The top's stages also read one mode over another. Shift kept full mode's
false hold path and maximum delay on rst_n, and full mode kept shift's input
delay on it. Every constant and exception that differs between the modes is
taken off before the next mode is read, and ``make mode-constraints`` shows
each mode read after every other equal to the mode read alone (12 pairs at
the top, 2 at the tile). Its self test finds 8 of the 12 pairs different
with a plain reread.

The whole run
-------------

``make signoff`` at 3baaf41 took 2 h 37 min of wall time. The system's used
memory peaked at 46.5 GB (sampled every 30 s), and the largest single
process at 24.0 GB. The layouts it built were byte for byte those of the
working tree (same ``6_final.def`` of both levels).

========================= ============================================================
step                      result
========================= ============================================================
tile, top to GDS          pass
sign-off of fec_tile      SIGNOFF PASS, 25 checks (lock not applicable in the checkout)
bumps, hand-off tables    pass
sign-off of pichincha_fec SIGNOFF FAIL: 27 passed, ir failed, mutants open
own checks                all pass but ir-sum, which read the failed IR run
========================= ============================================================

The checkout stood where the specification's limits were not visible to
sign-off, so its lock check read "not applicable"; runs from the project's
own place pass it (``signoff run ... --only lock``, and in the IR runs below).

The top's IR failed on VDD, 3.30% at ``u_bank_28.u_macro`` (286.4, 498.9 um).
The new outline had moved the bump lattice, which then started at the first
strap crossing whose pad lies whole on the die. That left the north-east
banks 45 um from a VDD bump. ``scripts/bumps.py`` now places the lattice,
among the 64 places that keep every pad on the die, where every SRAM is
nearest to a bump of its rail (24.1 um at most), and ground's lattice the
same way among the places clear of the supply pads (28.0 um). Only the IR
sources and the bump map change, not the layout. The IR check on the same
layout then read:

======== ================== ================== ==================
rail     whole run          supply lattice     ground lattice too
======== ================== ================== ==================
VDD      3.301% FAIL        1.548%             1.548%
VDD_SW   0.735%             0.815%             0.815%
VSS      1.417%             2.124% FAIL        1.593%
======== ================== ================== ==================

The last run (``signoff run signoff/pichincha_fec.toml --only
lock,power,ir,rebuilt --record``, commit becbb2b) passed lock, power (542.4
mW), ir and rebuilt (the bump map, the pin list and the top's four views),
and ``make ir-sum`` on it gives VDD 2.318% and VDD_SW 1.403% at 1.25 times
the workload. The whole run was not repeated after this change.

Margins
-------

============== ============== ============== ==============
level          setup, SS (ps) hold, FF (ps)  source
============== ============== ============== ==============
fec_tile       +53.0          +10.2          sign-off, every mode
pichincha_fec  +57.1          +16.0          sign-off, every mode
flat           +40.8          +10.4          ``make flat-timing``, every mode
============== ============== ============== ==============

All keep the 25 ps and 5 ps margins. The ten worst endpoints of each mode are
in the record closure-endpoints. At the top, setup is limited by the fold
combine registers, whose inputs come from the tiles' east-edge ship pins
across the west lane, and hold by input-port paths of the input stage and
the scan inputs behind the ECO's 20 ps hold margin. Next would come a
register stage at the ship pins, or the combine region moved nearer the
tiles. In the tile, setup is limited by the lanes' E3 registers and hold by
the fold's scan inputs, which sit 10 ps above the margin.

Power and the SRAMs
-------------------

``python3 scripts/power_groups.py build/signoff/pichincha_fec --units`` on the
whole run:

============== ========== ======
group          mW         share
============== ========== ======
internal       319.4      58.9%
switching      18.6       3.4%
leakage        7.3        1.3%
clock          7.1        1.3%
macro          506.9      93.5%
total          542.4
============== ========== ======

The macro group holds the eight tiles at 17.84 mW each (142.7 mW, from the
tile's own run) and the 56 SRAMs at 364.2 mW. Each SRAM takes about 5.53 mW
from its Liberty view at the workload's pin activity (5.38 mW internal, 0.13
mW leakage) and the limits' power.macro_mw on top (1.2 mW a 64x64, 0.8 mW a
32x46), so 6.7 and 6.3 mW. With the specification's figures alone the SRAMs
would take 54.4 mW, 0.149 of that. Static drop is linear in the sink
currents with non-negative transfer resistances, so scaling the SRAMs'
currents by 0.149 puts the top's VDD drop between 0.149 x 1.548% = 0.23% and
1.548%. This is a note only; the sign-off figure stands. By unit, each SRAM
is about 1% of the power, the top's own named units under 1% each, and the
cells that synthesis and the layout named (23.0 mW) carry no unit.

Top run at the final commit
---------------------------

``signoff run signoff/pichincha_fec.toml -j 4 --record`` at commit 2104841,
on the same layout with the new bumps, took 104 minutes and ended::

    SIGNOFF OPEN pichincha_fec (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, faults, record

Lock, rebuilt (the tables and the top's four views) and ir passed in it, and
its figures equal those above. The own checks added after 3baaf41
(abstract-check, mutant-proofs and their self tests) passed on the same
layout.

Not done
--------

``make signoff`` as a whole (both levels and every own check in one run) was
not repeated after the bump change. The mutant check stays open with a plain
miss row (see signoff/pending). No release run was made.

Top routing
===========

These runs took the top from its clock tree to a routed, extracted database
and a GDS, through the stages ``grt``, ``route``, ``eco`` and ``finish`` of
``flow/pichincha_fec/``, on four threads (the whole chain from synthesis takes
about four minutes). The top did not route on its first floorplan, and four
changes were needed before detailed routing closed. Each was judged at global
route or in the first passes of the detailed router, and trial layouts were
built side by side as flow variants.

Floorplan and pins
------------------

The record ``top-clock-tree`` ended with tile 3's fold wires crowding its
north-east corner. A channel above the north tiles (the column now holds four
tile pitches, die 436.32 x 522.72 um) moved the tightest spot of global route
to the fold combine's strip (124% of what detailed routing can fill, at
(138, 307) um). One of its registers drove 45 fF into a buffer 13 um away,
because the route detoured round the strip. The region for the 544 combine
registers was then widened to the gap between bank groups 1 and 2 (60 x 52 um
in place of 10.8 x 43.2 um). The tightest spot moved to a bank's pin edge
(122% at (138, 221) um), although setup after global route read -178 ps
against -145 ps at the stage's own report, now mostly on scan and input
ports.

The first detailed route stopped before it began::

    [ERROR DRT-0073] No access point for u_tile5/fold_word[0] (fec_tile). 304 pins have none

The mirrored tiles' M3 pins lay 6 nm off the top's M3 tracks. The mirrored
tiles move west so that their M5 pins land on the M5 tracks, but M3 (0.036 um
from 0.009) and M5 (0.048 um from 0.012) can never both land once mirrored.
With the north pins on M3 alone and the shift taken from the pins' layers,
every pin had access, but the first pass left 263,461 violations, mostly
shorts on M6 (82,585) and M7 (46,263) at the tiles' north-east corners, where
each tile's 678 fold wires left its channel or climbed over it. The router
gave up after two starts. A global route that held back 40% of each layer
showed 14,555 tracks of overflow, and wider channels (21.9 um) did not lower
it. So every tile pin moved to the east edge, on M4, one on every second free
track, where the fold wires enter the centre column directly.

Long nets
---------

With the pins on the east edge the detailed route still stalled (365,515,
then 197,434 and 117,879, then back to 347,187 violations), now mostly on M7
around the fold combine. The 6,816 nets of over 100 um had been held to M6 and
M7 alone, and global route left M6 5,100 tracks short there. Three variants
from the same placement settings were globally routed side by side:

=========================== ======================== ====================
long nets (over 100 um) on  global route overflow    setup before repair
=========================== ======================== ====================
M6 and M7                   15,471 tracks            -204 ps
M5 to M7                    14,478 tracks            -143 ps
M4 to M7                    13,271 tracks            -123 ps
M6 and M7, over 200 um only 13,025 tracks            -183 ps
=========================== ======================== ====================

On M4 to M7 detailed routing closed in nine iterations (15,732, 4,016, 2,329,
1,089, 834, 43, 3, 3, 0 violations). The overflow that global route still
reports lies at the SRAMs' pin edges (tightest 118% at (138, 312) um), and the
detailed router fills it.

ECO
---

After extraction the routed top missed setup by 21.9 ps (TNS -0.27 ns) at 40
ends, all ``in_data`` inputs into ``u_input_stage.word_data`` and one combine
register::

    in_data[362] (in)                                  1050.68
    hold90099/Y (BUFx4_ASAP7_75t_R)  ... 11 hold buffers
    u_input_stage.word_data[362]$_DFF_P_/D             1526.28   slack -21.88

The fast corner's hold on that path was +109 ps, so the earlier stages' hold
repair, on estimated wires, had put in about twice the delay that hold
needed. The ``eco`` stage reads the extracted wires for each corner and
repairs setup and then hold. Resizing 55 cells (47 of them smaller, 8 to
another Vt) gave +8.5 ps of setup with hold unchanged, and the changed nets
routed again without violations. Read from one extraction for both corners,
as at first, the fast corner's hold read -54 ps, and repair on that made setup
worse (-119 ps). Reading the SPEF for each corner, as the finish stage does,
gave the same figures as the finish stage.

Results
-------

============================ =========== ========== ============
figure                       grt (stage) routed     after ECO
============================ =========== ========== ============
setup WNS, SS                -29.4 ps    -21.9 ps   +8.5 ps
setup TNS, SS                n/a         -0.27 ns   0
hold WNS                     -0.7 ps     +11.6 ps   +11.6 ps
router violations            n/a         0          0
wire length                  n/a         2.16 m     n/a
vias                         n/a         1,124,775  n/a
============================ =========== ========== ============

Figures are the flow's own, from the finish stage's session (slow and fast
corners, OCV, uncertainty), on the trial build that the committed scripts
repeat. Sign-off's figures are in the record ``top-signoff``.

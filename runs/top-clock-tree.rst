Top clock tree and global route
===============================

These runs take the placed top (-6.3 ps, ``make LEVEL=pichincha_fec place``
on the routed tile's views) through the new stages ``cts`` and ``grt`` of
``flow/pichincha_fec/``, on four threads. Both stages time the slow and the
fast corner together, with the tile's fast view at the fast corner, and repair
hold in the full and the shift mode as the tile's stages do. The run stopped
at global route, because setup missed by 62 ps after the tree and by 202 ps
on the global routes, and the routes crowd a corner of tile 3 that repair
cannot relieve.

Clock tree
----------

The SRAM clock pins (112 on 56 macros) are taken off ``core_clk`` before the
tree is built, and the tree of BUFx12 cells on M4 and M5 reaches the
registers and the eight tiles. The tiles' pins are clocked at 190 to 365 ps
at SS, ahead of the top's registers, since the tiles' own trees take 245 to
277 ps. The first two ways of putting the SRAMs back failed (setup before
repair):

============================================== ===================== ==========
SRAM clock pins                                SRAM clock at SS      setup, SS
============================================== ===================== ==========
on the input of the nearest leaf buffer        up to 1,245 ps        -517 ps
on the net of the nearest leaf buffer          up to 983 ps          -219 ps
a BUFx12 each, fed from the nearest leaf input 627 to 663 ps         -95 ps
============================================== ===================== ==========

The SRAMs of a column all chose the same few leaves, which gave one net up to
300 fF of wire across the column. With a buffer of its own beside each macro
the SRAMs are clocked at 627 to 663 ps, against 587 to 643 ps for the
registers.

Three settings had to change on the way, none of them in the placement:

* Repair reads ``SETUP_MARGIN`` and ``HOLD_MARGIN`` from the environment at
  every stage. Exported for the top, they moved the placed slack from -6.3 to
  -0.6 ps, so the top names its margins ``REPAIR_SETUP_MARGIN`` and
  ``REPAIR_HOLD_MARGIN``. Setting them for the later stages' targets alone did
  not help, since make hands a target's variables down to the stages that it
  builds first. ``STAGE_CORNERS`` is set by the stage scripts from
  ``ROUTE_CORNERS`` for the same reason.
* ``flow/open.tcl`` read the tile's slow view at both corners. It now takes
  ``SLOW_ADDITIONAL_LIBS`` and ``FAST_ADDITIONAL_LIBS`` where a level names
  them, and the tile's stages, which name neither, are unchanged.
* The shift mode times ``rst_n`` as a scan input, and reading the full mode
  over it kept that 4.5 ns input delay, which showed as -4.3 ns on the reset
  paths in the stage reports. ``read_full_mode`` removes it.

With ``make LEVEL=pichincha_fec grt`` from the floorplan on, placement still
ends at -6.27 ps setup, +36.28 ps hold and -7.41 ps TNS.

The tree misses setup at 63 ends after repair. The top's registers are
clocked at 587 to 643 ps (mean 609 ps), and the tree is that long mostly
because the tiles' pins have to be reached 245 to 277 ps before the registers
from the same root. With 5% derates either side, such a tree costs the port
paths about 60 ps against ideal clocks, since their budgets count from the
mean arrival and get no common path credit. The worst ends are the scan
outputs of tiles 7 and 3 (``scan_out[15]``, ``scan_out[7]``), whose path from
the tile's clock pin runs 612 ps inside the tile and 200 ps of wire to the
south edge, and the input stage's registers behind ``in_cfg``. The first,
before repair::

    u_tile7/clk (fec_tile)                      364.9
    u_tile7/scan_out[7] (fec_tile)              977.7
    u_clamp_tile7._218_/Y (AND2x6)             1018.4
    scan_out[15] (out)                         1223.8
    data required time                         1128.6    slack -95.2 (before repair)

Global route
------------

The first global route ends with no overflow, and its tightest gcells
(132%) lie at (115, 498) um, the north-east corner of tile 3. Setup on the
routes reads -483 ps, and repair brings it to -82 ps, but the new and
moved cells are routed again round the same corner, which then asks for up to
164% of its tracks over 5% of the die, and setup falls back to -202 ps at
149 ends::

    u_tile3/clk (fec_tile)                       414.0
    u_tile3/ship_data[458] (fec_tile)            894.7   40.6 fF, 343 ps slew
    load_slew76962/Y (BUFx3)                    1070.2
    ...
    u_fold_combine.combine[458]$_DFFE_PP_/D     1742.9
    data required time                          1540.6   slack -202.3

Of the 747 nets routed through the box from 108 to 122 um and 480 to 511 um,
466 are ``u_tile3/ship_data``, 125 ``u_tile3/fold_data`` and 64
``u_tile3/delta_data``, and 10,003 of the 14,701 route pieces in the box are
on M6 and M7. Tile 3's 678 fold pins lie on its north edge, 2.2 um below the
die edge. Tiles 0 to 2 have the 11 um channel above them, but every one of
tile 3's fold wires must climb over the tile on M6 and M7 and turn round its
corner into the centre column. A second round of repair on the new routes reached -61 ps and
fell to -147 ps once rerouted, so it was not kept.

Results
-------

=========================== ============= ================ ===================
figure                      placement     after the tree   after global route
=========================== ============= ================ ===================
setup WNS, SS               -6.3 ps       -62.2 ps         -202.3 ps
setup TNS, SS               -0.007 ns     -1.71 ns         -6.32 ns
setup WNS, FF               n/a           +195.9 ps        +154.5 ps
hold WNS, SS / FF           +36.3 ps (SS) +34.6 / +10.2 ps +43.9 / +11.2 ps
hold WNS, shift             n/a           +10.2 ps         +11.2 ps
hold buffers                n/a           903              2,718 in all
cell area                   133,471 um2   131,852 um2      131,982 um2
global route overflow       n/a           n/a              0 (164% at tile 3)
=========================== ============= ================ ===================

Slacks come from a fresh session on each saved database. The clock tree
stage's own report, taken after the shift mode's hold repair, reads -76.1 ps
at SS, so some constraint of the shift mode besides ``rst_n``'s may still be
left over there. Cell area counts the macros. After the global route the
top holds 85,216 cells besides 15,030 taps, of which 340 are clock buffers
(56 of them the SRAMs' own).

Not done
--------

Detailed routing was not started. The corner of tile 3 needs room in the
floorplan (a channel above tile 3 like the ones between the tiles, or its fold
pins facing one), which would also take the detours out of the fold combine's
paths. Tile 7 stands at the same edge, and whether it crowds there too was not
checked. The input stage and the scan outputs need their own look at the
tree, since they already miss after it. The effect of the crosstalk setting in
``PRE_REPAIR_TCL`` was not measured against a run without it.

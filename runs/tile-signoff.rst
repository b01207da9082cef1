Tile sign-off
=============

The routed tile of ``tile-route`` was judged by ``signoff run
signoff/fec_tile.toml -j 4 --record`` as one whole run (33 minutes). Only one
check failed::

    FAIL  structure    5 of 6 items passed, 43 s
            fail unread_input: 25 unread inputs not listed under [[allow]] what = "unread_input": read_data_a[17], read_data_a[18], read_data_a[19], read_data_a[20], read_data_a[21] and 20 more
    SIGNOFF FAIL fec_tile (not signed off): 25 passed; failed: structure; ...

Before that, a first start had stopped at once, because the tile's bench is
the top's testbench, which holds the SRAMs, and the tile's configuration named
no model for them (``coverage``: ``Cannot find file containing module:
'fakeregfile_64x64'``). The configuration now names the same pin models as the
top's.

Diagnosis and fix
-----------------

The 25 inputs are unread in the RTL itself, not lost in the layout. Each bank
word holds two entries of a 17-bit syndrome, the anchor flag and five spare
bits, and the tile registers only the two syndromes (bits 0 to 16 and 23 to
39), since decoding takes anchors from the mirror port. That leaves bits 17 to
22 and 40 to 45 of ``read_data_a`` and ``read_data_b``. The 25th is
``test_mode``, because the tile's two clock gates take ``scan_en`` as their
test enable. Both are listed under ``[[allow]]`` with their reasons, and
``--only structure`` then passed (7 of 7, 25 listed unread inputs). The whole
run was repeated (28 minutes) on a layout rebuilt from the scripts as they now
stand, which gave the same figures and ``SIGNOFF PASS fec_tile: 26 passed``.

Figures
-------

=============================== ==================== ====================
figure                          first whole run      second whole run
=============================== ==================== ====================
verdict                         FAIL (structure)     PASS
setup slack, full, SS           +49.7 ps             +49.7 ps
hold slack, full, FF / SS       +9.4 / +25.4 ps      +9.4 / +25.4 ps
hold slack, shift, FF           +9.4 ps              +9.4 ps
clock latency at SS, skew       246 ps, 27.4 ps      246 ps, 27.4 ps
clock slew at TT                45.5 ps              45.5 ps
port skew                       14.2 ps              14.2 ps
router violations, DRC markers  0, 0                 0, 0
utilization, placed cells       61.4%, 58,473        61.4%, 58,473
power, IR drop                  17.7 mW, 0.30%       17.7 mW, 0.30%
=============================== ==================== ====================

The deck ran on 36 of the die's 144 windows, as it does for a die of this
size, and 15,214 markers of rules that stock blocks also break were not
judged. The RTL check rests on random cycles for 833 of 25,724 compare points.
Not run: the scan shift simulation of the routed netlist and flat timing with
the top.

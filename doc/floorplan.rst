Pichincha-FEC floorplan
=======================

The block is built in two levels. The tile (``fec_tile``) is laid out once
and placed eight times, as ``u_tile0`` to ``u_tile7``. The top
(``pichincha_fec``) holds the tiles in two columns, the 56 SRAM macros and
the top's own logic in a centre column between them. Row ``t`` of the block
(``t`` = 0 to 3, south to north) carries slice ``t`` of every word: its 128
input and output pins, tile ``t`` and tile ``t + 4``, the six codeword macros
of bits ``128t`` to ``128t + 127`` and bank groups ``t`` and ``t + 4``.

The sizes below follow from the synthesized cell area by the rules in the
scripts, so a new synthesis moves them without an edit. The figures are those
of the first synthesis of the full RTL, with the SS libraries.

Tile
----

The tile is square, at 56% starting utilization. The core is sized after the
scan swap, because every flop then grows from ``DFFHQNx1`` (1.08 um wide) to
``SDFHx1`` (1.35 um), which adds a quarter to the flops' area.

=========================================== ===============
item                                        value
=========================================== ===============
cells after synthesis                       51,025
flip-flops                                  8,324
cell area after synthesis                   6,984 um2
cell area after the scan swap               7,591 um2
core side, sqrt(7,591 / 0.56), in rows      116.64 um (432 rows of 0.27 um)
margin for the pins                         1.08 um
die                                         118.80 x 118.80 um
=========================================== ===============

The tile is about 40% larger than the 85 um of the plan, since synthesis gives
twice the 26,000 cells that were estimated. The top follows from it.

Signals route on M1 to M5. The grid has rails on M1 and M2 along the rows and
a VDD and VSS pair of M5 straps (0.12 um wide) every 4.32 um, which are the
tile's supply pins. A pair takes 6.5 M5 tracks of every 90, or 7% of the
tile's top signal layer. The top's M6 straps cross them every 8.64 um, so
the tile's own drop comes from its rails and vias. The tile's sign-off run
measured 0.30% at the workload's power (17.7 mW), against the tile's 0.4%
share.

The tile has 1,154 signal pins, all on the east edge on M4, one on every
second free track, from the reset and scan pins in the south through ``clk``
to the fold ports (``fold_valid``, ``fold_word``, ``fold_data``,
``ship_data``), which take the edge from 49 um up to its north end. Every pin keeps 2 um from the
corners. Tiles 4 to 7 are mirrored (``MY``), so the same edge faces the centre
column there, and a horizontal pin stays on the top's tracks in either
orientation.

The plan put the 678 fold pins on the north edge. Routed that way, the top
did not close. Each tile's fold wires had to leave the channel above it
through its east end, 11 um wide, or climb over the tile on M6 and M7 and
turn its north-east corner, and the first detailed route left 263,000
violations there, mostly shorts on M6 and M7. Those pins also could not stay
on the top's tracks in the mirrored tiles once they used both M3 and M5,
because the two lattices (0.036 um from 0.009, 0.048 um from 0.012) never
agree after a mirror. On the east edge the fold wires enter the centre column
directly, next to the input stage that drives ``fold_data`` and the fold
combine that takes ``ship_data``.

Each row has a tap every 80 um and at both ends, staggered by 40 um from the
rows beside it. Neighbouring rows share their wells, so no cell is more than
20 um from a tap along either well, against the kit's 30 um.

Top
---

The height is that of the tile columns, and the width follows from the aspect
ratio of 1.2. A tile's corner must sit on a multiple of 2.16 um up the die
(rows of 0.27 um and M4 tracks of 0.048 um), so the pitch of the tiles is
their height plus 12 um, rounded down to that grid. The column holds three
pitches and a tile, so there are channels only between the tiles, and tiles
3 and 7 end at the core's edge. An earlier outline also had a channel above
them, from when the tiles' fold pins faced north and every fold wire of
tile 3 had to climb over the tile and turn its north-east corner (run record
top-clock-tree). Since the fold pins moved to the east edge (section Tile),
nothing routes there.

=========================================== ===============
item                                        value
=========================================== ===============
tile, from its abstract                     118.53 x 118.53 um
tile pitch, (118.53 + 12) rounded down      129.60 um
channel between the tiles                   11.07 um
core height, 3 x 129.60 + 118.53            507.33 um
die height, with 2.16 um margins            511.65 um
die width, 511.65 / 1.2 rounded up          427.68 um
die area                                    218,822 um2
gap between a tile column and the centre    4.32 um
centre column width                         177.66 um
=========================================== ===============

The channels are plain: the rows exist only in the centre column, so no cell
is placed between the tiles. The top's wires cross the tiles on M6 and M7,
above the layers that the tile abstract closes.

Only the centre column holds cells. Its 90,000 um2 take the top's cells and
the 8,900 um2 of SRAM at about one fifth of its area, so the column is sized
by the tiles and the aspect ratio rather than by the top's logic, and its
logic lanes have room for the crossbars and the hold buffers of the macros.

Centre column
~~~~~~~~~~~~~

Each row of the centre column holds four columns of macros. From west to
east:

============================== =========== ================= ========================
macros                         orientation pins face         holds
============================== =========== ================= ========================
bank group t (4 banks)         R0          west, to tile t   banks 4t to 4t+3
codeword m = 2t, sets 0 to 2   MY          east              bits 128t to 128t+63
codeword m = 2t+1, sets 0 to 2 R0          west              bits 128t+64 to 128t+127
bank group t+4 (4 banks)       MY          east, to tile t+4 banks 4t+16 to 4t+19
============================== =========== ================= ========================

The bank columns stand 12.96 um in from the column's edges, which leaves room
for each bank's RMW engine between its pins and its tile. The three logic
lanes between the four macro columns are equal, about 41 um wide. They carry
the crossbars north and south between the rows, and the middle one the
codeword read and write logic that both codeword columns face. The macros of
a column are stacked from the top of the row's band downward, one halo apart
(2.16 um across, 1.08 um along the rows), with rows cut and a placement
blockage over each halo. The south end of each band stays free of macros, and
in row 0 that room lies next to the pins of the TAP, the BIST controller and
power control.

The fold combine registers (``u_fold_combine.combine``) XOR the ship data of
tiles 0 to 3, whose pins take the northern half of each tile's east edge,
from 62 um to 508 um up the die. Left to themselves they follow their loads, the banks of every row,
and a register beside row 0 got a 400 um wire from tile 3. They are therefore
placed in a region that fills the gap between bank groups 1 and 2 in the west
half of the centre column, from the column's edge to the halo of the west
codeword column, about 60 um wide and 52 um tall (248 um to 302 um up). The
first region, a strip of 10.8 by 43.2 um beside the banks, crowded the 544
registers' 2,720 wires into 470 um2, and global route found 24% fewer tracks
there than the wires needed.

Power domains
~~~~~~~~~~~~~

Tiles 4 to 7 sit in the switched region, the east column from half a column
gap east of the centre column's rows to the core's edge. It has no rows and
holds nothing but those four tiles. The clamp gates of tile ``k``
(``u_clamp_tile4`` to ``u_clamp_tile7``) are placed in a region 6.48 um wide
at the east edge of the centre column, beside tile ``k``, so every output of
the switched region enters always-on rows at once. The wires from a tile to its
clamp gates are marked not to be touched. A buffer on one of them would sit on
VDD with its input floating while VDD_SW is off, and timing repair could
otherwise fold a clamp gate into the logic behind it. The inverters of the
clamp enable are left out of the regions, since repair rebuilds that tree.

Power grid
----------

Both domains have the same straps above M6, each rail on one lattice across
the die, so that the bumps of both keep one pitch. Below M8 the straps
depend on what lies under them:

====== ========== ========= =====================================================
layer  width (um) pitch     purpose
====== ========== ========= =====================================================
M5     0.12       4.32 um   the centre column's rows, joined to their M2 rails
M6     0.288      8.64 um   the centre column, crossing the M5 straps
M6     0.288      4.32 um   over every tile, feeding its M5 straps; the tile's centre row lies between an M6 strap of each rail
M7     0.544      21.6 um   the centre column, joining M6 to M8
M7     0.544      10.8 um   over every tile
M8     2.0        6.25 um   power only, every eighth strap of a rail under a row of bumps
M9     2.0        6.25 um   power only, every eighth strap of a rail under a column of bumps
====== ========== ========= =====================================================

Every SRAM has a grid of its own, which replaces the core grid's straps over
it and its halo: two (32x46) or three (64x64) pairs of 0.216 um M5 straps on
its M4 rails, 0.416 um M6 straps every 4.32 um, and one or two pairs of
0.544 um M7 straps that reach the M8 straps above. The M5 straps keep at
least 0.7 um from the edge that holds the pins, in either orientation.

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 one of 0.114 um, because the default arrays break the kit's via spacing.
The grids of the two domains leave VSS in two pieces, so each VSS strap on M8
is carried across the switched region's edge to its twin. The power grid
stage fails unless VDD, VDD_SW and VSS are each in one piece.

The upper layers of the kit all have about 0.4 ohm a square in sign-off. With
one 1.6 um strap a rail every 50 um on M8 and M9, the first whole sign-off run
of the top read 11.0% of static drop on VDD and 11.7% on VSS at the workload.
With 2 um straps every 12.5 um it read 8.0% on VDD and 6.8% on VSS, worst at
the SRAMs. An SRAM draws about 8 mA (5.5 mW at the workload) on a 6 x 17 um
outline, and the solver's currents showed where it went: through two 0.12 um
M5 straps and two-cut V5 vias, 4 mA each, then up to 10 um along M6 to an M7
strap. The SRAM grids remove that path. The drop analysis hands a tile's
current to its pins at the tile's centre row, where the M5 straps of the
tile carried it up to 4.3 um to the nearest M6 strap; the denser M6 over the
tiles has a strap of each rail beside that row. A first try with 0.5 um M5
and M6 straps every 2.16 um over the SRAMs overflowed global routing over
the SRAM columns, and the global route stage ended its repair at -16.3 ns
of total negative slack, against -0.4 ns before. With the narrower straps
above it ends at 0. The whole sign-off run of that layout (commit 16a0243)
read 1.746% on VDD (at an SRAM, ``u_bank_4``), 0.774% on VDD_SW and 1.623%
on VSS, at 541.3 mW.

Bumps and IR sources
~~~~~~~~~~~~~~~~~~~~

The bumps stand on a 50 um lattice of the M8 and M9 straps. A supply rail has
a bump at every eighth crossing of its own M8 and M9 straps, so one rail's
bumps are 50 um apart in both directions, and the VDD_SW bumps over the
switched column keep the lattice of the VDD bumps west of them. Every pad
lies whole on the die, so the lattice can take any of 64 places (8 strap
pitches in each direction), and ``scripts/bumps.py`` takes the one that
brings every SRAM nearest to a bump of its rail: each is now within 24.1 um
of one. Started at the first crossing instead, the lattice left the north-east
banks 45 um from a VDD bump, and sign-off read 3.3% of drop there. Ground has
a lattice of its own, taken the same way among the places whose pads keep
4 um clear of every supply pad, so that every SRAM is within 28.0 um of a
VSS bump. Placed at the middle of the supplies' first cell instead, it left
the north-east banks 2.12% of drop on VSS.

====== =============================== ========= ======= ==============
rail   M9 columns (x)                  M8 rows   bumps   source points
====== =============================== ========= ======= ==============
VDD    6 columns, 36.5 to 286.5 um     10 rows   60      1,620
VDD_SW 2 columns, 336.5 and 386.5 um   10 rows   20      540
VSS    8 columns, 39.7 to 389.7 um     10 rows   80      2,160
====== =============================== ========= ======= ==============

M9 is thin, so a bump fed at a single point would force its whole current
through one spot of the strap. Each bump is fed as its 16 um pad would be,
with source points every 2 um within 8 um of the crossing on each of its
rail's M9 straps under the pad (three of them). ``scripts/bumps.py`` finds the
crossings in the DEF after the power grid stage and writes the points into
``signoff/pichincha_fec.power.toml``, which the top's sign-off configuration
includes, so it must be run again after any change to the grid or the die
(``make signoff`` does). Its unit tests (``tests/test_bumps.py``) fail on a
missing rail, on straps off the bump lattice and on pads past the die edge.

The static drop may reach 3% of the supply at 1.25 times the peak workload.
The drops of the two levels add, so sign-off holds the top to 2.0% and the
tile to 0.4% at the workload's power. ``make ir-sum`` adds the top's drop on
each rail to the tile's own, which counts on VDD_SW too because tiles 4 to 7
are the same layout, scales the sum by 1.25 and fails if either rail is over
3%. ``make ir-maps`` draws each rail's drop from the sign-off runs.

Pins
----

Slice ``t`` of ``in_data`` enters on the west edge and slice ``t`` of
``out_data`` leaves on the east edge, both within row ``t``'s band, on M6.
The framing bits (``in_valid``, ``in_sow``, ``in_cfg`` and their outputs) sit
in the channel at mid-height. The south edge holds ``core_clk`` at the middle
of the centre column, where the clock trunk starts up the column, with scan
chains 0 to 7, ``scan_en``, ``test_mode`` and ``rst_n`` to its west and the
TAP, ``pwr_sw_req``, ``pwr_sw_good`` and scan chains 8 to 15 to its east.
From west to east the first group runs ``scan_out[0:7]``, ``scan_in[0:7]``,
``scan_en``, ``test_mode`` and ``rst_n``. The second group ends with
``scan_out[8:15]`` at its east end. Both groups of chains end in row 0 (tiles
0 and 4), next to these pins, because the scan outputs must also meet the
output budget of 40% of the period in the functional modes. When chains 0 to
7 ended in tile 3, 390 um to the north, flat timing missed that budget by
52 ps.

Scan
----

After the floorplan, each ``core_clk`` flop becomes its scan twin under its
own name, with its enable on ``scan_en``. Synchronizers (``*_sync*``) and the
TAP's ``tck`` flops stay plain. After a first placement by wire length the
flops are cut into eight chains by location: each chain leaves its
``scan_in`` pin, runs away from the pin's edge in one half of a band and comes
back in the other. The tile has eight chains of about 1,040 flops. At the
top, chain ``c`` (0 to 7) runs from ``scan_in[c]`` through tiles 3, 2, 1 and
0 and then through about 1,215 of the top's own flops to ``scan_out[c]``. The
stitch puts the top's segment last (``SCAN_SEGMENT = end``), so that it
rewires only the ``scan_out`` ports. Put ahead of tile 3, it changed tile 3's
scan inputs, which sign-off's equivalence checks cannot set aside. Chain ``8 + c`` runs from
``scan_in[8 + c]`` through tiles 7, 6, 5 and 4 alone. Each switched tile's
``scan_out`` passes its clamp, which ``test_mode`` holds open, before the next
tile or the port, so no chain crosses a domain and no always-on flop sits on
chains 8 to 15.

Placement
---------

The tile is placed at a target density of 0.64, eight points above its
starting utilization, which leaves the room that repair and the clock tree
take. The top is placed at 0.60 within the centre column. Both levels are
placed twice, once by wire length for the scan stitch and once more for timing
and routability, then repaired for slew and fanout, repaired for setup on the
placed wires and legalized. The repairs put a new buffer into the group of
the cell that it drives or is driven by, so after each of them the groups are
cut back to the cells that the floorplan put there. Otherwise legalization
pulls those buffers into the clamp or combine regions, up to 300 um from their
loads.

The top's wires between the tile columns, the centre column and the pins run
150 to 450 um. Before the timing-driven pass, each net of at most eight pins
whose bounding box exceeds 100 um is given M6 and M7, which the tiles leave
open above them. The mean estimate takes 32 ohm/um, M6 and M7 have 12, and a
buffered wire across the die then costs about 470 ps/mm instead of 690.

Tile clock tree and routing
---------------------------

From the clock tree on, every stage of the tile times the slow and the fast
corner together and repairs hold in the full and the shift mode, because only
shift times the scan paths from one flop's ``QN`` to the next ``SI``. Before
the tree each switching port gets a buffer of its own, and after it the
constraints are read again, so the port budgets count from the tree's mean
arrival as sign-off counts them.

=============================== ========= =====================================================
setting                         value     reason
=============================== ========= =====================================================
tree cells                      BUFx12    strong enough for leaves of 64 flops on M4 and M5
skew limit                      30 ps     sign-off holds the port registers to 30 ps of the mean
slew aim at SS                  70 ps     keeps the clock pins under 60 ps at TT
setup margin                    10 ps     1% of the period for the wires still to come
hold margin                     10 ps     final extraction and flat timing can read hold some ps worse
=============================== ========= =====================================================

The tree has seven levels of 192 buffers and reaches the 8,324 registers in
246 to 277 ps at SS, and repair adds about 2,900 hold buffers in all. The
global route runs on M2 to M5 with the stock capacities and ends with no
overflow, and its tightest gcells (113%) lie by the east pin edge. The fillers
and decaps of both flavours go into the rows before the detailed route, so the
router sees them and no later cell can break spacing to a wire. The final
database and DEF are written before the extraction. The tile abstract (LEF and
the three Liberty views) is written from that database and its extracted
wires, one corner a session, without the driving cells of the constraints.

Top clock tree and routing
--------------------------

The top's clock tree and global route follow the tile's stages, with the same
cells, limits and margins, and time the tile by its slow view at the slow
corner and its fast view at the fast one. The eight tiles are sinks of the
tree with their own insertion delay (245 to 277 ps at SS), so their clock
pins are reached 190 to 365 ps after the root, well ahead of the top's
registers. The SRAMs are kept out of the build,
because the tree builder would put them on the tiles' tree. Afterwards each
SRAM gets a BUFx12 beside its clock pins, fed from the input of the nearest
leaf buffer, so it is clocked with the registers around it (627 to 663 ps
at SS, against 587 to 643 ps for the registers).

Routing runs on M2 to M7. Global route plans with 40% of each layer's tracks
held back (``ROUTING_LAYER_ADJUSTMENT``), and nets of eight pins or fewer
that span over 100 um keep to M4 to M7. Three things stopped the first
detailed routes, and each was changed in turn:

* the mirrored tiles' M3 fold pins lay 6 nm off the top's tracks, and the
  router found no way into 304 of them (section Tile),
* the fold wires crowded out of the channels round the tiles' north-east
  corners (263,000 violations after the first pass),
* long nets held to M6 and M7 alone left global route 5,000 tracks short on
  M6 around the fold combine, and detailed routing stalled near 350,000
  violations.

With the pins on the east edge and long nets on M4 to M7, detailed routing
closes in nine iterations. A last stage (``eco``) then extracts the routed
wires, reads them for each corner, and repairs setup and hold on them. The
hold repair of the earlier stages, on estimated wires, had left some
``in_data`` paths 100 ps longer than the fast corner's hold needs, and they
missed setup at the slow corner by up to 22 ps. Resizing 55 of those cells
met setup again without new hold misses, and the changed nets are routed
again incrementally.

Before global route, the ``grt`` stage moves the register that drives
``pwr_sw_req`` (through buffers and inverters alone), with those cells, to
the core's south edge beside the pin, and clocks it from a buffer of its own
beside it, fed from the input of the nearest leaf buffer of the tree, as the
SRAMs are. Left where placement put it, the register sat in the middle of
the die, 256 um from its pin, and its path from the clock pin to the port
took 371 ps at SS, which left flat timing (Pichincha-FEC verification,
section Flat timing) 10.7 ps of the port's setup, where 25 are kept. Hung on
the leaf's own output, 81 um away, its clock pin saw 62 ps of slew at TT,
where sign-off allows 60.

The ``eco`` stage keeps more hold on ``in_data``. Flat timing counts the
port budgets from the register nearest the mean clock arrival of all
registers, most of them in the tiles, and the tiles' registers are clocked
earlier than the top's own, from whose mean the layout counts (32 ps on
average at FF on the layout of commit ce33043). ``in_data`` paths that the
layout read as met by 40 ps or more missed hold in flat timing by up to
6.8 ps. The stage repairs hold, in the functional view and in shift, with
the minimum delay of ``in_data`` counted 55 ps earlier.

Checks
------

``make check`` runs ``scripts/check_floorplan.py`` on both placed levels
against these rules and the flow's settings: the tile is square and starts at
56% within one point; both levels keep their signals at or below their top
layer; every cell is placed over a row and outside every macro's halo; the
top's cells lie in the centre column alone; the tiles, banks and codeword
macros stand in their rows, columns and orientations, with every tile's
pins on the top's tracks; tiles 4 to 7 alone fill the switched
region, on VDD_SW; the clamps lie in their regions beside it; every port is on
its edge and layer; every scan flop is on exactly one of the chains, whose
lengths lie within 2%; at the top, chains 0 to 7 reach tile 3 from their
ports and go on through tiles 2, 1 and 0 into the top's flops; and chains 8 to
15 reach tile 7 from their ports
and pass only repeaters and each tile's own clamp gates on the way to the next
tile and the port.

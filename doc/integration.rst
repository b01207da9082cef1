Pichincha-FEC integration notes
===============================

The DSP carries two instances of ``pichincha_fec``, one per 400G half of the
line. Each instance is a hard macro with its own supply bumps, a 1.0 GHz clock,
a 25 MHz TAP and a handshake with the package regulator that switches
``VDD_SW``. This note lists what the chip needs to provide and what the block
hands over. Ports and registers are in ``Pichincha-FEC interface``, the power
sequence in ``Pichincha-FEC power control`` and the TAP in ``Pichincha-FEC
test access``.

Clocks and resets
-----------------

=========== =================================================================
signal      what the chip provides
=========== =================================================================
core_clk    1.0 GHz (100 MHz in scan shift), entering at the south edge
tck         up to 25 MHz, asynchronous to ``core_clk``
rst_n       asynchronous, low for at least 4 cycles of ``core_clk``; once it
            has been sampled high at edges R and R + 1, a word can be
            accepted at R + 2
trst_n      asynchronous, asserted at power-up (the TAP has no power-on reset
            of its own) and whenever the TAP must be reset
=========== =================================================================

The input and output budgets are 450 ps on the west inputs and 400 ps on the
east outputs, measured from the mean clock arrival at the block's port
registers. The west source and the east sink must be timed to that
arrival.

Power
-----

``VDD`` feeds the top and tiles 0 to 3, and ``VDD_SW`` feeds tiles 4 to 7,
which sit in the east column. Both are at the same voltage, so there are no
level shifters. The block drives ``pwr_sw_req`` and expects ``pwr_sw_good``
back from the regulator; ``pwr_sw_good`` is synchronized inside, so it may
change at any time. The regulator must keep ``VDD_SW`` on while
``pwr_sw_req`` is high, and it may drop it once the block has lowered the
request, but it need not. Once ``pwr_sw_good`` has stayed at one level for 64
cycles after the request fell, the block treats the supply as released, and
it raises the request again as soon as low power is no longer wanted,
whether ``VDD_SW`` went off or not (Pichincha-FEC power control, section
Sequences). An unexpected fall of ``pwr_sw_good`` is handled (the clamps close at
once and the affected windows are counted), but the data of those windows is
lost: their words still leave at X + w + 190 (Pichincha-FEC specification,
section Fixed cycles of one window), and may be wrong. ``test_mode`` holds the clamps open, so ``VDD_SW`` must be on for scan.
The UPF is ``upf/pichincha_fec.upf``.

Test
----

Scan has 16 chains (``scan_in``/``scan_out``), shifted at 100 MHz with
``test_mode`` and ``scan_en`` high. Chains 0 to 7 run through the top and then
tiles 3, 2, 1 and 0, chains 8 to 15 through tiles 7, 6, 5 and 4 only. Every flop inverts (the
ASAP7 scan flop has only an inverted output), so the chip's pattern tool must
take the polarity of each chain from the netlist. Memory BIST runs at speed
through the TAP (instructions MBIST_START and MBIST_STATUS); it takes every
macro for 645 cycles and destroys their contents, so it is run with no
traffic.

Hand-off views
--------------

The chip team gets one package of both levels, which ``make handoff``
collects into ``build/handoff/`` from the last whole sign-off run of each
level. It is made only from runs whose verdict is PASS, unless
``HANDOFF_FLAGS=--allow-open`` accepts an OPEN run, which the manifest then
records. A missing view, or a file that differs from what its sign-off run
read, fails the target, and no package is left behind.

The package of release 1.0 was made so from the whole sign-off run at commit
3f33d3c (run record ``Release 1.0``): 53 files, 1.1 GB, with the tile's
files from its SIGNOFF PASS run and the top's from its SIGNOFF OPEN run,
whose one open item is the mutant check (``Pichincha-FEC release notes``).
In the table, ``TOP`` and ``TILE`` stand for the release's two levels,
``pichincha_fec_release12`` and ``fec_tile_release11`` in release 1.2.

========================= ===================================== ================================= ====================================
view                      file in ``build/handoff/``            source                            state
========================= ===================================== ================================= ====================================
top GDS                   ``gds/pichincha_fec.gds``             ``build/flow/TOP/``               read by the top's sign-off, with
                                                                ``6_final.gds``                   the tile merged and the SRAMs as
                                                                                                  empty cells
tile GDS                  ``gds/fec_tile.gds``                  ``build/flow/TILE/``              read by both sign-off runs
                                                                ``6_final.gds``
netlists                  ``netlist/LEVEL.v``                   ``6_final.v`` of each level       written with the signed DEF,
                                                                                                  without fill and decap cells
parasitics                ``spef/LEVEL.nominal.spef``           ``6_final.spef`` of each level    one extraction for every corner
constraints               ``sdc/LEVEL.MODE.sdc``                ``constraints/LEVEL.sdc``         resolved per mode on the final
                                                                                                  layout
power intent              ``upf/pichincha_fec.upf``             ``upf/pichincha_fec.upf``         committed, not read by sign-off
tile abstract             ``lef/fec_tile.lef``,                 ``build/flow/TILE/``              read by the top's sign-off
                          ``lib/fec_tile_{slow,typical,fast}``
top abstract              ``lef/pichincha_fec.lef``,            ``views/TOP/``                    committed
                          ``lib/pichincha_fec_{slow,...}``
bump map                  ``tables/bump_map.csv``               ``views/TOP/``                    generated from the signed DEF
pin list                  ``tables/pin_list.csv``               ``views/TOP/``                    generated from the signed DEF
IR maps                   ``ir/LEVEL_ir_NET.png``,              ``doc/images/``,                  drawn from the run's voltages
                          ``ir/LEVEL/``                         ``build/signoff/LEVEL/ir/``
sign-off results          ``reports/LEVEL.txt``                 ``build/signoff/LEVEL/``          the verdict and one line a check
                                                                ``report.json``
========================= ===================================== ================================= ====================================

The SRAMs (``fakeregfile_32x46`` and ``fakeregfile_64x64``) come from the PDK
as abstracts alone, so the top's GDS holds them as empty cells, and the chip
team must merge the memories' own layout at the same cell names. The PDK has
a single set of extraction rules (``rcx_patterns.rules``, nominal RC), which
sign-off uses at SS, TT and FF alike. That is why each level hands over a
single SPEF, which stands for all three corners.

The package has one constraints file for each sign-off mode (``full``,
``lowpower``, ``shift`` and ``mbist`` for the top, ``full`` and ``shift`` for
the tile). ``constraints/pichincha_fec.sdc`` selects its mode through
``TIMING_MODE``, so every mode is read alone, in a session of its own, on the
final database with its SPEF, and written out with ``write_sdc``. The port budgets count
from the mean clock arrival, so the written file names one clock pin as
``-reference_pin``. That pin is the one the layout flow picks, and the flow
counts the SRAMs among the registers there, so it can be an SRAM's clock pin
(for example ``u_bank_16.u_macro/rclk``). Sign-off picks its own at each
corner, which can be another pin with nearly the same arrival.

Bump map and pin list
~~~~~~~~~~~~~~~~~~~~~

``scripts/handoff_tables.py`` writes both tables from the top's final DEF,
and ``make handoff-tables`` puts them in ``build/handoff-tables/``. The
copies in ``views/TOP/`` are committed, and sign-off's rebuilt
check fails when they differ from the built ones. After a layout change the
built tables are copied over and committed. Each table starts with a comment
line that names its generator and the DEF.

The bump map has one row for each bump, with its rail, its centre and the
side of its pad:

.. code-block:: text

    rail,x_um,y_um,pad_um
    VDD,11.535,11.535,16

The DEF holds no bump shapes, so the bumps are placed by the lattice rules
of ``scripts/bumps.py`` (Pichincha-FEC floorplan, section Bumps and IR
sources). Should pads on the ``Pad`` layer appear in the DEF, they are taken
instead and must fall on those same sites. The generator fails when a rail has
no bump, when a bump is off its rail's 50 um lattice, when a pad has no M8 or
M9 strap of its rail under it, when a pad reaches past the die edge, and
when the pads' source points differ from
``signoff/pichincha_fec.power.toml``, which the IR analysis used. The
lattice starts at the first strap crossing whose whole pad lies on the die.

The pin list has one row for each signal pin, with its direction, its edge,
its layer and the centre of its shape. The pins of each edge are listed in
order, west to east on the north and south edges and south to north on the
east and west edges. A pin that does not touch exactly one edge of the die
fails the generator. The supply pins are the bumps, so they are not listed.

Manifest
~~~~~~~~

``MANIFEST.tsv`` lists every file of the package with its size, its SHA-256,
the commit, the sign-off run and the file it was copied from. The commit is
the last one that changed a committed file, or the package's own commit for a
built one. The sign-off report holds no date or commit, so a run is named by
its level, its verdict, the sign-off version and the first 12 digits of the
report's SHA-256. The ``tie`` column says how each file was matched to that
run:

===================================== =====================================================
tie                                   meaning
===================================== =====================================================
read by the run                       the run recorded this SHA-256 among its inputs
written with the signed DEF           written by the stage that wrote the signed DEF, and
                                      not older than it
resolved from the signed constraints  resolved on the signed DEF from the constraints file
                                      that the run read
built from the signed DEF             built from the signed DEF, and equal to its
                                      committed copy
drawn from the run                    drawn again from the run's voltages, with the same
                                      bytes as the committed picture
from the run                          a file of the run's folder, not newer than its report
committed                             a committed file, which must equal what the run read
                                      where sign-off reads it
excerpt                               taken from the run's report
===================================== =====================================================

A trial package can be collected before a passing run with
``python3 scripts/handoff.py collect --allow-open --allow-modified``, which
takes a report with the verdict OPEN and committed files with changes in the
work tree. The manifest then shows those files as modified.

Abstract of the top
-------------------

The chip places the top from a LEF and three Liberty views, which are
committed in ``views/TOP/`` (``pichincha_fec.lef`` and
``pichincha_fec_{slow,typical,fast}.lib``). ``make LEVEL=TOP
abstract`` writes them from the finished database and its extracted wires
(``6_final.spef``), and ``make LEVEL=TOP copy-views`` copies them
over the committed ones. The first line of each file names its generator, so
that the built and the committed file are equal byte for byte, and sign-off's
rebuilt check fails on a stale copy.

The LEF gives the outline (427.68 by 511.65 um), every signal pin on its own
layer (M6 on the west and east edges, M5 and M7 on the south edge) and an
obstruction over the whole outline on M1 to M7. M8 and M9 carry only the
power grid. Its straps there (2 um wide, one of each rail every 6.25 um) are
the supply pins of their rail, and the rest of both layers is left open for
the chip's grid. The layout tool's abstract writer gives the supply pins on
M9 alone and closes M8 and M9 like the layers below, so ``flow/abstract.tcl``
replaces each rail's pin by the database's special wires on the layers in
``VIEW_SUPPLY_LAYERS`` and takes the obstructions off those layers.

=========== ==================== ====================
rail        shapes on M8         shapes on M9
=========== ==================== ====================
VDD         80                   48
VDD_SW      80                   19
VSS         243                  68
=========== ==================== ====================

VSS has more shapes on M8 because each of its straps there is drawn in
pieces, one in each domain and one across the switched region's edge.

The Liberty views are written in full mode (``TIMING_MODE=full``), one corner
in a session of its own, with the tile's view of the same corner and with no
driving cell on the ports. They name ``VDD``, ``VDD_SW`` and ``VSS`` as the
supply pins. Each input has a setup and a hold arc, and each
output a clock-to-output arc, all against the clock at ``core_clk`` or
``tck`` with the block's own tree inside. Setup and hold include the block's
derates (5% either way). The clock-to-output arcs do not, and the chip
derates them with its own. The views also hold arcs that the block's own
constraints treat otherwise in full mode: those of the scan ports
(``scan_out`` is false and ``scan_in`` has a second cycle), and the setup
and recovery arcs of ``rst_n``, ``trst_n`` and ``pwr_sw_good``, which the
constraints bound by a maximum delay without clock latency instead. The chip
must set the same exceptions on those ports.

The views take the tile's views, so they must be written again whenever the
tile's views change.

Release 1.2 is a new layout of the top around the release 1.1 tile, since
the power sequencer in the top changed. Its views are committed in
``views/pichincha_fec_release12/`` and written by ``make
LEVEL=pichincha_fec_release12 abstract copy-views``. The LEF, the bump map and
the pin list are those of releases 1.0 and 1.1 apart from the generator line,
so the footprint, pins and supply straps do not move. Every Liberty arc has
new figures. Comparing the first entry of each table with release 1.1's, the
arcs of the data and control ports moved by 39 ps at the median and by at
most 147 ps at SS (the clock-to-output of ``out_data``, which grew) and 79 ps
at FF, and those of the scan and TAP ports by up to 456 ps. The chip must
therefore time the block with the release 1.2 views. ``make handoff``
collects release 1.2's package from the release 1.2 levels' runs; it has not
been collected yet, since the top's sign-off read the tile from another
build than its own (Pichincha-FEC release notes, section Release 1.2). Releases
1.0 and 1.1 are built, and their packages collected, from the tags ``v1.0``
and ``v1.1``.

Check of the views
~~~~~~~~~~~~~~~~~~

``make abstract-check`` holds the committed views to the final layout, and
``make abstract-check-selftest`` shows it failing on damaged copies.

============ ===================================== ========================================
view         compared with                         rule
============ ===================================== ========================================
LEF          ``6_final.def`` of the top            same outline and pins, with each pin's
                                                   direction, layer and shapes; every shape
                                                   inside the outline; M1 to M7 closed
                                                   whole and no other layer; the supply
                                                   pins equal to the special wires on M8
                                                   and M9; no signal wire on an open layer
Liberty,     flat timing of both netlists with     every port arc at zero slew and 5 fF,
slow and     their SPEF, full mode, no driving     within 2 ps or 0.5% of the flat value
fast         cell                                  (``scripts/check_abstract.tcl``)
============ ===================================== ========================================

For setup and hold, the flat figure is the worst over all capturing
registers of the data arrival from the port, less the clock's delay to the
register, plus the register's own check. For clock to output it is the
arrival at the port after the launching edge, timed without derates like the
view. On the final layout the held arcs agreed within 0.3 ps for setup and
hold and within 1 ps for clock to output, where the views' tables are
interpolated at the load. The tolerance leaves twice that, and its share
(4.6 ps on the longest delay, 920 ps at SS) covers the interpolation on long
delays. A wrong corner or a moved arc is off by tens of ps or more. The arcs of the
scan ports and of the asynchronous inputs are shown but not held, for the
reasons above.

================= ============= ============= ===============================
corner            arcs held     largest       arcs shown, not held
                                difference
================= ============= ============= ===============================
slow              4136          0.91 ps       132 (12 without a flat path)
fast              4136          0.45 ps       132 (12 without a flat path)
================= ============= ============= ===============================

The self test moves ``in_valid`` 0.5 um north in a copy of the LEF and adds
40 ps to its setup arc in a copy of the slow view, in
``build/abstract-check/selftest/``. Both copies must fail on that pin, and
the committed views must pass on the same flat timing.

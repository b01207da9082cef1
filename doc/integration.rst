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
request. An unexpected fall of ``pwr_sw_good`` is handled (the clamps close at
once and the affected windows are counted), but the data of those windows is
lost. ``test_mode`` holds the clamps open, so ``VDD_SW`` must be on for scan.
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

==================================== =========================================
view                                 state
==================================== =========================================
tile GDS, LEF, Liberty (SS, TT, FF)  built from the routed and signed-off
                                     tile (``make tile``)
tile netlist and SPEF                built, as above
top GDS, netlist, SPEF               built from the routed top
                                     (``make LEVEL=pichincha_fec gds``); no
                                     abstract of the top is written yet
UPF                                  ``upf/pichincha_fec.upf``
bump map, pin order                  pins: ``flow/pichincha_fec/pins.tcl``;
                                     bumps: ``scripts/bumps.py`` writes each
                                     rail's sites (VDD 77, VDD_SW 22, VSS 90,
                                     50 um apart a rail) with their pads'
                                     source points into
                                     ``signoff/pichincha_fec.power.toml``; a
                                     map file of bump centres alone is open
IR maps of VDD and VDD_SW            ``doc/images/pichincha_fec_ir_VDD.png``,
                                     ``doc/images/pichincha_fec_ir_VDD_SW.png``
==================================== =========================================

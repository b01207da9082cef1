Release 1.1 tile ECO
====================

Release 1.1 adds a second flip register to the tile (Pichincha-FEC
specification, section Release 1.1: two-flip decodes) as a functional ECO of
the released tile's routed database, ``make LEVEL=fec_tile_release11``. The
stages are:

============ ==============================================================
stage        what it does
============ ==============================================================
eco          inserts the synthesized terms of ``eco/fec_tile_eco_terms.sv``
             at the nets that ``eco/fec_tile_release11.json`` names, places
             them in free sites with every released cell locked, repairs
             the new cells and nets, and routes every wire again in detail
             along the same global routes
vt           on the extracted wires, threshold swaps for setup (no cell
             moves, no wire changes), written as a list
swap         makes those swaps on a copy of the routed database
finish       the release 1.0 tile's final stage: extraction, reports, netlist
============ ==============================================================

The terms take over four points of the lanes' admission (lane 0's word test
and its net of withholding reasons, the macro_clash nets of lanes 1 to 3), the
40 buffers that drive the flip ports, and tap register outputs and D pins. The
lane nets were found by ``scripts/eco_signals.py`` with biased random states
and proven equal to their RTL signals; the sign-off's equiv and rtl checks
prove the result.

How it got there
----------------

Each step below is a run of the eco stage on the release 1.0 database.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - run
     - result
     - what we changed next
   * - terms as the first RTL patch wrote them (in-time test from G, second register given in admission order)
     - -3,481 ps after insertion
     - the lanes no longer wait on admit: the register goes to the first lane that needs it; the in-time test from registers only
   * - repair on the whole layout
     - resized 36,196 cells
     - repair touches only new cells and nets (released cells and nets dont_touch)
   * - registered in-time table per macro
     - -656 ps
     - a second flip is admitted in turns 0 to 28 only, which writes it by X + 187 and needs no table
   * - port terms on the port registers' D pins
     - -46 ps
     - the second register gets port registers of its own, merged after the released ones
   * - first equivalence check
     - equiv FAIL (280 registers)
     - the held macro's busy term was put on the flip_ok nets, but some lanes read busy directly; it became a term of each lane's withholding net
   * - incremental detailed route
     - 0 DRC, but 1,213 shorts at extraction
     - every signal wire is routed again (26 s); extraction finds no fault
   * - hold after routing every wire again
     - +4.99 ps at FF
     - released paths repaired to 14 ps of hold on placement estimates (46 buffers)
   * - frozen placement
     - 6 released cells moved
     - setup repair moved them despite -skip_cell_moves; they go back before each legalisation
   * - parasitics, power, ir
     - 129 nets unread
     - new names had unescaped brackets, which the sign-off's DEF reader lost
   * - electrical
     - 2 SE pins 5 ps over the slew limit
     - at most two new loads per scan enable net

The claim rule itself changed once more on the model's evidence: a lane whose
component is already an anchor no longer claims the second register, since its
stale entry claimed it in every turn (the five crossed pairs of design review
row 18).

Result
------

The sign-off run ``signoff run signoff/fec_tile_release11.toml -j 4 --record
-D results=build/flow/fec_tile_release11-next`` on the final layout (commit
9049624, a variant build folder of the same flow) ended in **SIGNOFF PASS**:
27 checks passed (bench, coverage and mutants on the patched RTL, equiv, rtl,
frozen, slack, drc and lvs among them), 29 min 17 s, 12.7 GB peak.

==================================== ================ ================
figure                               release 1.0      release 1.1
==================================== ================ ================
setup, SS, router                    +43.2 ps         +27.6 ps
hold, FF, router                     +10.4 ps         +9.65 ps
setup, sign-off                      +53.0 ps         +39.5 ps
hold, sign-off                       +10.2 ps         +9.1 ps
cells added (frozen)                 n/a              1,163
cells removed, moved                 n/a              0, 0
cells resized (threshold swaps)      n/a              87
nets rerouted (frozen)               n/a              26,201
detailed-route violations            0                0
==================================== ================ ================

The ECO adds 49 registers (the second register, its port registers and two
turn flags), all scan flops appended to chain 0, so chain 0 is 49 flops longer
and its scan-out polarity follows the added inversions.

Not done
--------

* The own scan-shift check and the own checks of ``make signoff`` were not
  run on the 1.1 tile; the tile's scan-shift configuration does not yet know
  the longer chain 0.
* The top has not taken the new tile's views, and neither 1.1 level has had a
  whole run from a clean checkout.

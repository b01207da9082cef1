Top placement: long wires on M6 and M7
======================================

These runs follow ``top-placement-causes``, with the same RTL, on the abstract
of the routed tile (``ABSTRACT_STAGE = finish``), which the tile's own run
wrote in the meantime. That view gives the tile's outputs their real drivers
and its clock tree, and the paths out of the tiles got later. The outputs of
chains 0 to 7 had also moved to the west end of their group of pins, nearest
to tile 3 (``scan_out[0:7]`` ahead of ``scan_in[0:7]``), which shortens their
wires by about 36 um. The first run on this abstract lost 570 ps at
``u_delta_crossbar.delta_data``, because the clamp enable's inverters were
still in the clamp groups (see ``top-placement-causes``). With that fixed, the
top missed setup by 88 ps, at its scan outputs alone::

    u_tile7/scan_out[7] (fec_tile)      604.8 - 254.4 (tree)   350.4
    u_clamp_tile7._218_/Y (AND2x4)                              387.0
    ... nine inverters ...
    scan_out[15] (out)                                          658.3   -88.3 slack
    scan_out[7]  (out), from u_tile3                            655.0   -85.0 slack

In the functional modes the scan outputs have an output delay of 40% of the
period, so 570 ps remain from the clock edge. Chains 0 to 7 leave tile 3 and
chains 8 to 15 leave tile 7, both at the north end of their columns, about
400 um from the pins on the south edge. The placer's breakdown of the path
put the buffered wire at 690 ps/mm against 345 ps/mm on the best layers. The
estimate prices every signal wire at the mean 32 ohm/um of the platform,
while a wire of this length would be routed on M6 or M7 (12 ohm/um), which
the tiles leave free.

Fix
---

After the first placement, each net of at most eight pins whose bounding box
is over 100 um is given M6 and M7 (``UPPER_LAYERS``, ``UPPER_LAYER_LENGTH``)
before the timing-driven pass buffers it. That was 6,582 nets. The router's
own command for it stands in a hook of the tool layer, which the place stage
sources between the scan stitch and the timing-driven pass. Setting the
layers after the timing-driven pass changed nothing, because by then the
nets had been cut into short buffered pieces.

Results
-------

==================================== ========== ========== ========== =========
run                                  WNS (ps)   TNS (ns)   hold (ps)  overflow
==================================== ========== ========== ========== =========
routed tile abstract                 -88.3      -0.200     +37.5      0.092
layers set after the timed pass      -84.7      -0.472     +37.5      0.092
layers set before it                 -6.3       -0.007     +36.3      0.096
==================================== ========== ========== ========== =========

Two ends miss, ``scan_out[15]`` (-6.3 ps) and ``scan_out[7]`` (-1.1 ps). The
worst inner ends are ``u_tile4/rst`` (+18.8 ps) and the input stage's framing
registers (+30 ps). The movable cells take 11,752 um2, and the centre column
is 62% full with the SRAMs. The routing estimate of the last pass has its top
1% of bins at 1.23 of the target and its top 5% at 0.85 horizontally and 1.11
vertically, against 1.12, 0.79 and 1.07 before the layers were set. Global
routing has not been run, so whether the upper layers keep these nets is not
checked yet.

The floorplan check passes, with its new rules on the chains through the
tiles. Hold was not repaired, as usual before the clock tree.

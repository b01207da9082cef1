Top placement: the causes of the first -171 ps
==============================================

The top was placed by ``make LEVEL=pichincha_fec place`` at the slow corner
with scan flops, OCV and uncertainty, ideal clocks, in mode ``full``, on the
placed tile's abstract. The first placement (commit 873e84d) missed setup by
171 ps with a TNS of -33.1 ns. We read the worst paths of each group and fixed
each at its cause before the next run.

Paths and causes
----------------

``rst_n`` to ``u_output_stage.out_data[501]`` (-171 ps) and to the tiles'
``rst`` pins, through a chain of twelve buffers and an OA222::

    rst_n (in) -> ... -> _069120_/Y (INVx1) -> _069802_/Y (OA222x2) -> ...
    -> u_output_stage.out_data[501]$_SDFF_PP0_/D     1124.0 arrival  -171.0 slack

Synthesis maps a reset mux hazard-free, with a consensus term. Kept as a
module of its own, ``fec_reset_sync`` still came out as an OA222 whose third
term (``~rst_n | ~released[1]``) leaves ``rst_n`` sensitized with
``test_mode`` at 0, so case analysis cannot cut it. The bypass is now written
as ``rst = ~released[1] & ~(test_mode & rst_n_async)``, which equals the mux
because ``released[1]`` is low whenever ``rst_n_async`` is, and maps to an
AO21 on which ``test_mode = 0`` blocks ``rst_n``. The module stays whole
(``SYNTH_KEEP_MODULES``), and the false path from ``rst_n`` to the tiles'
``rst`` pins is gone from the constraints.

``in_valid`` to ``u_input_stage.word_data[193]`` (-96 ps): the input register
had an enable, so ``in_valid`` drove 512 enable muxes. The word is now sampled
at every edge and qualified later by ``word_valid`` and ``config_valid``.

``u_status.correct_seen`` to ``u_status.corrections[28]`` (-89 ps): the 32-bit
popcount and the 32-bit add in one cycle. Moving the whole popcount to the
first edge failed (-344 ps), because that edge then carries the wires from all
eight tiles as well. The first edge now counts each tile's four pulses into a
3-bit count beside the tile, and the second adds the eight counts to the
counter, so an event at ``e`` is still added at ``e + 2``.

``u_tile3/ship_data[309]`` to ``u_fold_combine.combine[309]`` (-89 ps): the
register stood 109 um up the die, beside its bank in row 0, so the wire from
tile 3 ran 400 um. The 544 combine registers are now placed in a region at the
west edge of the centre column, halfway between the north edges of tiles 0
and 3.

Flow
----

The place stage ran ``repair_design`` but no setup repair. With
``repair_timing -setup`` added, two flaws of the flow showed up:

* Repair puts a new buffer into the group of the cell that it buffers, and
  legalization then pulled it into the clamp region (max displacement 325 um,
  WNS -559 ps at ``u_delta_crossbar.delta_data``). The stage now cuts the
  groups back to the floorplan's cells after each repair. A later run showed
  the same for the clamp enable's inverters, which had been grouped with the
  clamps: repair moved one to the loads of another tile's clamps, and
  legalization pulled it back 218 um. The groups now hold the clamp gates
  alone.
* Repair rebuilt cones through the clamp gates, and 27 of tile 4's clamp cells
  were gone. Marking the clamp cells not to be touched stopped that but also
  kept repair off their outputs (``scan_out[9]`` unbuffered, -300 ps). Now the
  wires from the tiles into the clamp gates are marked instead, which keeps
  every clamp gate (216 a tile) and no buffer between a tile and its clamp.

Results
-------

==================================== ========== ========== ========== =========
run                                  WNS (ps)   TNS (ns)   hold (ps)  overflow
==================================== ========== ========== ========== =========
first placement (873e84d)            -171.0     -33.1      +45.6      0.097
RTL fixes, whole popcount moved      -344.3     -6.5       -6.0       0.096
setup repair, buffers in the groups  -559.6     -33.0      -6.0       0.095
groups cut back, clamp wires kept    -14.2      -0.014     -6.0       0.098
==================================== ========== ========== ========== =========

The second row had no setup repair yet. The third and fourth had the tile
counts and the combine region.

In the last run the only path that missed was ``u_tile3`` to ``scan_out[6]``,
an output with a 40% budget in the functional modes. The next runs took the
routed tile's abstract, which another run had written meanwhile (see
``top-placement-long-wires``).

The setup repair and the group clean-up are in the place stage of both
levels. The tile, placed again with them (``make LEVEL=fec_tile
FLOW_VARIANT=toptiming place``), reached +47.3 ps setup, -4.5 ps hold and an
overflow of 0.098 at 58.7% utilization, against +10 ps and -4.5 ps in its
first placement. Repair rebuilt 412 cones of logic there, which the tile's
equivalence run has to follow.

The testbench passed all twelve runs (``signoff run --only
lock,design,bench``), and ``make -C tests/x_checks isolation reset-x``
passed. Hold was not repaired, as usual before the clock tree.

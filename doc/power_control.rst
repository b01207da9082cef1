Pichincha-FEC power control
===========================

Tiles 4 to 7 sit on ``VDD_SW``, which the package regulator switches off for
short-reach links. The power sequencer ``fec_power_control``
(``u_power_control``, in the always-on top) asks for the supply with
``pwr_sw_req``, watches ``pwr_sw_good``, holds the switched tiles in reset while
their supply is off or settling, closes the clamps on their outputs, and
changes the decoder's mode only at frame starts. The clamps are four
``fec_clamp`` instances in the top (``u_clamp_tile4`` to ``u_clamp_tile7``),
AND gates in always-on rows next to the switched region, all enabled by
``clamp_enable``. The power intent is in ``upf/pichincha_fec.upf``.

The handshake with the regulator has four phases. To switch off, the
controller drops ``pwr_sw_req`` and waits until ``pwr_sw_good`` has fallen and
stayed low for the minimum off time. To switch on, it raises ``pwr_sw_req``,
waits for ``pwr_sw_good``, and holds the tiles in reset for the minimum reset
length before it opens the clamps. The regulator may also keep ``VDD_SW`` on
after the request falls. The controller then takes the supply as released once
``pwr_sw_good`` has stayed high for as long as the minimum off time, so it
never waits for a fall that the regulator need not make.

Ports
-----

==================== === ======================================================
port                 dir function
==================== === ======================================================
clk                  in  ``core_clk``
rst                  in  synchronous reset, active high
test_mode            in  scan and test, opens the clamps and passes ``rst`` on
pwr_sw_good          in  ``VDD_SW`` is good, asynchronous
pwr_sw_req           out request for ``VDD_SW`` to be on
lowpower_request     in  low-power mode wanted (MODE config word)
frame_start          in  1 at the first edge of every frame
full_windows_busy    in  a window accepted in full mode is still in flight
lowpower_active      out mode of windows that start now (1: tiles 0 to 3 only)
clamp_enable         out clamps closed, outputs of tiles 4 to 7 forced to 0
switched_reset       out synchronous reset of tiles 4 to 7, active high
power_fault          out one-cycle pulse when the supply falls while tiles 4
                         to 7 are in use
power_state          out state code, shown in the status word
==================== === ======================================================

``pwr_sw_good`` passes a two-flop synchronizer. Below, "good" means the
synchronizer output, and ``Q`` names the edge after which it changes. If
``pwr_sw_good`` settles before edge ``A``, then ``Q = A + 1``, or one edge later
after metastability. The controller acts on the new value at ``Q + 1``.

States
------

============ ==== ========== ============= ============== ===============
state        code pwr_sw_req clamp_enable  switched_reset lowpower_active
============ ==== ========== ============= ============== ===============
ON_WAIT      0    1          1             1              1
RESET_HOLD   1    1          1             1              1
ARM          2    1          0             0              1
FULL         3    1          0             0              0
DRAIN        4    1          0             0              1
OFF_WAIT     5    0          1             1              1
OFF          6    0          1             1              1
============ ==== ========== ============= ============== ===============

Code 7 is not used. ``power_fault`` is 0 except for its pulse.

``clamp_enable`` is the OR of the clamp register in the table and the inverted
synchronizer output, gated by ``test_mode``. A fall of the supply therefore
closes the clamps right after ``Q``, in the cycle in which it is seen, one
cycle before the register follows. Both inputs are always-on registers. They
change in opposite directions only when the supply falls at the last edge of
RESET_HOLD; the enable may then glitch just after that edge, which no register
samples, and hold timing covers the clamped paths.

Sequences
---------

Register outputs change just after the edge named in the tables.

Power-up (ON_WAIT to FULL)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ============================================================
edge             change
================ ============================================================
Q (good rises)   none
Q + 1            RESET_HOLD
Q + 17           ARM, ``switched_reset`` falls, ``clamp_enable`` falls
F                FULL, ``lowpower_active`` falls
================ ============================================================

``F`` is the first edge after Q + 17 with ``frame_start`` = 1. The switched
reset is therefore asserted at 16 edges (Q + 1 to Q + 16) with the supply good,
its minimum length, after all the edges spent in ON_WAIT.

Entry into low-power mode (FULL to OFF)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ============================================================
edge             change
================ ============================================================
F                DRAIN, ``lowpower_active`` rises
W                OFF_WAIT, ``clamp_enable`` rises, ``switched_reset`` rises,
                 ``pwr_sw_req`` falls
Q (good falls)   none
Q + 64           OFF
================ ============================================================

Here ``F`` is an edge in FULL with ``frame_start`` = 1 and
``lowpower_request`` = 1, and ``W`` is the first edge after F with
``full_windows_busy`` = 0.

In OFF_WAIT the controller counts the edges in a row at which good has had
one level, and it moves to OFF at the 64th. The count starts at W, and again
at every edge at which good changes. The minimum off time is therefore 64
edges from the fall of the synchronizer output, and if good rises again in
OFF_WAIT, the count starts again at its next fall.

Supply left on
~~~~~~~~~~~~~~

If the regulator keeps ``VDD_SW`` on after W, good stays high and OFF_WAIT
ends on the same count:

================ ============================================================
edge             change
================ ============================================================
W                OFF_WAIT, ``pwr_sw_req`` falls (as above)
W + 64           OFF, if good has been high at every edge from W + 1
================ ============================================================

If good fell and rose again in OFF_WAIT, the last rise (``Q`` after which the
synchronizer output rises) takes the place of W, and OFF comes at Q + 64. In
both cases the exit from OFF follows, so with ``lowpower_request`` = 0 the
controller enters ON_WAIT at W + 65 (or Q + 65), RESET_HOLD at W + 66 and ARM
at W + 82, and FULL at the next frame start. The tiles stay in reset with their
clamps closed from W until ARM, so they get their 16 edges of switched reset
as after any power-up.

Exit from low-power mode (OFF to ON_WAIT)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ============================================================
edge             change
================ ============================================================
E                ON_WAIT, ``pwr_sw_req`` rises
================ ============================================================

``E`` is the first edge in OFF with ``lowpower_request`` = 0. The power-up
sequence follows, and the first full-mode window starts at the first frame
start 18 edges or more after good rises.

Unexpected fall of the supply
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fall of good in FULL or DRAIN, while tiles 4 to 7 may hold work:

================ ============================================================
edge             change
================ ============================================================
Q (good falls)   ``clamp_enable`` rises
Q + 1            OFF_WAIT, ``power_fault`` rises, ``switched_reset`` rises,
                 ``pwr_sw_req`` falls, ``lowpower_active`` rises (if it was 0)
Q + 2            ``power_fault`` falls
Q + 64           OFF, if good has stayed low
Q + 65           ON_WAIT and ``pwr_sw_req`` rises, if ``lowpower_request`` = 0
================ ============================================================

If the supply comes back before Q + 64 while the request is low, as after a
short dip, OFF comes 64 edges after good rises again (section Supply left on).

A fall in ARM takes the same steps without ``power_fault``. A fall in
RESET_HOLD moves to OFF_WAIT at Q + 1 and drops ``pwr_sw_req``, while the
clamps and the switched reset stay on. The controller then switches the supply
back on by itself unless low power has been requested. The top counts the
full-mode windows in flight at ``power_fault`` and reports them in the status
word.

What the top provides
---------------------

``frame_start`` is a register in the top that is 1 in the cycle after the edge
``X`` that starts a frame (offset 0), so the controller sees it at ``X + 1``.
The edge called ``F`` in the tables above is therefore ``X + 1`` of some frame.
A window that starts at ``X`` takes ``lowpower_active`` as it stands after
``X - 1``, which means that a change made at ``F = X + 1`` applies from the
window of the next frame (``X + 32``) on. ``full_windows_busy`` is a register in
the top: after edge ``e`` it is 1 exactly when some window accepted in full mode
has ``X <= e < X + 190``.

Test mode and resets
--------------------

``test_mode`` = 1 forces ``clamp_enable`` to 0 and makes ``switched_reset``
follow ``rst``. Scan needs ``VDD_SW`` on, and the switched tiles' chains must
not see clamped zeros. The clamp register itself is shifted like any other
register, which is why the clamps may not depend on it in test mode. The state
machine keeps running as in functional mode.

``rst`` is synchronous and one edge is enough. At that edge the controller
enters ON_WAIT with ``pwr_sw_req`` = 1, clamps closed, switched reset on,
``lowpower_active`` = 1, no ``power_fault``, and the synchronizer cleared. With
the supply good, the synchronizer output rises at R + 2 (``R`` is the last
reset edge), so the controller passes RESET_HOLD from R + 3 and reaches ARM at
R + 19. A reset of the top sets ``switched_reset``, so it resets tiles 4 to 7
as well. A fall of the supply resets the switched domain alone and leaves the
top decoding in low-power mode.

Verification
------------

``tests/unit/fec_power_control_tb.sv`` checks every edge in the tables above,
the outputs after a reset and the absence of unknown values, falls in
RESET_HOLD, ARM, FULL and DRAIN, a short rise of good in OFF_WAIT, test mode,
and a one-edge reset in FULL. Its last part keeps ``pwr_sw_good`` high after
the request falls: low power requested and held, low power withdrawn in
OFF_WAIT, and a dip of one to three cycles in FULL, each followed by the
return to FULL. It runs in the four-state simulator and in Verilator from a
random start with random waits, 126 checks in all. The design before the
supply-left-on exit failed 37 of them (all in the last part), and in copies
of the design a reset length of 15 edges failed 19 to 21 checks, an off time
one edge short after DRAIN 8 or 9, and an off time one edge short after a
change of good 9.

Power intent check
------------------

Sign-off does not read the UPF, so it sees neither a cell on the wrong supply
nor a missing clamp. ``make power-intent`` runs
``scripts/check_power_intent.py``, which reads ``upf/pichincha_fec.upf`` and
holds the top's final netlist (``6_final.v``) and DEF (``6_final.def``) to it.
The script reads only the UPF commands and options that the file uses. It
fails on any other line, on a missing file, and when it finds no clamp gate.

=============== ==============================================================
rule            what must hold
=============== ==============================================================
domains         every element of PD_SW is an instance in the netlist, PD_SW
                (whose supply can be off) has one isolation strategy on its
                outputs, placed in the parent and supplied from an always-on
                set, no strategy isolates inputs, and the supplies that are on
                share one voltage, as LS_NONE assumes
isolation       every output pin of ``u_tile4`` to ``u_tile7`` drives only
                two-input AND gates of its own clamp (``u_clamp_tile<k>``), as
                a clamp value of 0 needs
clamp enable    the other inputs of those gates lead through buffers and
                inverters to one net, each with an odd number of inversions
                for an active-high signal, and the fan-in cone of that net
                holds only registers of ``u_power_control`` and input ports,
                among them the register that stands for the UPF's signal
supplies        in the DEF's SPECIALNETS the VDD pins of ``u_tile4`` to
                ``u_tile7`` are on VDD_SW, every other power pin is on VDD and
                every ground pin is on VSS
switched area   ``u_tile4`` to ``u_tile7`` lie inside region SWITCHED, and no
                other component overlaps it
clamp placement every clamp gate is on VDD, inside its region
                ``clamp_tile<k>`` and outside SWITCHED
scan            no chain crosses between the domains (below)
=============== ==============================================================

ISO_SW_OUTPUTS has no ``-diff_supply_only``, so it isolates every output of
PD_SW, including one that feeds another switched tile. A net from one switched
tile straight into another is therefore reported as a fault. With
``-diff_supply_only TRUE`` the check would let such nets through and count
them.

Synthesis flattens ``u_power_control``, so its port ``clamp_enable`` has no
name of its own in the netlist. The make rule gives the register that stands
for each output of the controller that the UPF may name
(``u_power_control.clamp_closed*`` for ``clamp_enable`` and
``u_power_control.reset_held*`` for ``switched_reset``), and the pattern must
match exactly one register. Note that the enable is not that register alone
(section States). In the final netlist all 864 clamp gates share one enable
net, driven by an OA21 gate from ``u_power_control.clamp_closed``, the
synchronizer's register ``u_power_control.u_good_sync.q`` and ``test_mode``.

Scan chains across the domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Section Scan of Pichincha-FEC floorplan gives the chains. Chains 0 to 7 run
through tiles 3, 2, 1 and 0 and then the top's own flops, and chain 8 + c runs
from ``scan_in[8 + c]`` through bit c of tiles 7, 6, 5 and 4, leaving each
tile through its clamp, to ``scan_out[8 + c]``. We say that a chain crosses
between the domains when

* the scan input of an always-on scan cell (a scan flop of the top, or the
  ``scan_in`` pin of tiles 0 to 3) is driven from tiles 4 to 7, through a
  clamp or not,
* a chain that holds a switched tile also holds an always-on scan cell, or
* a step of a chain out of a switched tile does not pass exactly one gate of
  that tile's own clamp.

The check follows every chain from its ``scan_in`` port through buffers and
inverters and takes a tile's ``scan_in[b]`` on to its ``scan_out[b]``, which
the tile's floorplan check holds. It also fails when chains 8 to 15 leave the
order of tiles and bits given above.

Results and self test
~~~~~~~~~~~~~~~~~~~~~

On the final layout every rule passes.

=============== ==============================================================
rule            result
=============== ==============================================================
isolation       3,040 outputs and 864 clamp gates, with 2,176 outputs
                unloaded (the ship data of tiles 4 to 7, which the top does
                not use) and none straight into another tile
clamp enable    one net for all 864 gates, from the registers above
supplies        every power pin on VDD but the VDD pins of the four switched
                tiles, which are on VDD_SW
switched area   the four tiles alone in SWITCHED
clamp placement all 864 gates in their regions
scan            9,745 always-on scan inputs, none from tiles 4 to 7, and
                chains 8 to 15 through tiles 7, 6, 5 and 4 alone
=============== ==============================================================

``make power-intent-selftest`` runs the check on broken copies. It passes only
when each copy fails the rules named in its header and those rules pass on the
real inputs. The netlist copy is written into ``build/power_intent`` at run
time.

========================= ==================================== ==================
copy                      change                               rules that fail
========================= ==================================== ==================
``isolation_signal.upf``  isolation signal ``switched_reset``  clamp enable
``domain_elements.upf``   ``u_tile3`` for ``u_tile4`` in PD_SW isolation, supplies,
                                                               switched area, scan
``isolation_sense.upf``   active-low isolation signal          clamp enable
final netlist             one clamp gate of tile 4 bypassed    isolation
========================= ==================================== ==================

The UPF copies are in ``tests/cases/power_intent``. In the netlist copy,
``lane_withdraw[0]`` of tile 4 reaches a full adder directly. By hand we also
saw the check fail on a net from ``scan_out[0]`` of tile 5 straight into tile
4 (isolation and scan), on a top flop whose scan input came from a clamp gate
of tile 5, on a clamp gate moved into SWITCHED with tile 5 moved onto VDD in
the DEF, and on two swapped scan bits of tile 6.
``tests/test_power_intent.py`` covers the UPF reader (every command and option
that the file uses, continuation lines, and an error for each kind of wrong or
unread line) and the rules on a small hand-written design with one switched
tile.

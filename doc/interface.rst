Pichincha-FEC interface
=======================

This document lists what can be seen at the ports of ``pichincha_fec`` and of
the hardened tile ``fec_tile``, and the registers behind them. Cycle numbers
refer to rising edges of ``core_clk`` and use the names of
``Pichincha-FEC specification`` (``X`` is the edge that samples a window's
word 0, ``G`` the cycle counter). The TAP's registers are in
``Pichincha-FEC test access``.

Top-level ports
---------------

===================== ===== ====== =========================================
port                  width dir    function
===================== ===== ====== =========================================
core_clk              1     in     1.0 GHz decoder clock (100 MHz in scan shift)
rst_n                 1     in     asynchronous reset, active low
in_data               512   in     hard bits, bit ``i`` is bit ``i`` of the word
in_valid              1     in     the word is valid
in_sow                1     in     start of window (word 0)
in_cfg                1     in     config word
out_data              512   out    corrected word, status word or zero
out_valid             1     out    the word is valid
out_sow               1     out    word 0 of a window
out_status            1     out    status word
pwr_sw_req            1     out    request for VDD_SW to be on
pwr_sw_good           1     in     VDD_SW is good (asynchronous)
tck                   1     in     TAP clock, 25 MHz, asynchronous
tms                   1     in     TAP mode select
tdi                   1     in     TAP data in
tdo                   1     out    TAP data out
trst_n                1     in     TAP reset, asynchronous, active low
scan_en               1     in     scan shift enable
test_mode             1     in     scan test mode; memory BIST does not use it
scan_in               16    in     scan chain inputs
scan_out              16    out    scan chain outputs
===================== ===== ====== =========================================

Every input except ``rst_n``, ``pwr_sw_good`` and the TAP pins is sampled at the
rising edge of ``core_clk``, and every output of the data path comes from a
register clocked by ``core_clk``. ``in_data``, ``in_valid``, ``in_sow`` and
``in_cfg`` are sampled at the edge that the specification names for the word.
The output flags and data change only just after a rising edge.

Input rules
-----------

A window is 32 words at consecutive edges, the first with ``in_valid = 1``,
``in_sow = 1`` and ``in_cfg = 0`` at a frame boundary, the others with
``in_valid = 1`` and both flags low. A config word is one word with
``in_valid = 1``, ``in_cfg = 1`` and ``in_sow = 0`` at a frame boundary, in a
frame that carries no window. When the decoder is idle, the first such word sets
the frame grid, so the source never needs to know it in advance. After that,
windows and config words must follow the grid of 32 edges. What happens on
anything else is listed under input framing in the specification, and each such
word counts one framing error.

Request ordering
~~~~~~~~~~~~~~~~

======================================== =====================================
requests that meet                       outcome
======================================== =====================================
MODE word and a window in the next frame the window's mode is what power
                                         control reports at its edge X. A MODE
                                         word changes ``lowpower_request`` at
                                         X + 1; entry or exit follows the
                                         power control sequence, so the first
                                         window in the new mode comes at the
                                         earliest two frames later.
STATUS word and a MODE change            the status word shows the power state
                                         as it stands at X + 189.
STATUS word and CLEAR in later frames    a CLEAR at most 187 edges (five
                                         frames) after the STATUS word is seen
                                         in it.
two RMWs on one bank word, consecutive   the second uses the first one's
edges                                    written data (forwarding); both deltas
                                         are kept.
two flips on one codeword word,          both are kept (masked writes of
consecutive edges                        different bits).
a flip and the readout of its word       every flip is written at least two
                                         edges before the readout, by the
                                         schedule.
a lane read and an RMW read on one bank  the RMW read wins and the lane read is
                                         skipped and counted.
a lane read at the edge of an RMW write  the lane reads the old word.
an RMW write and a fold write            cannot meet: admission never places an
                                         RMW write at frame offsets 6 and 8.
======================================== =====================================

Outputs
-------

============ ========= =========== ============================================
out_valid    out_sow   out_status  out_data
============ ========= =========== ============================================
1            1         0           word 0 of a window, corrected
1            0         0           words 1 to 31 of a window, corrected
1            0         1           status word
0            0         0           zero
============ ========= =========== ============================================

Status word
~~~~~~~~~~~

Counters are 32 bits, wrap, and are cleared by reset and by CLEAR.

============ =====================================================================
bits         field
============ =====================================================================
31:0         windows accepted
63:32        windows failed: a component was not an anchor at X + 176
95:64        corrections: commits with at least one flip
127:96       commits, clean ones included
159:128      withdrawals
191:160      skipped lane reads (one per bank word not read)
223:192      framing errors
255:224      power-fault windows: full-mode windows in flight at a power fault
258:256      power state (encoding in ``Pichincha-FEC power control``)
259          ``lowpower_active``
260          ``lowpower_request``
511:261      zero
============ =====================================================================

Config words
~~~~~~~~~~~~

====== ======== ==========================================================
opcode name     action
====== ======== ==========================================================
0x01   MODE     ``lowpower_request`` takes ``in_data[8]`` at X + 1
0x02   STATUS   status word at X + 190
0x03   CLEAR    every counter reads zero after X + 2
others          ignored
====== ======== ==========================================================

The opcode is in ``in_data[7:0]``. Other bits are ignored.

Tile ports
----------

The tile's inputs are registered at its first stage and its outputs come from
its own registers, apart from ``rst``, ``scan_en`` and ``test_mode``. In the
table, "E" edges refer to the delta loop of the turn that the signal belongs
to, and ``S`` to a port's send edge.

==================== ===== === ===============================================
port                 width dir function
==================== ===== === ===============================================
clk                  1     in  ``core_clk``
rst                  1     in  synchronous reset, active high
tile_id              3     in  tile number ``t``, tied at the top
fold_enable          1     in  1 for tiles 0 to 3, tied 0 for tiles 4 to 7
fold_data            128   in  slice ``t`` of the word in the top's input
                               register (word ``w`` during the cycle after
                               X + w)
fold_valid           1     in  that word belongs to an accepted window
fold_word            5     in  its index ``w``
ship_data            544   out component ``32q + i`` in bits ``17i + 16`` to
                               ``17i``, after edge X + 35 + q (q = 0 to 3)
cycle_count          10    in  ``G``; the tile's register holds ``G(e)`` after
                               edge ``e``
turn_valid           1     in  this tile has a turn; registered at E1
turn_index           5     in  turn ``i``; registered at E1
turn_frame           5     in  the window's frame number ``F`` mod 24;
                               registered at E1
turn_lowpower        1     in  the window's mode; registered at E1
read_data_a          46    in  bank A's word, registered at E1
read_data_b          46    in  bank B's word, registered at E1
read_valid_a         1     in  bank A's lane read was not skipped; at E1
read_valid_b         1     in  bank B's lane read was not skipped; at E1
anchor_mirror        128   in  the turn's mirror, registered at E3
delta_valid          4     out port ``p`` carries an update in the cycle
                               before ``S``
delta_word           16    out port ``p``'s bank address in bits ``4p + 3`` to
                               ``4p``
delta_data           136   out port ``p``'s entry 0 delta in bits ``34p + 16``
                               to ``34p``, entry 1 delta in ``34p + 33`` to
                               ``34p + 17``
flip_valid           2     out port ``q`` carries a flip record in the cycle
                               before ``S``
flip_address         12    out port ``q``'s macro address (``6q + 5`` to ``6q``)
flip_bit_a           12    out first bit index of port ``q``
flip_bit_b           12    out second bit index of port ``q``
flip_bit_b_valid     2     out the second bit index is valid
lane_commit          4     out lane committed (clean or corrected), at E4
lane_correct         4     out lane committed with flips, at E4
lane_withdraw        4     out lane withdrawn, at E4
scan_en              1     in  scan shift enable
test_mode            1     in  test mode
scan_in              8     in  scan chain inputs
scan_out             8     out scan chain outputs
==================== ===== === ===============================================

The bank, macro and crossbar slot that a port serves at ``S`` follow from
``tile_id`` and ``G(S)`` as the specification defines them, so the ports carry
no bank or macro number.

In release 1.1 the tile's ports and their timing budgets stay as they are. A
flip port can then also carry the flip of the tile's second flip register,
in a cycle when the macro's own register sends nothing (Pichincha-FEC
specification, section Release 1.1: two-flip decodes), so a port still
carries at most one flip record a cycle.

Pichincha-FEC test access
=========================

The block tests its 56 SRAM macros at speed with a memory BIST controller and
reaches it through its own IEEE 1149.1 TAP. Both sit in ``fec_test_control``
(``u_test_control``) at the south end of the centre column, next to the TAP
pins. The TAP runs on ``tck``, the controller on ``core_clk``, and two
synchronizers carry the start request one way and the result the other way.

Every macro sits behind a wrapper (``fec_sram_32x46`` for the 32 syndrome banks
``u_bank_0`` to ``u_bank_31``, ``fec_sram_64x64`` for the 24 codeword macros
``u_codeword_<set>_<m>``). The controller sends one command word per cycle to
all 56 wrappers at once. Each wrapper registers the command, drives its macro
through an input mux, compares its own read data with the expected word and
keeps a sticky fail flag. Only the 56 flags travel back.

The block has no pads, so it has no boundary-scan register. EXTEST and
SAMPLE/PRELOAD are left to the chip-level TAP.

TAP
---

The TAP controller has the standard 16 states, a 4-bit instruction register
and the registers below. TDI and TMS are sampled on the rising edge of ``tck``
and TDO changes on the falling edge. TDO has no enable of its own, so the chip
TAP that drives the pad must take it only in Shift-IR and Shift-DR. The
instruction takes effect at the rising edge that leaves Update-IR, half a cycle
after the standard's falling edge, which nothing can see in a block without
boundary cells.

Instructions
~~~~~~~~~~~~

The instruction register captures ``0001``. Test-Logic-Reset makes IDCODE the
current instruction.

============= ====== ================= ====================================
instruction   code   data register     action
============= ====== ================= ====================================
IDCODE        0001   IDCODE (32)       none
MBIST_START   1000   BYPASS (1)        requests a BIST run while current
MBIST_STATUS  1001   MBIST_STATUS (58) none
BYPASS        1111   BYPASS (1)        none
any other     \-     BYPASS (1)        none
============= ====== ================= ====================================

Codes are shifted in least significant bit first, as are all registers.

Data registers
~~~~~~~~~~~~~~

============== ====== ======================================== ===========
register       length captured in Capture-DR                   update
============== ====== ======================================== ===========
BYPASS         1      0                                        none
IDCODE         32     the identification code below            none
MBIST_STATUS   58     the BIST result below                    none
============== ====== ======================================== ===========

============ ==================== =========================================
IDCODE bits  field                value
============ ==================== =========================================
31:28        version              parameter ``IDCODE_VERSION``, default 0
27:12        part number          parameter ``IDCODE_PART``, default 0
11:1         manufacturer         parameter ``IDCODE_MANUFACTURER``,
                                  default 0, assigned at chip integration
0            fixed                1
============ ==================== =========================================

================ ====================================================
MBIST_STATUS bit meaning
================ ====================================================
0                done: the last run has finished
1                pass: the last run found no fault
57:2             fail map: bit ``2 + i`` is macro ``i`` below
================ ====================================================

When done is 0 the whole register captures zeros. Bit 0 leaves TDO first.

============== ===================================================
fail map bit   macro
============== ===================================================
0 to 31        syndrome bank ``b`` (``u_bank_<b>``)
32 to 55       codeword macro ``32 + 8 set + m`` (``u_codeword_<set>_<m>``)
============== ===================================================

Running the memory BIST
-----------------------

A run destroys the contents of both stores and takes the macros away from the
decoder for 641 cycles. It should be run with no traffic, and the decoder reset
afterwards. The steps below start from any TAP state, at 25 MHz.

#. Reset the TAP: ``trst_n`` low, or five ``tck`` cycles with TMS high. Then
   TMS low for one cycle to reach Run-Test/Idle.
#. Optionally scan 32 bits of IDCODE, the current instruction after reset.
#. Load MBIST_START: TMS 1, 1, 0, 0 (Select-DR, Select-IR, Capture-IR,
   Shift-IR), then TDI 0, 0, 0, 1 with TMS 0, 0, 0, 1 (the last one leaves
   Shift-IR), then TMS 1 (Update-IR) and 0 (Run-Test/Idle). The run starts
   within four ``core_clk`` cycles of the rising edge that leaves Update-IR.
#. Stay in Run-Test/Idle for at least 7 ``tck`` cycles (see below).
#. Load MBIST_STATUS (TDI 1, 0, 0, 1) in the same way. This also withdraws the
   request.
#. Scan 58 bits through MBIST_STATUS: TMS 1, 0, 0 (Select-DR, Capture-DR,
   Shift-DR), then 58 cycles with TMS 1 on the last, then TMS 1 (Update-DR)
   and 0. A passing run reads 1, 1 and then 56 zeros. If done reads 0, scan
   again later.

The Capture-DR of MBIST_STATUS must come at least 20 rising edges of ``tck``
after the edge that leaves Update-IR of MBIST_START. At another frequency the
rule is 650 ns, then three more edges. Loading MBIST_STATUS from Run-Test/Idle
and reaching Capture-DR takes 13 edges, hence the 7 cycles in Run-Test/Idle at
25 MHz.

A second run needs MBIST_START loaded again after some other instruction. The
controller starts a run only when it has seen the request low since its last
run, so leaving MBIST_START current runs the test once.

Algorithm
---------

The controller runs a March C- test extended by four elements that write under
alternate-bit masks. A command reads and writes the same word in the same
cycle. The macro returns the word as it was before the write, so each command
is one complete read-then-write step of the march, and the read-before-write
behaviour that the decoder relies on is tested as well.

All wrappers follow one address sequence of 64 words. The 32-word banks ignore
commands to addresses 32 to 63, so both macro kinds are tested in one pass.

A command carries a pattern. A read expects the pattern and a write stores its
inverse under the command's mask. Pattern ``solid p`` is ``p`` in every bit,
and ``stripe`` is 1 in even bits and 0 in odd bits.

======= ====== ========================== ======== ==========
element order  operations                 pattern  write mask
======= ====== ========================== ======== ==========
0       up     write 0                    solid 1  all bits
1       up     read 0, write 1            solid 0  all bits
2       up     read 1, write 0            solid 1  all bits
3       down   read 0, write 1            solid 0  all bits
4       down   read 1, write 0            solid 1  all bits
5       up     read 0, write 1            solid 0  even bits
6       up     read stripe, write inverse stripe   odd bits
7       up     read 1, write 0            solid 1  odd bits
8       up     read stripe, write inverse stripe   even bits
9       up     read 0                     solid 0  none
======= ====== ========================== ======== ==========

Elements 0 to 4 and 9 are March C-. They find stuck-at, transition and
address-decoder faults, and coupling faults between words. In elements 5 to 8
every mask bit is 1 in two writes, one setting and one clearing its data bit,
and 0 in writes whose data differs from the stored bit, so a mask bit stuck at
either value leaves a wrong word for the next element to read. Element 5 writes ones to the even bits,
element 6 to the odd bits, element 7 clears the odd bits and element 8 the even
bits, which leaves zeros for element 9.

Compare
~~~~~~~

Every expected word is known in advance, so each wrapper compares its read
data with it and keeps one sticky flag. We considered compacting the read data
instead, with an LFSR and a multiple-input signature register ("Testing ripple
carry adder using BIST architecture", sections 2.2 to 2.8) or with the T-type
flip-flop signature register, whose masking is lower ("BIST module for
mixed-signal circuits", section 4). Both suit a circuit whose responses are not
known in advance. Here a signature register would need as many flops as the
macro has data bits (46 or 64, against one flag per wrapper), a reference
signature, and a way to read 56 signatures. A single shared one would need all
3,008 read bits brought to one place at 1.0 GHz. A compare has no aliasing and
gives the failing macro directly.

Command word
------------

``bist_command`` is registered in every wrapper together with ``bist_active``.

====== ============ =========================================================
bits   field        meaning
====== ============ =========================================================
5:0    address      word address (a 32-word bank ignores the command when
                    bit 5 is 1)
6      read         read the word and compare it with the pattern one cycle
                    later
7      write        write the inverted pattern under the mask
8      polarity     pattern value in even bits
9      stripe       odd bits hold the inverse of the even bits
10     mask stripe  1 for a mask on half the bits, 0 for all bits
11     mask odd     with mask stripe, 1 selects odd bits and 0 even bits
12     clear        clear the fail flag
15:13  reserved     sent as zero, ignored
====== ============ =========================================================

While ``bist_active`` is low the controller sends zero, so nothing toggles in
the wrappers during normal operation.

Timing of a run
---------------

Edges of ``core_clk`` are counted from ``S``, the edge at which the controller
first sees the synchronized request while idle.

=================== ==========================================================
edge                event
=================== ==========================================================
S                   ``bist_active`` rises, the clear command is sent, done
                    falls
S + 1 to S + 640    march command ``n`` sent at S + 1 + n (64 per element)
S + 641             ``bist_active`` falls, commands return to zero
S + 644             the fail flags are taken into the fail map
S + 645             pass and done are set
=================== ==========================================================

A command sent at edge ``c`` is in the wrapper's register after ``c + 1``,
reaches the macro at ``c + 2``, and a mismatch sets the fail flag at ``c + 3``.
The clear command therefore clears the flags at S + 2, and the last read of
element 9 reaches its flag at S + 643. A run takes 645 cycles (0.65 us). From
the Update-IR edge of MBIST_START to done, allow three or four more cycles for
the request synchronizer.

Physical design
~~~~~~~~~~~~~~~

The die is about 320 x 385 um, and the macros lie in a centre column about
130 um wide, so the farthest wrapper is about 350 um of wire from the
controller. The register stage in every wrapper gives each command bit a whole
cycle to cross that distance and fan out to 56 wrappers, and each fail flag a
whole cycle to come back. Nothing else crosses the die. The compare uses the
macro output (0.22 ns after the clock in the macro's typical view) and the
wrapper's own registers, so it stays inside the wrapper.

A trial synthesis at the slow corner gave 210 cells (18 registers) for the bank
wrapper and 281 cells (18 registers) for the codeword wrapper, most of them the
input mux, and 600 cells for ``fec_test_control``. These are estimates before
layout.

Crossings
---------

================= ============ ============ ==================================
signal            from         to           scheme
================= ============ ============ ==================================
``trst_n``        pin          ``tck``      reset synchronizer (asynchronous
                                            assertion, release after two edges)
run request       ``tck``      ``core_clk`` two-flop synchronizer
TAP reset         ``tck``      ``core_clk`` two-flop synchronizer, blocks the
                                            run request
done              ``core_clk`` ``tck``      two-flop synchronizer
pass, fail map    ``core_clk`` ``tck``      held data, captured only while
                                            the synchronized done is 1
================= ============ ============ ==================================

Pass and the fail map have no reset and change only in the last two cycles of
a run. Done falls at the start of that run, and its synchronized copy follows
within two ``tck`` edges, while loading MBIST_STATUS after MBIST_START takes at
least ten. A capture therefore never takes them while they change. A core reset
clears done and leaves them alone for the same reason.

Resets
------

The two domains are reset separately, and each reset leaves the other domain
running.

``rst`` (``core_clk``)
  Synchronous, active high, from the top's reset synchronizer. One edge is
  enough. At that edge the controller becomes idle, ``bist_active`` and the
  command fall and done clears. The wrappers have no reset of their own and
  take the idle command one edge later, so every macro is back on its
  functional inputs from the edge after the first reset edge. A run in
  progress is dropped and the macros keep whatever it had written. The TAP is
  not touched. If MBIST_START is still the current instruction, a new run
  starts at the third edge after the last reset edge, once the request
  synchronizer, which the reset clears, has taken the request again.

``trst_n`` (``tck``)
  Asynchronous, active low, through a reset synchronizer. The TAP's registers
  take the reset at rising edges of ``tck``. After ``trst_n`` rises, the
  reset holds for two more rising edges and the TAP answers TMS from the
  third, so TMS should be held high for three cycles after release. The TAP
  ends in Test-Logic-Reset with IDCODE current and the request withdrawn.
  ``trst_n`` must be low for at least one ``tck`` period (40 ns). No ``tck``
  edge is needed while it is low. A run in progress finishes and keeps its
  result, which MBIST_STATUS reads afterwards.

The TAP has no power-on reset of its own, so ``trst_n`` must be asserted at
power-up, through the chip's power-on reset where the board leaves it open.
While the controller sees the TAP reset through its synchronizer, it ignores
the run request. A request left in the TAP's registers by power-up, or by a
reset with ``tck`` stopped, therefore cannot start a run: the TAP reset cannot
end without two ``tck`` edges, and those clear the request.

With both resets together, the run is dropped and not started again.

The TAP's flops are kept out of the scan chains, and its reset synchronizer has
no test bypass.

Verification
------------

The unit testbenches in ``tests/unit`` run in the four-state simulator and in
Verilator from a random start (``make -C tests/unit all``).

========================= ===================================================
testbench                 what it checks
========================= ===================================================
``fec_test_control_tb``   the TAP with IDCODE, IR capture, BYPASS, unused
                          codes and the status before a run, clean runs with
                          the whole command stream against the element table
                          and the timing above, a corrupted word, a mask stuck
                          at 1 and a mask bit stuck at 0 in three macros (seen
                          in the fail map), each reset alone and both together
                          in mid-run at their minimum length, a stray request
                          at power-up, and Test-Logic-Reset by TMS
``fec_sram_tb``           the macro models (masked writes, read before write,
                          held output) and both wrappers (mux, command
                          decoding, compare timing, sticky flag, clear, banks
                          ignoring addresses 32 to 63)
``fec_cells_tb``          the synchronizer, the reset synchronizer
                          (assertion without a clock, release after two
                          edges, a short pulse, the test bypass), the clamp
                          (zero for an unknown input in four states) and the
                          clock gate with the kit's cell model
========================= ===================================================

Each testbench was also run once against a broken copy of the design and
failed: the codeword model returning the new word at a write edge (8 of 377
checks failed in ``fec_sram_tb``, and every codeword macro failed BIST in
``fec_test_control_tb``), element 6 writing under the even mask (all 56
macros failed), the request crossing without the TAP-reset qualifier (6 of
64 checks failed, among them the stray request at power-up), and a reset
synchronizer that released after one edge (3 of 72 checks failed in
``fec_cells_tb``).

Tile clock tree, routing and GDS
================================

The tile went from its placement to a GDS by ``make LEVEL=fec_tile finish gds
abstract picture``, with the stages ``cts``, ``grt``, ``route`` and ``finish``
of ``flow/fec_tile/`` on four threads. Every stage after placement times the
slow and the fast corner together, and repairs hold in the full and in the
shift mode, since only shift times the scan paths. The RTL was the one with
the array reads padded (``fec_tile.sv`` and ``fec_tile_flip_queue.sv``), which
the unit benches and the equivalence proof of the placed netlist passed.

First attempt
-------------

The first detailed route stopped before it began::

    [ERROR DPL-0050] No fillers found for RVTN.

Repair had swapped about 20,000 cells between LVT and RVT, and the fill list
held only LVT fillers and decaps, which the RVT implant rows refuse. The fill
list now takes both flavours, and the run below is the first complete one.

Clock tree
----------

The tree is built of ``BUFx12`` cells on M4 and M5 with a skew limit of 30 ps
and a slew aim of 70 ps at the slow corner::

    [INFO CTS-0901]  Latency 245.7 - 277.0 ps, skew 31.3 ps, largest slew at a register 63.5 ps, wire 12172 um
    [WARNING CTS-0928] By the timer the registers of core_clk lie 68.3 ps apart, over all ways and edges, derates included.

Before the tree every port got a buffer (363 inputs, 760 outputs), because
sign-off wants one at each port that switches, and because the output ports
were driven straight from logic and read slews of up to 425 ps at 10 fF. After
the tree the constraints were read again so that the port budgets count from
the tree's mean arrival. The placed estimate then read -35.6 ps of hold at
1,458 endpoints, on the fold's short register-to-register paths and on scan
paths (``QN`` to the next ``SI``), and 1,628 hold buffers mended them.

Global route
------------

With the stock layer capacities the global route ended with no overflow. The
tightest gcell is near the east pin edge::

    Total          2031541        646182           31.81%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (112.9, 38.8) (115.1, 41.0) um: 113% of what detailed routing can fill; 1.7% of the die is above 100%.

On the routed estimate setup fell to -3.6 ps and hold to +2.1 ps, and one round
of repair brought them back to +25.7 and +10.6 ps. The detailed route then
finished in 16 s with no violation, so no layer setting was changed.

Results
-------

========================== ============== ================== ==========================
figure                     after the tree after global route final, extracted (flow)
========================== ============== ================== ==========================
setup WNS, SS              +31.7 ps       +25.7 ps           +21.8 ps
setup TNS, SS              0              0                  0
hold WNS, SS / FF          +10.0 ps       +10.6 ps           +24.6 / +10.2 ps
hold WNS, shift            +10.0 ps       +10.6 ps           +10.2 ps
hold buffers added         1,628          1,225              2,871 in all
cell area, utilization     8,196 um2      8,310 um2          8,310 um2, 61% of core
global route overflow      n/a            0                  n/a
router violations          n/a            n/a                0
========================== ============== ================== ==========================

The final database holds 58,473 cells besides 1,295 taps and 64,763 fillers
and decaps, of which 192 are clock buffers and 2,871 hold buffers. No SLVT cell
is used. Sign-off's own extraction read setup at +49.7 ps, so the flow's
figures are the more cautious ones.

Not checked here: the scan shift simulation of the routed netlist, and flat
timing with the top.

First synthesis and placement
=============================

Synthesis of both levels at the slow corner with LVT and RVT cells and
registers kept, from commit f92e67e, by ``make LEVEL=fec_tile
FLOW_VARIANT=counts counts``, the same for ``pichincha_fec``, and ``make
LEVEL=fec_tile FLOW_VARIANT=counts place``.

The tile came out at 49,797 cells against the plan's estimate of 26,000, and
the top at 52,427 (tiles excluded) against 20,000. Nothing was added or
removed to move them. The specification's section Size now carries these
counts, and the floorplan was sized from them (tile 118.8 um square once the
scan flops are in, die 427.7 x 511.9 um).

==================== ======= =========== ==================================================
tile unit            cells   flip-flops  note
==================== ======= =========== ==================================================
u_fold               17,955  5,033       accumulators, shadow and ship registers
u_delta_queue        13,020  1,756       32 pending registers, any of four lanes writes each
g_lane (four)        11,436  376         decoders, flip locations, veto, hold-back
u_flip_queue         5,844   720         24 flip registers
other                1,542   396         schedule, admission, glue
total                49,797  8,281
==================== ======= =========== ==================================================

===================== ======= =========== ==================================================
top unit              cells   flip-flops  note
===================== ======= =========== ==================================================
u_syndrome_store      9,413   2,480       32 RMW engines with forwarding
u_codeword_store      6,763   480         input writes, readout, flip RMWs
u_delta_crossbar      6,284   1,248
u_bank_* wrappers     4,761   256         BIST input multiplexers of 32 banks
u_anchor_mirror       4,660   1,152       eight slots of 128 bits and the broadcast
u_fold_combine        4,358   1,088
u_codeword_* wrappers 6,528   192         BIST input multiplexers of 24 macros
u_flip_crossbar       2,096   480
u_output_stage        1,895   527
u_input_stage         1,869   578
u_status              1,730   361
u_clamp_tile*         836     0           clamps on every output of tiles 4 to 7
other                 1,234   308         test control, schedule, power control
total                 52,427  9,150
===================== ======= =========== ==================================================

The placed tile (core sized for 56% after the scan swap) reached 58%
utilization with a worst setup slack of +10 ps and a worst hold slack of
-4.5 ps with ideal clocks, and a final placement overflow of 0.099.

Nothing here was routed. The SLVT share is zero, because synthesis uses LVT and
RVT cells only.

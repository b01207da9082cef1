Worst endpoints of the release layouts
======================================

These lists were written by ``make LEVEL=fec_tile worst-endpoints`` and
``make LEVEL=pichincha_fec worst-endpoints`` on the signed layouts of
release 1.0, that is the final databases and extracted wires in
``build/flow`` at commit 3f33d3c, whose DEF files are the ones that the
release sign-off read. Both goals ran with ``-o`` on the final database, so
that make rebuilt nothing, and with ENDPOINT_DIR set to a folder outside the
build tree.

Each session times one mode at one corner on the final database and the
finish stage's SPEF, the top with the tile's slow or fast view. Clocks are
propagated, with the OCV derates, CRPR and the 30 ps setup and 8 ps hold
uncertainties of the constraints. Setup is reported at SS and hold at FF.
Slacks are in ps.

The timer puts the worst path of each endpoint into a path group. There is
one group per capture clock, ``path delay`` for paths bounded by
``set_max_delay``, and ``asynchronous`` for recovery and removal checks. We
split the last two by launch and capture clock. "Unclocked" marks an input
port without an input delay (trst_n and pwr_sw_good, and rst_n outside
shift), or an endpoint that is no register pin (u_reset_sync._08_/A1). Each
list holds the ten worst endpoints of its group, worst first, and the lists
follow each other in order of their worst slack.

=============== ======================== ========= ============================= ========= ========
level           mode                     setup, SS setup group                   hold, FF  group
=============== ======================== ========= ============================= ========= ========
fec_tile        full                     +43.20    core_clk                      +10.38    core_clk
fec_tile        shift                    +5241.93  core_clk                      +10.38    core_clk
pichincha_fec   full, lowpower, mbist    +49.29    core_clk                      +19.26    core_clk
pichincha_fec   shift                    +317.18   path delay, tck to core_clk   +19.26    core_clk
=============== ======================== ========= ============================= ========= ========

Both summaries end in ``WORST ENDPOINTS PASS`` against the 25 ps and 5 ps
margins. In lowpower and mbist mode the top's lists equal those of full mode
line for line, and so does the tile's hold list in shift mode, so each is
given once below.

fec_tile, full, setup at SS
---------------------------

::

    path group core_clk
         slack   required    arrival  endpoint, from startpoint
         43.20    1209.95    1166.75  g_lane[3].u_lane.word_mod3_e3[1][1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R), from g_lane[3].u_lane.u_decoder.s1_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         43.86    1223.30    1179.44  u_delta_queue.delta_data[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L), from u_delta_queue.copy_bank[0][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         45.69    1214.59    1168.90  g_lane[3].u_lane.word_mod3_e3[0][1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R), from g_lane[3].u_lane.u_decoder.s1_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         45.73    1219.11    1173.39  g_lane[2].u_lane.crossing_e3[1][1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L), from g_lane[2].u_lane.u_decoder.s1_q[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         46.82    1226.67    1179.84  g_lane[2].u_lane.bit_index_e3[0][0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R), from g_lane[2].u_lane.u_decoder.root_q[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         46.89     625.85     578.95  delta_valid[3] (output), from u_delta_queue.delta_valid[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         47.85    1197.00    1149.16  g_lane[2].u_lane.u_decoder.double_q$_DFF_P_/D (SDFHx1_ASAP7_75t_R), from syndromes_b_e1[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         48.08     625.85     577.77  delta_word[1] (output), from u_delta_queue.delta_word[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         48.95    1226.80    1177.85  g_lane[3].u_lane.u_decoder.root_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L), from syndromes_b_e1[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         49.12     625.85     576.73  delta_data[44] (output), from u_delta_queue.delta_data[44]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)

fec_tile, full and shift, hold at FF
------------------------------------

::

    path group core_clk
         slack   required    arrival  endpoint, from startpoint
         10.38     170.94     181.32  u_fold.ship_data[365]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L), from u_fold.ship_data[376]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         10.81     170.85     181.66  u_fold.ship_data[353]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L), from u_fold.ship_data[398]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         10.82     170.80     181.62  u_fold.ship_data[387]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L), from u_fold.ship_data[346]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         10.97     170.77     181.74  u_fold.ship_data[358]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L), from u_fold.ship_data[355]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         11.32     175.48     186.80  u_fold.accumulator[52][12]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_fold.ship_data[289]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         11.46     171.53     182.99  u_fold.ship_data[160]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L), from u_fold.ship_data[162]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         11.66     169.64     181.30  u_fold.ship_data[398]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L), from u_fold.ship_data[365]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         11.73     174.48     186.21  u_delta_queue.delta_data[60]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L), from u_delta_queue.delta_data[100]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         11.89     170.91     182.80  u_fold.ship_data[56]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L), from u_fold.ship_data[84]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         12.14     171.72     183.85  u_fold.shadow[3][436]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_fold.shadow[3][432]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

fec_tile, shift, setup at SS
----------------------------

::

    path group core_clk
         slack   required    arrival  endpoint, from startpoint
       5241.93   10206.06    4964.13  u_fold.shadow[3][38]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from scan_in[1] (input)
       5246.31   10205.45    4959.14  u_fold.shadow[1][37]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from scan_in[2] (input)
       5248.99   10195.21    4946.22  u_fold.ship_data[3]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L), from scan_in[3] (input)
       5253.81   10191.09    4937.28  u_fold.shadow[1][386]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from scan_in[5] (input)
       5255.57   10193.91    4938.34  u_fold.ship_data[356]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L), from scan_in[6] (input)
       5258.27   10208.27    4950.00  g_lane[1].u_lane.u_decoder.s1_q[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L), from scan_in[0] (input)
       5267.28   10194.97    4927.69  u_fold.ship_data[107]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L), from scan_in[4] (input)
       5278.64   10183.88    4905.24  u_fold.ship_data[432]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L), from scan_in[7] (input)
       5660.55    6225.85     565.29  scan_out[0] (output), from syndromes_a_e1[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       5665.44    6225.85     560.41  scan_out[2] (output), from u_fold.data[81]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

pichincha_fec, full, lowpower and mbist, setup at SS
----------------------------------------------------

::

    path group core_clk
         slack   required    arrival  endpoint, from startpoint
         49.29    1468.56    1419.27  u_fold_combine.combine[370]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R), from u_tile0/ship_data[370] (fec_tile)
         51.74    1515.72    1463.98  u_status.failed[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R), from u_status.fail_seen$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         52.76    1462.72    1409.96  u_fold_combine.combine[231]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R), from u_tile0/ship_data[231] (fec_tile)
         56.44    1465.51    1409.07  u_fold_combine.combine[181]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R), from u_tile0/ship_data[181] (fec_tile)
         57.22    1465.52    1408.30  u_fold_combine.combine[439]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R), from u_tile0/ship_data[439] (fec_tile)
         57.73    1475.99    1418.26  u_fold_combine.combine[517]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R), from u_tile0/ship_data[517] (fec_tile)
         57.79    1477.34    1419.54  u_fold_combine.combine[331]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R), from u_tile0/ship_data[331] (fec_tile)
         59.17    1481.07    1421.90  u_fold_combine.combine[462]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R), from u_tile0/ship_data[462] (fec_tile)
         59.47    1459.36    1399.89  u_fold_combine.combine[41]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R), from u_tile3/ship_data[41] (fec_tile)
         59.53    1465.33    1405.80  u_fold_combine.combine[182]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R), from u_tile0/ship_data[182] (fec_tile)

    path group path delay, tck to core_clk
         slack   required    arrival  endpoint, from startpoint
        317.18     985.93     668.75  u_test_control.u_request_sync.first[1]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_tap_reset_sync.released[1]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
        844.18     986.07     141.90  u_test_control.u_request_sync.first[0]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_tap.mbist_run$_SDFFE_PP0P_/QN (DFFHQNx1_ASAP7_75t_R)

    path group path delay, unclocked to core_clk
         slack   required    arrival  endpoint, from startpoint
        675.63     985.49     309.86  u_power_control.u_good_sync.first$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R), from pwr_sw_good (input)

    path group path delay, unclocked to unclocked
         slack   required    arrival  endpoint, from startpoint
        691.33    1000.00     308.67  u_reset_sync._08_/A1 (AO21x2_ASAP7_75t_L), from rst_n (input)

    path group asynchronous, unclocked to core_clk
         slack   required    arrival  endpoint, from startpoint
        714.66    1023.35     308.69  u_reset_sync.released[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L), from rst_n (input)
        726.53    1035.24     308.71  u_reset_sync.released[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R), from rst_n (input)

    path group path delay, core_clk to tck
         slack   required    arrival  endpoint, from startpoint
        758.26     988.51     230.24  u_test_control.u_tap.data_shift[47]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[45]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        758.87     988.32     229.45  u_test_control.u_tap.data_shift[42]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[40]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        773.25     988.89     215.64  u_test_control.u_tap.data_shift[11]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        773.81     989.11     215.30  u_test_control.u_tap.data_shift[18]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[16]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        774.42     988.37     213.94  u_test_control.u_tap.data_shift[30]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[28]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        774.53     988.40     213.87  u_test_control.u_tap.data_shift[37]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[35]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        775.26     988.36     213.10  u_test_control.u_tap.data_shift[40]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[38]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        778.49     988.70     210.20  u_test_control.u_tap.data_shift[32]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[30]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        785.22     988.83     203.62  u_test_control.u_tap.data_shift[13]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        785.59     988.46     202.88  u_test_control.u_tap.data_shift[54]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[52]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)

    path group asynchronous, unclocked to tck
         slack   required    arrival  endpoint, from startpoint
        994.57    1026.32      31.75  u_test_control.u_tap_reset_sync.released[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R), from trst_n (input)
        994.64    1026.37      31.73  u_test_control.u_tap_reset_sync.released[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R), from trst_n (input)

    path group tck
         slack   required    arrival  endpoint, from startpoint
       3446.66   24162.56   20715.90  tdo (output), from u_test_control.u_tap.tdo$_SDFFE_NP0P_/QN (DFFLQNx1_ASAP7_75t_R)
      19373.55   20159.34     785.79  u_test_control.u_tap.tdo$_SDFFE_NP0P_/D (DFFLQNx1_ASAP7_75t_R), from u_test_control.u_tap_reset_sync.released[1]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
      23282.95   40165.65   16882.70  u_test_control.u_tap.instruction[3]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R), from tms (input)
      23287.04   40166.65   16879.61  u_test_control.u_tap.mbist_run$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R), from tms (input)
      23289.26   40146.47   16857.21  u_test_control.u_tap.instruction[0]$_SDFFE_PP1P_/D (DFFHQNx1_ASAP7_75t_R), from tms (input)
      23299.33   40168.61   16869.28  u_test_control.u_tap.instruction[2]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R), from tms (input)
      23299.47   40168.63   16869.16  u_test_control.u_tap.instruction[1]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R), from tms (input)
      23310.51   40145.86   16835.35  u_test_control.u_tap.state[1]$_SDFF_PP1_/D (DFFHQNx1_ASAP7_75t_R), from tms (input)
      23323.90   40151.91   16828.02  u_test_control.u_tap.data_shift[31]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from tdi (input)
      23341.49   40155.55   16814.05  u_test_control.u_tap.data_shift[57]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from tdi (input)

pichincha_fec, full, lowpower and mbist, hold at FF
---------------------------------------------------

::

    path group core_clk
         slack   required    arrival  endpoint, from startpoint
         19.26     370.20     389.47  u_input_stage.word_data[380]$_DFF_P_/D (SDFHx1_ASAP7_75t_R), from in_data[380] (input)
         22.80     328.75     351.55  u_syndrome_store.g_engine[20].u_engine.rmw_address[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_flip_crossbar.flip_valid[11]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         22.81     330.76     353.57  u_syndrome_store.g_engine[9].u_engine.rmw_delta[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_delta_crossbar.delta_data[361]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         22.82     330.83     353.64  u_syndrome_store.g_engine[11].u_engine.rmw_delta[24]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_bank_11.address[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         22.84     333.76     356.60  u_codeword_store.rmw_address[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_codeword_0_0.address[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         22.85     328.84     351.69  u_codeword_0_2.address[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_flip_crossbar.flip_address[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         22.86     326.79     349.66  u_syndrome_store.g_engine[30].u_engine.written_syndromes[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_syndrome_store.g_engine[28].u_engine.written_syndromes[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         22.87     330.60     353.47  u_bank_1.address[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_syndrome_store.g_engine[1].u_engine.written_syndromes[33]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         22.90     328.55     351.45  u_delta_crossbar.delta_data[844]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_delta_crossbar.delta_data[864]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         22.91     329.57     352.48  u_input_stage.word_data[320]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_input_stage.word_data[321]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

    path group tck
         slack   required    arrival  endpoint, from startpoint
         25.40     149.97     175.37  u_test_control.u_done_sync.q$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_done_sync.first$_SDFF_PP0_/QN (DFFHQNx1_ASAP7_75t_R)
         35.80     150.63     186.42  u_test_control.u_tap.instruction_shift[3]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_tap.instruction_shift[3]$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_R)
         35.95     149.85     185.80  u_test_control.u_tap.data_shift[1]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_tap.data_shift[1]$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_R)
         36.16     158.91     195.07  u_test_control.u_tap_reset_sync.released[1]$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_R), from u_test_control.u_tap_reset_sync.released[0]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
         36.76     149.52     186.28  u_test_control.u_tap.data_shift[0]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_tap.data_shift[0]$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_R)
         37.37     151.24     188.60  u_test_control.u_tap.instruction_shift[0]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_tap.instruction_shift[1]$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_R)
         38.60     151.15     189.75  u_test_control.u_tap.instruction_shift[2]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_tap.instruction_shift[3]$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_R)
         39.35     153.47     192.82  u_test_control.u_tap.data_shift[31]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_tap.data_shift[31]$_DFFE_PP_/QN (DFFHQNx2_ASAP7_75t_R)
         39.68     150.07     189.75  u_test_control.u_tap.mbist_run$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_tap.mbist_run$_SDFFE_PP0P_/QN (DFFHQNx1_ASAP7_75t_R)
         39.75     156.07     195.82  u_test_control.u_tap.data_shift[57]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_tap.data_shift[57]$_DFFE_PP_/QN (DFFHQNx2_ASAP7_75t_R)

pichincha_fec, shift, setup at SS
---------------------------------

::

    path group path delay, tck to core_clk
         slack   required    arrival  endpoint, from startpoint
        317.18     985.93     668.75  u_test_control.u_request_sync.first[1]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_tap_reset_sync.released[1]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
        844.18     986.07     141.90  u_test_control.u_request_sync.first[0]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_tap.mbist_run$_SDFFE_PP0P_/QN (DFFHQNx1_ASAP7_75t_R)

    path group path delay, unclocked to core_clk
         slack   required    arrival  endpoint, from startpoint
        675.63     985.49     309.86  u_power_control.u_good_sync.first$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R), from pwr_sw_good (input)

    path group path delay, core_clk to tck
         slack   required    arrival  endpoint, from startpoint
        758.26     988.51     230.24  u_test_control.u_tap.data_shift[47]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[45]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        758.87     988.32     229.45  u_test_control.u_tap.data_shift[42]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[40]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        773.25     988.89     215.64  u_test_control.u_tap.data_shift[11]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        773.81     989.11     215.30  u_test_control.u_tap.data_shift[18]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[16]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        774.42     988.37     213.94  u_test_control.u_tap.data_shift[30]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[28]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        774.53     988.40     213.87  u_test_control.u_tap.data_shift[37]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[35]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        775.26     988.36     213.10  u_test_control.u_tap.data_shift[40]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[38]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        778.49     988.70     210.20  u_test_control.u_tap.data_shift[32]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[30]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        785.22     988.83     203.62  u_test_control.u_tap.data_shift[13]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        785.59     988.46     202.88  u_test_control.u_tap.data_shift[54]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_mbist.fail_map[52]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)

    path group asynchronous, unclocked to tck
         slack   required    arrival  endpoint, from startpoint
        994.57    1026.32      31.75  u_test_control.u_tap_reset_sync.released[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R), from trst_n (input)
        994.64    1026.37      31.73  u_test_control.u_tap_reset_sync.released[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R), from trst_n (input)

    path group tck
         slack   required    arrival  endpoint, from startpoint
       3446.66   24162.56   20715.90  tdo (output), from u_test_control.u_tap.tdo$_SDFFE_NP0P_/QN (DFFLQNx1_ASAP7_75t_R)
      19373.55   20159.34     785.79  u_test_control.u_tap.tdo$_SDFFE_NP0P_/D (DFFLQNx1_ASAP7_75t_R), from u_test_control.u_tap_reset_sync.released[1]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
      23282.95   40165.65   16882.70  u_test_control.u_tap.instruction[3]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R), from tms (input)
      23287.04   40166.65   16879.61  u_test_control.u_tap.mbist_run$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R), from tms (input)
      23289.26   40146.47   16857.21  u_test_control.u_tap.instruction[0]$_SDFFE_PP1P_/D (DFFHQNx1_ASAP7_75t_R), from tms (input)
      23299.33   40168.61   16869.28  u_test_control.u_tap.instruction[2]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R), from tms (input)
      23299.47   40168.63   16869.16  u_test_control.u_tap.instruction[1]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R), from tms (input)
      23310.51   40145.86   16835.35  u_test_control.u_tap.state[1]$_SDFF_PP1_/D (DFFHQNx1_ASAP7_75t_R), from tms (input)
      23323.90   40151.91   16828.02  u_test_control.u_tap.data_shift[31]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from tdi (input)
      23341.49   40155.55   16814.05  u_test_control.u_tap.data_shift[57]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from tdi (input)

    path group core_clk
         slack   required    arrival  endpoint, from startpoint
       4140.73   10273.51    6132.78  u_tile3/scan_in[2] (fec_tile), from scan_in[2] (input)
       4141.23   10267.23    6126.00  u_tile3/scan_in[1] (fec_tile), from scan_in[1] (input)
       4158.44   10275.96    6117.52  u_tile3/scan_in[0] (fec_tile), from scan_in[0] (input)
       4173.94   10309.00    6135.06  u_tile3/scan_in[7] (fec_tile), from scan_in[7] (input)
       4192.66   10305.63    6112.96  u_tile3/scan_in[4] (fec_tile), from scan_in[4] (input)
       4194.60   10297.55    6102.95  u_tile3/scan_in[6] (fec_tile), from scan_in[6] (input)
       4205.04   10277.77    6072.73  u_tile3/scan_in[3] (fec_tile), from scan_in[3] (input)
       4228.89   10278.77    6049.88  u_tile3/scan_in[5] (fec_tile), from scan_in[5] (input)
       4256.42   10275.10    6018.67  u_tile7/scan_in[2] (fec_tile), from scan_in[10] (input)
       4263.22   10288.48    6025.26  u_tile7/scan_in[0] (fec_tile), from scan_in[8] (input)

    path group asynchronous, core_clk to core_clk
         slack   required    arrival  endpoint, from startpoint
       5114.09   10501.49    5387.40  u_reset_sync.released[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L), from rst_n (input)
       5124.69   10512.11    5387.42  u_reset_sync.released[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R), from rst_n (input)

pichincha_fec, shift, hold at FF
--------------------------------

::

    path group core_clk
         slack   required    arrival  endpoint, from startpoint
         19.26     370.20     389.47  u_input_stage.word_data[380]$_DFF_P_/D (SDFHx1_ASAP7_75t_R), from in_data[380] (input)
         22.80     328.75     351.55  u_syndrome_store.g_engine[20].u_engine.rmw_address[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_flip_crossbar.flip_valid[11]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         22.81     330.76     353.57  u_syndrome_store.g_engine[9].u_engine.rmw_delta[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_delta_crossbar.delta_data[361]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         22.82     330.83     353.64  u_syndrome_store.g_engine[11].u_engine.rmw_delta[24]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_bank_11.address[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         22.84     333.76     356.60  u_codeword_store.rmw_address[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_codeword_0_0.address[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         22.85     328.84     351.69  u_codeword_0_2.address[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_flip_crossbar.flip_address[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         22.86     326.79     349.66  u_syndrome_store.g_engine[30].u_engine.written_syndromes[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_syndrome_store.g_engine[28].u_engine.written_syndromes[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         22.87     330.60     353.47  u_bank_1.address[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_syndrome_store.g_engine[1].u_engine.written_syndromes[33]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         22.90     328.55     351.45  u_delta_crossbar.delta_data[844]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_delta_crossbar.delta_data[864]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         22.91     329.57     352.48  u_input_stage.word_data[320]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R), from u_input_stage.word_data[321]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

    path group tck
         slack   required    arrival  endpoint, from startpoint
         25.40     149.97     175.37  u_test_control.u_done_sync.q$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_done_sync.first$_SDFF_PP0_/QN (DFFHQNx1_ASAP7_75t_R)
         35.80     150.63     186.42  u_test_control.u_tap.instruction_shift[3]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_tap.instruction_shift[3]$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_R)
         35.95     149.85     185.80  u_test_control.u_tap.data_shift[1]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_tap.data_shift[1]$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_R)
         36.16     158.91     195.07  u_test_control.u_tap_reset_sync.released[1]$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_R), from u_test_control.u_tap_reset_sync.released[0]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
         36.76     149.52     186.28  u_test_control.u_tap.data_shift[0]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_tap.data_shift[0]$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_R)
         37.37     151.24     188.60  u_test_control.u_tap.instruction_shift[0]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_tap.instruction_shift[1]$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_R)
         38.60     151.15     189.75  u_test_control.u_tap.instruction_shift[2]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_tap.instruction_shift[3]$_DFFE_PP_/QN (DFFHQNx1_ASAP7_75t_R)
         39.35     153.47     192.82  u_test_control.u_tap.data_shift[31]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_tap.data_shift[31]$_DFFE_PP_/QN (DFFHQNx2_ASAP7_75t_R)
         39.68     150.07     189.75  u_test_control.u_tap.mbist_run$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R), from u_test_control.u_tap.mbist_run$_SDFFE_PP0P_/QN (DFFHQNx1_ASAP7_75t_R)
         39.75     156.07     195.82  u_test_control.u_tap.data_shift[57]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R), from u_test_control.u_tap.data_shift[57]$_DFFE_PP_/QN (DFFHQNx2_ASAP7_75t_R)

    path group asynchronous, core_clk to core_clk
         slack   required    arrival  endpoint, from startpoint
         51.00     393.99     445.00  u_reset_sync.released[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R), from rst_n (input)
         53.99     390.99     444.98  u_reset_sync.released[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L), from rst_n (input)

Against sign-off
----------------

Sign-off's slack check of the release run gives the top +57.12 ps of setup
at SS, at u_status.failed[31], where our lists start at +49.29 ps at
u_fold_combine.combine[370]. Both read the same layout and the same 13
Liberty files, the tile's slow view among them. Both read the same
constraints file, so the derates (0.95 and 1.05, 0.90 and 1.10 on the SRAMs)
and the uncertainties are the same. Both time with propagated clocks, OCV
and CRPR, and both time the tile's paths through the arcs of its Liberty
view (clk to ship_data[370] takes 474.0 ps here and 470.4 ps in sign-off's
set-up).

The difference is in the wires. We read the SPEF that the finish stage
extracts with the router. Sign-off extracts the routed DEF again in
OpenROAD, from the same rules file (``rcx_patterns.rules``) but with via
resistances of its own (17.2 ohm on V1 to V3 down to 6.3 ohm on V8 and V9),
and uses that one file at SS, TT and FF. The router's file holds 402.7 pF of
wire and sign-off's 379.6 pF. That is 6.1% more on the signal nets and 11%
more on the clock nets, with 1 to 2% less resistance.

We timed three endpoints near the top of both lists with either file in
either timer. The OpenROAD runs read sign-off's exported database, the same
libraries and the constraints with the clock tree built, as sign-off does.

=============================== ====================== ============ ============== ==============
timer                           wires                  failed[31]   combine[370]   combine[231]
=============================== ====================== ============ ============== ==============
the router (the make goal)      finish stage's SPEF    +51.74       +49.29         +52.76
the router                      sign-off's SPEF        +56.37       +66.98         +60.01
OpenROAD                        finish stage's SPEF    +52.49       +49.35         +52.85
OpenROAD, set up as sign-off    sign-off's SPEF        +57.12       +67.28         +60.04
sign-off, slack check           sign-off's SPEF        +57.12       +67.28         +60.04
=============================== ====================== ============ ============== ==============

With the same file, the two timers agree within 0.8 ps, so the extraction
accounts for the whole difference. On combine[370], whose path runs from
u_tile0's ship pin across the west lane, sign-off's wires make the data
arrive 6.9 ps earlier. The wires behind the tile take 16.9 ps less and the
tile's arc 3.7 ps less, while the clock reaches the tile 13.7 ps later. The
capture clock reaches the register 10.0 ps later (1522.8 ps against 1512.8
ps). The short path into u_status.failed[31] gains only 5.4 ps, so it
becomes the worst. Hold moves the other way, from +19.26 ps here to +16.24
ps with sign-off's file in the router and +16.04 ps in sign-off. The tile
shows the same, with +43.20 ps here, +52.33 ps with sign-off's tile SPEF in
the router, and +52.97 ps in sign-off.

Lines from sign-off's run (``parasitics/SS.tcl`` and
``timing/full/SS/sta.tsv``) and from ours::

    extract_parasitics -ext_model_file $::so::rules
    worst   max     0.057123
    slack   max     setup   0       0.067278        u_fold_combine.combine[370]$_DFFE_PP_/D u_tile0/ship_data[370]
      49.29    1468.56    1419.27  u_fold_combine.combine[370]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R), from u_tile0/ship_data[370] (fec_tile)

Sign-off's figure is the one that counts. Our goal is pessimistic on the
top's setup (7.8 ps on the worst slack, 18 ps on combine[370]) and 3 ps
optimistic on its hold, and both stay well clear of the margins. The remaining 0.8 ps between the timers was
not traced further, and the other modes were compared by their worst
endpoints alone (shift, +317.18 ps here and +336.06 ps in sign-off at
u_request_sync.first[1]).

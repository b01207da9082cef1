Worst endpoints of the signed layout
====================================

Written by ``make LEVEL=fec_tile worst-endpoints`` and ``make LEVEL=pichincha_fec worst-endpoints``
in the whole sign-off run of commit 3baaf41 (run record closure-signoff). Each level is timed
on its final database and extracted wires, the top with the tile's views, one mode
and one corner a session. Slacks in ps, with OCV and the 30 ps and 8 ps uncertainties.

fec_tile, full, setup at SS
---------------------------

::

    g_lane[3].u_lane.word_mod3_e3[1][1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1209.95 1166.75   43.20 (MET)
    u_delta_queue.delta_data[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1223.30 1179.44   43.86 (MET)
    g_lane[3].u_lane.word_mod3_e3[0][1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1214.59 1168.90   45.69 (MET)
    g_lane[2].u_lane.crossing_e3[1][1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1219.11 1173.39   45.73 (MET)
    g_lane[2].u_lane.bit_index_e3[0][0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1226.67 1179.84   46.82 (MET)
    delta_valid[3] (output)               625.85  578.95   46.89 (MET)
    g_lane[2].u_lane.u_decoder.double_q$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1197.00 1149.16   47.85 (MET)
    delta_word[1] (output)                625.85  577.77   48.08 (MET)
    g_lane[3].u_lane.u_decoder.root_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1226.80 1177.85   48.95 (MET)
    delta_data[44] (output)               625.85  576.73   49.12 (MET)

fec_tile, full, hold at FF
--------------------------

::

    u_fold.ship_data[365]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  170.94  181.32   10.38 (MET)
    u_fold.ship_data[353]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  170.85  181.66   10.81 (MET)
    u_fold.ship_data[387]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  170.80  181.62   10.82 (MET)
    u_fold.ship_data[358]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  170.77  181.74   10.97 (MET)
    u_fold.accumulator[52][12]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  175.48  186.80   11.32 (MET)
    u_fold.ship_data[160]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  171.53  182.99   11.46 (MET)
    u_fold.ship_data[398]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  169.64  181.30   11.66 (MET)
    u_delta_queue.delta_data[60]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  174.48  186.21   11.73 (MET)
    u_fold.ship_data[56]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  170.91  182.80   11.89 (MET)
    u_fold.shadow[3][436]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  171.72  183.85   12.14 (MET)

fec_tile, shift, setup at SS
----------------------------

::

    u_fold.shadow[3][38]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R) 10206.06 4964.13 5241.93 (MET)
    u_fold.shadow[1][37]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R) 10205.45 4959.14 5246.31 (MET)
    u_fold.ship_data[3]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L) 10195.21 4946.22 5248.99 (MET)
    u_fold.shadow[1][386]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R) 10191.09 4937.28 5253.81 (MET)
    u_fold.ship_data[356]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L) 10193.91 4938.34 5255.57 (MET)
    g_lane[1].u_lane.u_decoder.s1_q[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 10208.27 4950.00 5258.27 (MET)
    u_fold.ship_data[107]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L) 10194.97 4927.69 5267.28 (MET)
    u_fold.ship_data[432]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L) 10183.88 4905.24 5278.64 (MET)
    scan_out[0] (output)                 6225.85  565.29 5660.55 (MET)
    scan_out[2] (output)                 6225.85  560.41 5665.44 (MET)

fec_tile, shift, hold at FF
---------------------------

::

    u_fold.ship_data[365]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  170.94  181.32   10.38 (MET)
    u_fold.ship_data[353]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  170.85  181.66   10.81 (MET)
    u_fold.ship_data[387]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  170.80  181.62   10.82 (MET)
    u_fold.ship_data[358]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  170.77  181.74   10.97 (MET)
    u_fold.accumulator[52][12]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  175.48  186.80   11.32 (MET)
    u_fold.ship_data[160]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  171.53  182.99   11.46 (MET)
    u_fold.ship_data[398]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  169.64  181.30   11.66 (MET)
    u_delta_queue.delta_data[60]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  174.48  186.21   11.73 (MET)
    u_fold.ship_data[56]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  170.91  182.80   11.89 (MET)
    u_fold.shadow[3][436]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  171.72  183.85   12.14 (MET)

pichincha_fec, full, setup at SS
--------------------------------

::

    u_reset_sync.released[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L) 1023.35  308.69  714.66 (MET)
    u_reset_sync.released[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R) 1035.24  308.71  726.53 (MET)
    u_test_control.u_tap_reset_sync.released[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R) 1026.32   31.75  994.57 (MET)
    u_test_control.u_tap_reset_sync.released[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R) 1026.37   31.73  994.64 (MET)
    u_test_control.u_request_sync.first[1]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  985.93  668.75  317.18 (MET)
    u_power_control.u_good_sync.first$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  985.49  309.86  675.63 (MET)
    u_reset_sync._08_/A1 (AO21x2_ASAP7_75t_L) 1000.00  308.67  691.33 (MET)
    u_test_control.u_tap.data_shift[47]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.51  230.24  758.26 (MET)
    u_test_control.u_tap.data_shift[42]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.32  229.45  758.87 (MET)
    u_test_control.u_tap.data_shift[11]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.89  215.64  773.25 (MET)
    u_test_control.u_tap.data_shift[18]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  989.11  215.30  773.81 (MET)
    u_test_control.u_tap.data_shift[30]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.37  213.94  774.42 (MET)
    u_test_control.u_tap.data_shift[37]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.40  213.87  774.53 (MET)
    u_test_control.u_tap.data_shift[40]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.36  213.10  775.26 (MET)
    u_fold_combine.combine[370]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1468.56 1419.27   49.29 (MET)
    u_status.failed[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1515.72 1463.98   51.74 (MET)
    u_fold_combine.combine[231]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1462.72 1409.96   52.76 (MET)
    u_fold_combine.combine[181]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1465.51 1409.07   56.44 (MET)
    u_fold_combine.combine[439]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1465.52 1408.30   57.22 (MET)
    u_fold_combine.combine[517]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1475.99 1418.26   57.73 (MET)
    u_fold_combine.combine[331]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1477.34 1419.54   57.79 (MET)
    u_fold_combine.combine[462]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1481.07 1421.90   59.17 (MET)
    u_fold_combine.combine[41]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1459.36 1399.89   59.47 (MET)
    u_fold_combine.combine[182]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1465.33 1405.80   59.53 (MET)
    tdo (output)                         24162.56 20715.90 3446.66 (MET)
    u_test_control.u_tap.tdo$_SDFFE_NP0P_/D (DFFLQNx1_ASAP7_75t_R) 20159.34  785.79 19373.55 (MET)
    u_test_control.u_tap.instruction[3]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 40165.65 16882.70 23282.95 (MET)
    u_test_control.u_tap.mbist_run$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 40166.65 16879.61 23287.04 (MET)
    u_test_control.u_tap.instruction[0]$_SDFFE_PP1P_/D (DFFHQNx1_ASAP7_75t_R) 40146.47 16857.21 23289.26 (MET)
    u_test_control.u_tap.instruction[2]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 40168.61 16869.28 23299.33 (MET)
    u_test_control.u_tap.instruction[1]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 40168.63 16869.16 23299.47 (MET)
    u_test_control.u_tap.state[1]$_SDFF_PP1_/D (DFFHQNx1_ASAP7_75t_R) 40145.86 16835.35 23310.51 (MET)
    u_test_control.u_tap.data_shift[31]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R) 40151.91 16828.02 23323.90 (MET)
    u_test_control.u_tap.data_shift[57]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R) 40155.55 16814.05 23341.49 (MET)

pichincha_fec, full, hold at FF
-------------------------------

::

    u_input_stage.word_data[380]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  370.20  389.47   19.26 (MET)
    u_syndrome_store.g_engine[20].u_engine.rmw_address[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  328.75  351.55   22.80 (MET)
    u_syndrome_store.g_engine[9].u_engine.rmw_delta[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  330.76  353.57   22.81 (MET)
    u_syndrome_store.g_engine[11].u_engine.rmw_delta[24]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  330.83  353.64   22.82 (MET)
    u_codeword_store.rmw_address[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  333.76  356.60   22.84 (MET)
    u_codeword_0_2.address[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  328.84  351.69   22.85 (MET)
    u_syndrome_store.g_engine[30].u_engine.written_syndromes[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  326.79  349.66   22.86 (MET)
    u_bank_1.address[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  330.60  353.47   22.87 (MET)
    u_delta_crossbar.delta_data[844]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  328.55  351.45   22.90 (MET)
    u_input_stage.word_data[320]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  329.57  352.48   22.91 (MET)
    u_test_control.u_done_sync.q$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  149.97  175.37   25.40 (MET)
    u_test_control.u_tap.instruction_shift[3]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  150.63  186.42   35.80 (MET)
    u_test_control.u_tap.data_shift[1]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  149.85  185.80   35.95 (MET)
    u_test_control.u_tap_reset_sync.released[1]$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_R)  158.91  195.07   36.16 (MET)
    u_test_control.u_tap.data_shift[0]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  149.52  186.28   36.76 (MET)
    u_test_control.u_tap.instruction_shift[0]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  151.24  188.60   37.37 (MET)
    u_test_control.u_tap.instruction_shift[2]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  151.15  189.75   38.60 (MET)
    u_test_control.u_tap.data_shift[31]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  153.47  192.82   39.35 (MET)
    u_test_control.u_tap.mbist_run$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R)  150.07  189.75   39.68 (MET)
    u_test_control.u_tap.data_shift[57]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  156.07  195.82   39.75 (MET)

pichincha_fec, lowpower, setup at SS
------------------------------------

::

    u_reset_sync.released[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L) 1023.35  308.69  714.66 (MET)
    u_reset_sync.released[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R) 1035.24  308.71  726.53 (MET)
    u_test_control.u_tap_reset_sync.released[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R) 1026.32   31.75  994.57 (MET)
    u_test_control.u_tap_reset_sync.released[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R) 1026.37   31.73  994.64 (MET)
    u_test_control.u_request_sync.first[1]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  985.93  668.75  317.18 (MET)
    u_power_control.u_good_sync.first$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  985.49  309.86  675.63 (MET)
    u_reset_sync._08_/A1 (AO21x2_ASAP7_75t_L) 1000.00  308.67  691.33 (MET)
    u_test_control.u_tap.data_shift[47]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.51  230.24  758.26 (MET)
    u_test_control.u_tap.data_shift[42]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.32  229.45  758.87 (MET)
    u_test_control.u_tap.data_shift[11]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.89  215.64  773.25 (MET)
    u_test_control.u_tap.data_shift[18]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  989.11  215.30  773.81 (MET)
    u_test_control.u_tap.data_shift[30]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.37  213.94  774.42 (MET)
    u_test_control.u_tap.data_shift[37]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.40  213.87  774.53 (MET)
    u_test_control.u_tap.data_shift[40]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.36  213.10  775.26 (MET)
    u_fold_combine.combine[370]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1468.56 1419.27   49.29 (MET)
    u_status.failed[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1515.72 1463.98   51.74 (MET)
    u_fold_combine.combine[231]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1462.72 1409.96   52.76 (MET)
    u_fold_combine.combine[181]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1465.51 1409.07   56.44 (MET)
    u_fold_combine.combine[439]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1465.52 1408.30   57.22 (MET)
    u_fold_combine.combine[517]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1475.99 1418.26   57.73 (MET)
    u_fold_combine.combine[331]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1477.34 1419.54   57.79 (MET)
    u_fold_combine.combine[462]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1481.07 1421.90   59.17 (MET)
    u_fold_combine.combine[41]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1459.36 1399.89   59.47 (MET)
    u_fold_combine.combine[182]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1465.33 1405.80   59.53 (MET)
    tdo (output)                         24162.56 20715.90 3446.66 (MET)
    u_test_control.u_tap.tdo$_SDFFE_NP0P_/D (DFFLQNx1_ASAP7_75t_R) 20159.34  785.79 19373.55 (MET)
    u_test_control.u_tap.instruction[3]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 40165.65 16882.70 23282.95 (MET)
    u_test_control.u_tap.mbist_run$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 40166.65 16879.61 23287.04 (MET)
    u_test_control.u_tap.instruction[0]$_SDFFE_PP1P_/D (DFFHQNx1_ASAP7_75t_R) 40146.47 16857.21 23289.26 (MET)
    u_test_control.u_tap.instruction[2]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 40168.61 16869.28 23299.33 (MET)
    u_test_control.u_tap.instruction[1]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 40168.63 16869.16 23299.47 (MET)
    u_test_control.u_tap.state[1]$_SDFF_PP1_/D (DFFHQNx1_ASAP7_75t_R) 40145.86 16835.35 23310.51 (MET)
    u_test_control.u_tap.data_shift[31]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R) 40151.91 16828.02 23323.90 (MET)
    u_test_control.u_tap.data_shift[57]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R) 40155.55 16814.05 23341.49 (MET)

pichincha_fec, lowpower, hold at FF
-----------------------------------

::

    u_input_stage.word_data[380]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  370.20  389.47   19.26 (MET)
    u_syndrome_store.g_engine[20].u_engine.rmw_address[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  328.75  351.55   22.80 (MET)
    u_syndrome_store.g_engine[9].u_engine.rmw_delta[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  330.76  353.57   22.81 (MET)
    u_syndrome_store.g_engine[11].u_engine.rmw_delta[24]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  330.83  353.64   22.82 (MET)
    u_codeword_store.rmw_address[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  333.76  356.60   22.84 (MET)
    u_codeword_0_2.address[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  328.84  351.69   22.85 (MET)
    u_syndrome_store.g_engine[30].u_engine.written_syndromes[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  326.79  349.66   22.86 (MET)
    u_bank_1.address[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  330.60  353.47   22.87 (MET)
    u_delta_crossbar.delta_data[844]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  328.55  351.45   22.90 (MET)
    u_input_stage.word_data[320]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  329.57  352.48   22.91 (MET)
    u_test_control.u_done_sync.q$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  149.97  175.37   25.40 (MET)
    u_test_control.u_tap.instruction_shift[3]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  150.63  186.42   35.80 (MET)
    u_test_control.u_tap.data_shift[1]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  149.85  185.80   35.95 (MET)
    u_test_control.u_tap_reset_sync.released[1]$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_R)  158.91  195.07   36.16 (MET)
    u_test_control.u_tap.data_shift[0]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  149.52  186.28   36.76 (MET)
    u_test_control.u_tap.instruction_shift[0]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  151.24  188.60   37.37 (MET)
    u_test_control.u_tap.instruction_shift[2]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  151.15  189.75   38.60 (MET)
    u_test_control.u_tap.data_shift[31]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  153.47  192.82   39.35 (MET)
    u_test_control.u_tap.mbist_run$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R)  150.07  189.75   39.68 (MET)
    u_test_control.u_tap.data_shift[57]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  156.07  195.82   39.75 (MET)

pichincha_fec, shift, setup at SS
---------------------------------

::

    u_test_control.u_tap_reset_sync.released[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R) 1026.32   31.75  994.57 (MET)
    u_test_control.u_tap_reset_sync.released[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R) 1026.37   31.73  994.64 (MET)
    u_reset_sync.released[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L) 10501.49 5387.40 5114.09 (MET)
    u_reset_sync.released[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R) 10512.11 5387.42 5124.69 (MET)
    u_test_control.u_request_sync.first[1]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  985.93  668.75  317.18 (MET)
    u_power_control.u_good_sync.first$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  985.49  309.86  675.63 (MET)
    u_test_control.u_tap.data_shift[47]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.51  230.24  758.26 (MET)
    u_test_control.u_tap.data_shift[42]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.32  229.45  758.87 (MET)
    u_test_control.u_tap.data_shift[11]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.89  215.64  773.25 (MET)
    u_test_control.u_tap.data_shift[18]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  989.11  215.30  773.81 (MET)
    u_test_control.u_tap.data_shift[30]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.37  213.94  774.42 (MET)
    u_test_control.u_tap.data_shift[37]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.40  213.87  774.53 (MET)
    u_test_control.u_tap.data_shift[40]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.36  213.10  775.26 (MET)
    u_test_control.u_tap.data_shift[32]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.70  210.20  778.49 (MET)
    u_tile3/scan_in[2] (fec_tile)        10273.51 6132.78 4140.73 (MET)
    u_tile3/scan_in[1] (fec_tile)        10267.23 6126.00 4141.23 (MET)
    u_tile3/scan_in[0] (fec_tile)        10275.96 6117.52 4158.44 (MET)
    u_tile3/scan_in[7] (fec_tile)        10309.00 6135.06 4173.94 (MET)
    u_tile3/scan_in[4] (fec_tile)        10305.63 6112.96 4192.66 (MET)
    u_tile3/scan_in[6] (fec_tile)        10297.55 6102.95 4194.60 (MET)
    u_tile3/scan_in[3] (fec_tile)        10277.77 6072.73 4205.04 (MET)
    u_tile3/scan_in[5] (fec_tile)        10278.77 6049.88 4228.89 (MET)
    u_tile7/scan_in[2] (fec_tile)        10275.10 6018.67 4256.42 (MET)
    u_tile7/scan_in[0] (fec_tile)        10288.48 6025.26 4263.22 (MET)
    tdo (output)                         24162.56 20715.90 3446.66 (MET)
    u_test_control.u_tap.tdo$_SDFFE_NP0P_/D (DFFLQNx1_ASAP7_75t_R) 20159.34  785.79 19373.55 (MET)
    u_test_control.u_tap.instruction[3]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 40165.65 16882.70 23282.95 (MET)
    u_test_control.u_tap.mbist_run$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 40166.65 16879.61 23287.04 (MET)
    u_test_control.u_tap.instruction[0]$_SDFFE_PP1P_/D (DFFHQNx1_ASAP7_75t_R) 40146.47 16857.21 23289.26 (MET)
    u_test_control.u_tap.instruction[2]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 40168.61 16869.28 23299.33 (MET)
    u_test_control.u_tap.instruction[1]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 40168.63 16869.16 23299.47 (MET)
    u_test_control.u_tap.state[1]$_SDFF_PP1_/D (DFFHQNx1_ASAP7_75t_R) 40145.86 16835.35 23310.51 (MET)
    u_test_control.u_tap.data_shift[31]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R) 40151.91 16828.02 23323.90 (MET)
    u_test_control.u_tap.data_shift[57]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R) 40155.55 16814.05 23341.49 (MET)

pichincha_fec, shift, hold at FF
--------------------------------

::

    u_reset_sync.released[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)  393.99  445.00   51.00 (MET)
    u_reset_sync.released[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)  390.99  444.98   53.99 (MET)
    u_input_stage.word_data[380]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  370.20  389.47   19.26 (MET)
    u_syndrome_store.g_engine[20].u_engine.rmw_address[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  328.75  351.55   22.80 (MET)
    u_syndrome_store.g_engine[9].u_engine.rmw_delta[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  330.76  353.57   22.81 (MET)
    u_syndrome_store.g_engine[11].u_engine.rmw_delta[24]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  330.83  353.64   22.82 (MET)
    u_codeword_store.rmw_address[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  333.76  356.60   22.84 (MET)
    u_codeword_0_2.address[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  328.84  351.69   22.85 (MET)
    u_syndrome_store.g_engine[30].u_engine.written_syndromes[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  326.79  349.66   22.86 (MET)
    u_bank_1.address[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  330.60  353.47   22.87 (MET)
    u_delta_crossbar.delta_data[844]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  328.55  351.45   22.90 (MET)
    u_input_stage.word_data[320]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  329.57  352.48   22.91 (MET)
    u_test_control.u_done_sync.q$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  149.97  175.37   25.40 (MET)
    u_test_control.u_tap.instruction_shift[3]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  150.63  186.42   35.80 (MET)
    u_test_control.u_tap.data_shift[1]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  149.85  185.80   35.95 (MET)
    u_test_control.u_tap_reset_sync.released[1]$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_R)  158.91  195.07   36.16 (MET)
    u_test_control.u_tap.data_shift[0]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  149.52  186.28   36.76 (MET)
    u_test_control.u_tap.instruction_shift[0]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  151.24  188.60   37.37 (MET)
    u_test_control.u_tap.instruction_shift[2]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  151.15  189.75   38.60 (MET)
    u_test_control.u_tap.data_shift[31]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  153.47  192.82   39.35 (MET)
    u_test_control.u_tap.mbist_run$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R)  150.07  189.75   39.68 (MET)
    u_test_control.u_tap.data_shift[57]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  156.07  195.82   39.75 (MET)

pichincha_fec, mbist, setup at SS
---------------------------------

::

    u_reset_sync.released[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L) 1023.35  308.69  714.66 (MET)
    u_reset_sync.released[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R) 1035.24  308.71  726.53 (MET)
    u_test_control.u_tap_reset_sync.released[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R) 1026.32   31.75  994.57 (MET)
    u_test_control.u_tap_reset_sync.released[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R) 1026.37   31.73  994.64 (MET)
    u_test_control.u_request_sync.first[1]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  985.93  668.75  317.18 (MET)
    u_power_control.u_good_sync.first$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  985.49  309.86  675.63 (MET)
    u_reset_sync._08_/A1 (AO21x2_ASAP7_75t_L) 1000.00  308.67  691.33 (MET)
    u_test_control.u_tap.data_shift[47]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.51  230.24  758.26 (MET)
    u_test_control.u_tap.data_shift[42]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.32  229.45  758.87 (MET)
    u_test_control.u_tap.data_shift[11]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.89  215.64  773.25 (MET)
    u_test_control.u_tap.data_shift[18]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  989.11  215.30  773.81 (MET)
    u_test_control.u_tap.data_shift[30]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.37  213.94  774.42 (MET)
    u_test_control.u_tap.data_shift[37]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.40  213.87  774.53 (MET)
    u_test_control.u_tap.data_shift[40]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  988.36  213.10  775.26 (MET)
    u_fold_combine.combine[370]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1468.56 1419.27   49.29 (MET)
    u_status.failed[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1515.72 1463.98   51.74 (MET)
    u_fold_combine.combine[231]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1462.72 1409.96   52.76 (MET)
    u_fold_combine.combine[181]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1465.51 1409.07   56.44 (MET)
    u_fold_combine.combine[439]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1465.52 1408.30   57.22 (MET)
    u_fold_combine.combine[517]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1475.99 1418.26   57.73 (MET)
    u_fold_combine.combine[331]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1477.34 1419.54   57.79 (MET)
    u_fold_combine.combine[462]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1481.07 1421.90   59.17 (MET)
    u_fold_combine.combine[41]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1459.36 1399.89   59.47 (MET)
    u_fold_combine.combine[182]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1465.33 1405.80   59.53 (MET)
    tdo (output)                         24162.56 20715.90 3446.66 (MET)
    u_test_control.u_tap.tdo$_SDFFE_NP0P_/D (DFFLQNx1_ASAP7_75t_R) 20159.34  785.79 19373.55 (MET)
    u_test_control.u_tap.instruction[3]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 40165.65 16882.70 23282.95 (MET)
    u_test_control.u_tap.mbist_run$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 40166.65 16879.61 23287.04 (MET)
    u_test_control.u_tap.instruction[0]$_SDFFE_PP1P_/D (DFFHQNx1_ASAP7_75t_R) 40146.47 16857.21 23289.26 (MET)
    u_test_control.u_tap.instruction[2]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 40168.61 16869.28 23299.33 (MET)
    u_test_control.u_tap.instruction[1]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R) 40168.63 16869.16 23299.47 (MET)
    u_test_control.u_tap.state[1]$_SDFF_PP1_/D (DFFHQNx1_ASAP7_75t_R) 40145.86 16835.35 23310.51 (MET)
    u_test_control.u_tap.data_shift[31]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R) 40151.91 16828.02 23323.90 (MET)
    u_test_control.u_tap.data_shift[57]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R) 40155.55 16814.05 23341.49 (MET)

pichincha_fec, mbist, hold at FF
--------------------------------

::

    u_input_stage.word_data[380]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  370.20  389.47   19.26 (MET)
    u_syndrome_store.g_engine[20].u_engine.rmw_address[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  328.75  351.55   22.80 (MET)
    u_syndrome_store.g_engine[9].u_engine.rmw_delta[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  330.76  353.57   22.81 (MET)
    u_syndrome_store.g_engine[11].u_engine.rmw_delta[24]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  330.83  353.64   22.82 (MET)
    u_codeword_store.rmw_address[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  333.76  356.60   22.84 (MET)
    u_codeword_0_2.address[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  328.84  351.69   22.85 (MET)
    u_syndrome_store.g_engine[30].u_engine.written_syndromes[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  326.79  349.66   22.86 (MET)
    u_bank_1.address[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  330.60  353.47   22.87 (MET)
    u_delta_crossbar.delta_data[844]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  328.55  351.45   22.90 (MET)
    u_input_stage.word_data[320]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  329.57  352.48   22.91 (MET)
    u_test_control.u_done_sync.q$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  149.97  175.37   25.40 (MET)
    u_test_control.u_tap.instruction_shift[3]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  150.63  186.42   35.80 (MET)
    u_test_control.u_tap.data_shift[1]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  149.85  185.80   35.95 (MET)
    u_test_control.u_tap_reset_sync.released[1]$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_R)  158.91  195.07   36.16 (MET)
    u_test_control.u_tap.data_shift[0]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  149.52  186.28   36.76 (MET)
    u_test_control.u_tap.instruction_shift[0]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  151.24  188.60   37.37 (MET)
    u_test_control.u_tap.instruction_shift[2]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)  151.15  189.75   38.60 (MET)
    u_test_control.u_tap.data_shift[31]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  153.47  192.82   39.35 (MET)
    u_test_control.u_tap.mbist_run$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_R)  150.07  189.75   39.68 (MET)
    u_test_control.u_tap.data_shift[57]$_DFFE_PP_/D (DFFHQNx2_ASAP7_75t_R)  156.07  195.82   39.75 (MET)

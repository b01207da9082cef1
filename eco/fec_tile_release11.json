{
 "prefix": "eco11_",
 "register_prefix": {
  "second_": "u_flip_queue.",
  "late_": ""
 },
 "masters": {
  "DFFHQNx1_ASAP7_75t_R": "SDFHx1_ASAP7_75t_R",
  "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
  "DFFHQNx1_ASAP7_75t_SL": "SDFHx1_ASAP7_75t_SL"
 },
 "scan": {
  "enable": "scan_en",
  "chain_load": "output5351/A",
  "enable_pin": "SE",
  "in_pin": "SI",
  "out_pin": "QN"
 },
 "inputs": {
  "clk": {
   "pin": "u_flip_queue.flip_valid[0]$_SDFF_PP0_/CLK"
  },
  "rst": {
   "pin": "rebuffer3764/Y"
  },
  "turn_index_e1_n[0]": {
   "pin": "turn_index_e1[0]$_DFF_P_/QN"
  },
  "turn_index_e1_n[1]": {
   "pin": "turn_index_e1[1]$_DFF_P_/QN"
  },
  "turn_index_e1_n[2]": {
   "pin": "turn_index_e1[2]$_DFF_P_/QN"
  },
  "turn_index_e1_n[3]": {
   "pin": "turn_index_e1[3]$_DFF_P_/QN"
  },
  "turn_index_e1_n[4]": {
   "pin": "turn_index_e1[4]$_DFF_P_/QN"
  },
  "next_flip_0_n[0]": {
   "pin": "u_schedule.next_flip_0[0]$_DFF_P_/QN"
  },
  "next_flip_0_n[1]": {
   "pin": "u_schedule.next_flip_0[1]$_DFF_P_/QN"
  },
  "next_flip_0_n[2]": {
   "pin": "u_schedule.next_flip_0[2]$_DFF_P_/QN"
  },
  "next_flip_0_n[3]": {
   "pin": "u_schedule.next_flip_0[3]$_DFF_P_/QN"
  },
  "next_flip_0_n[4]": {
   "pin": "u_schedule.next_flip_0[4]$_DFF_P_/QN"
  },
  "next_flip_0_n[5]": {
   "pin": "u_schedule.next_flip_0[5]$_DFF_P_/QN"
  },
  "next_flip_0_n[6]": {
   "pin": "u_schedule.next_flip_0[6]$_DFF_P_/QN"
  },
  "next_flip_0_n[7]": {
   "pin": "u_schedule.next_flip_0[7]$_DFF_P_/QN"
  },
  "next_flip_0_n[8]": {
   "pin": "u_schedule.next_flip_0[8]$_DFF_P_/QN"
  },
  "next_flip_0_n[9]": {
   "pin": "u_schedule.next_flip_0[9]$_DFF_P_/QN"
  },
  "next_flip_0_n[10]": {
   "pin": "u_schedule.next_flip_0[10]$_DFF_P_/QN"
  },
  "next_flip_0_n[11]": {
   "pin": "u_schedule.next_flip_0[11]$_DFF_P_/QN"
  },
  "next_flip_0_n[12]": {
   "pin": "u_schedule.next_flip_0[12]$_DFF_P_/QN"
  },
  "next_flip_0_n[13]": {
   "pin": "u_schedule.next_flip_0[13]$_DFF_P_/QN"
  },
  "next_flip_0_n[14]": {
   "pin": "u_schedule.next_flip_0[14]$_DFF_P_/QN"
  },
  "next_flip_0_n[15]": {
   "pin": "u_schedule.next_flip_0[15]$_DFF_P_/QN"
  },
  "next_flip_0_n[16]": {
   "pin": "u_schedule.next_flip_0[16]$_DFF_P_/QN"
  },
  "next_flip_0_n[17]": {
   "pin": "u_schedule.next_flip_0[17]$_DFF_P_/QN"
  },
  "next_flip_0_n[18]": {
   "pin": "u_schedule.next_flip_0[18]$_DFF_P_/QN"
  },
  "next_flip_0_n[19]": {
   "pin": "u_schedule.next_flip_0[19]$_DFF_P_/QN"
  },
  "next_flip_0_n[20]": {
   "pin": "u_schedule.next_flip_0[20]$_DFF_P_/QN"
  },
  "next_flip_0_n[21]": {
   "pin": "u_schedule.next_flip_0[21]$_DFF_P_/QN"
  },
  "next_flip_0_n[22]": {
   "pin": "u_schedule.next_flip_0[22]$_DFF_P_/QN"
  },
  "next_flip_0_n[23]": {
   "pin": "u_schedule.next_flip_0[23]$_DFF_P_/QN"
  },
  "next_flip_1_n[0]": {
   "pin": "u_schedule.next_flip_1[0]$_DFF_P_/QN"
  },
  "next_flip_1_n[1]": {
   "pin": "u_schedule.next_flip_1[1]$_DFF_P_/QN"
  },
  "next_flip_1_n[2]": {
   "pin": "u_schedule.next_flip_1[2]$_DFF_P_/QN"
  },
  "next_flip_1_n[3]": {
   "pin": "u_schedule.next_flip_1[3]$_DFF_P_/QN"
  },
  "next_flip_1_n[4]": {
   "pin": "u_schedule.next_flip_1[4]$_DFF_P_/QN"
  },
  "next_flip_1_n[5]": {
   "pin": "u_schedule.next_flip_1[5]$_DFF_P_/QN"
  },
  "next_flip_1_n[6]": {
   "pin": "u_schedule.next_flip_1[6]$_DFF_P_/QN"
  },
  "next_flip_1_n[7]": {
   "pin": "u_schedule.next_flip_1[7]$_DFF_P_/QN"
  },
  "next_flip_1_n[8]": {
   "pin": "u_schedule.next_flip_1[8]$_DFF_P_/QN"
  },
  "next_flip_1_n[9]": {
   "pin": "u_schedule.next_flip_1[9]$_DFF_P_/QN"
  },
  "next_flip_1_n[10]": {
   "pin": "u_schedule.next_flip_1[10]$_DFF_P_/QN"
  },
  "next_flip_1_n[11]": {
   "pin": "u_schedule.next_flip_1[11]$_DFF_P_/QN"
  },
  "next_flip_1_n[12]": {
   "pin": "u_schedule.next_flip_1[12]$_DFF_P_/QN"
  },
  "next_flip_1_n[13]": {
   "pin": "u_schedule.next_flip_1[13]$_DFF_P_/QN"
  },
  "next_flip_1_n[14]": {
   "pin": "u_schedule.next_flip_1[14]$_DFF_P_/QN"
  },
  "next_flip_1_n[15]": {
   "pin": "u_schedule.next_flip_1[15]$_DFF_P_/QN"
  },
  "next_flip_1_n[16]": {
   "pin": "u_schedule.next_flip_1[16]$_DFF_P_/QN"
  },
  "next_flip_1_n[17]": {
   "pin": "u_schedule.next_flip_1[17]$_DFF_P_/QN"
  },
  "next_flip_1_n[18]": {
   "pin": "u_schedule.next_flip_1[18]$_DFF_P_/QN"
  },
  "next_flip_1_n[19]": {
   "pin": "u_schedule.next_flip_1[19]$_DFF_P_/QN"
  },
  "next_flip_1_n[20]": {
   "pin": "u_schedule.next_flip_1[20]$_DFF_P_/QN"
  },
  "next_flip_1_n[21]": {
   "pin": "u_schedule.next_flip_1[21]$_DFF_P_/QN"
  },
  "next_flip_1_n[22]": {
   "pin": "u_schedule.next_flip_1[22]$_DFF_P_/QN"
  },
  "next_flip_1_n[23]": {
   "pin": "u_schedule.next_flip_1[23]$_DFF_P_/QN"
  },
  "key_b[0]": {
   "pin": "u_flip_queue.copy_key[1][0]$_DFF_P_/D"
  },
  "key_b[1]": {
   "pin": "u_flip_queue.copy_key[1][1]$_DFF_P_/D"
  },
  "key_b[2]": {
   "pin": "u_flip_queue.copy_key[1][2]$_DFF_P_/D"
  },
  "key_b[3]": {
   "pin": "u_flip_queue.copy_key[1][3]$_DFF_P_/D"
  },
  "key_b[4]": {
   "pin": "u_flip_queue.copy_key[1][4]$_DFF_P_/D"
  },
  "address_b[0]": {
   "pin": "u_flip_queue.copy[1][0]$_DFF_P_/D"
  },
  "bit_b[0]": {
   "pin": "u_flip_queue.copy[1][6]$_DFF_P_/D"
  },
  "address_b[1]": {
   "pin": "u_flip_queue.copy[1][1]$_DFF_P_/D"
  },
  "bit_b[1]": {
   "pin": "u_flip_queue.copy[1][7]$_DFF_P_/D"
  },
  "address_b[2]": {
   "pin": "u_flip_queue.copy[1][2]$_DFF_P_/D"
  },
  "bit_b[2]": {
   "pin": "u_flip_queue.copy[1][8]$_DFF_P_/D"
  },
  "address_b[3]": {
   "pin": "u_flip_queue.copy[1][3]$_DFF_P_/D"
  },
  "bit_b[3]": {
   "pin": "u_flip_queue.copy[1][9]$_DFF_P_/D"
  },
  "address_b[4]": {
   "pin": "u_flip_queue.copy[1][4]$_DFF_P_/D"
  },
  "bit_b[4]": {
   "pin": "u_flip_queue.copy[1][10]$_DFF_P_/D"
  },
  "address_b[5]": {
   "pin": "u_flip_queue.copy[1][5]$_DFF_P_/D"
  },
  "bit_b[5]": {
   "pin": "u_flip_queue.copy[1][11]$_DFF_P_/D"
  },
  "admit[0]": {
   "pin": "rebuffer3750/Y"
  },
  "active_n[0]": {
   "pin": "g_lane[0].u_lane.active_e3$_SDFF_PP0_/QN"
  },
  "turn_bits_n[0]": {
   "pin": "g_lane[0].u_lane.turn_bits_e3[0]$_DFF_P_/QN"
  },
  "turn_bits_n[1]": {
   "pin": "g_lane[0].u_lane.turn_bits_e3[1]$_DFF_P_/QN"
  },
  "turn_bits_n[2]": {
   "pin": "g_lane[0].u_lane.turn_bits_e3[2]$_DFF_P_/QN"
  },
  "turn_bits_n[3]": {
   "pin": "g_lane[0].u_lane.turn_bits_e3[3]$_DFF_P_/QN"
  },
  "turn_bits_n[4]": {
   "pin": "g_lane[0].u_lane.turn_bits_e3[4]$_DFF_P_/QN"
  },
  "valid_a_n[0]": {
   "pin": "g_lane[0].u_lane.valid_e3[0]$_DFF_P_/QN"
  },
  "valid_b_n[0]": {
   "pin": "g_lane[0].u_lane.valid_e3[1]$_DFF_P_/QN"
  },
  "flip_a_n[0]": {
   "pin": "g_lane[0].u_lane.word_e3[0][0]$_DFF_P_/QN"
  },
  "flip_a_n[1]": {
   "pin": "g_lane[0].u_lane.word_e3[0][1]$_DFF_P_/QN"
  },
  "flip_a_n[2]": {
   "pin": "g_lane[0].u_lane.word_e3[0][2]$_DFF_P_/QN"
  },
  "flip_a_n[3]": {
   "pin": "g_lane[0].u_lane.word_e3[0][3]$_DFF_P_/QN"
  },
  "flip_a_n[4]": {
   "pin": "g_lane[0].u_lane.word_e3[0][4]$_DFF_P_/QN"
  },
  "flip_a_n[5]": {
   "pin": "g_lane[0].u_lane.macro_e3[0][0]$_DFF_P_/QN"
  },
  "flip_a_n[6]": {
   "pin": "g_lane[0].u_lane.macro_e3[0][1]$_DFF_P_/QN"
  },
  "flip_a_n[7]": {
   "pin": "g_lane[0].u_lane.macro_e3[0][2]$_DFF_P_/QN"
  },
  "flip_a_n[8]": {
   "pin": "g_lane[0].u_lane.word_mod3_e3[0][0]$_DFF_P_/QN"
  },
  "flip_a_n[9]": {
   "pin": "g_lane[0].u_lane.word_mod3_e3[0][1]$_DFF_P_/QN"
  },
  "flip_b_n[0]": {
   "pin": "g_lane[0].u_lane.word_e3[1][0]$_DFF_P_/QN"
  },
  "flip_b_n[1]": {
   "pin": "g_lane[0].u_lane.word_e3[1][1]$_DFF_P_/QN"
  },
  "flip_b_n[2]": {
   "pin": "g_lane[0].u_lane.word_e3[1][2]$_DFF_P_/QN"
  },
  "flip_b_n[3]": {
   "pin": "g_lane[0].u_lane.word_e3[1][3]$_DFF_P_/QN"
  },
  "flip_b_n[4]": {
   "pin": "g_lane[0].u_lane.word_e3[1][4]$_DFF_P_/QN"
  },
  "flip_b_n[5]": {
   "pin": "g_lane[0].u_lane.macro_e3[1][0]$_DFF_P_/QN"
  },
  "flip_b_n[6]": {
   "pin": "g_lane[0].u_lane.macro_e3[1][1]$_DFF_P_/QN"
  },
  "flip_b_n[7]": {
   "pin": "g_lane[0].u_lane.macro_e3[1][2]$_DFF_P_/QN"
  },
  "flip_b_n[8]": {
   "pin": "g_lane[0].u_lane.word_mod3_e3[1][0]$_DFF_P_/QN"
  },
  "flip_b_n[9]": {
   "pin": "g_lane[0].u_lane.word_mod3_e3[1][1]$_DFF_P_/QN"
  },
  "key_b[5]": {
   "pin": "u_flip_queue.copy_key[3][0]$_DFF_P_/D"
  },
  "key_b[6]": {
   "pin": "u_flip_queue.copy_key[3][1]$_DFF_P_/D"
  },
  "key_b[7]": {
   "pin": "u_flip_queue.copy_key[3][2]$_DFF_P_/D"
  },
  "key_b[8]": {
   "pin": "u_flip_queue.copy_key[3][3]$_DFF_P_/D"
  },
  "key_b[9]": {
   "pin": "u_flip_queue.copy_key[3][4]$_DFF_P_/D"
  },
  "address_b[6]": {
   "pin": "u_flip_queue.copy[3][0]$_DFF_P_/D"
  },
  "bit_b[6]": {
   "pin": "u_flip_queue.copy[3][6]$_DFF_P_/D"
  },
  "address_b[7]": {
   "pin": "u_flip_queue.copy[3][1]$_DFF_P_/D"
  },
  "bit_b[7]": {
   "pin": "u_flip_queue.copy[3][7]$_DFF_P_/D"
  },
  "address_b[8]": {
   "pin": "u_flip_queue.copy[3][2]$_DFF_P_/D"
  },
  "bit_b[8]": {
   "pin": "u_flip_queue.copy[3][8]$_DFF_P_/D"
  },
  "address_b[9]": {
   "pin": "u_flip_queue.copy[3][3]$_DFF_P_/D"
  },
  "bit_b[9]": {
   "pin": "u_flip_queue.copy[3][9]$_DFF_P_/D"
  },
  "address_b[10]": {
   "pin": "u_flip_queue.copy[3][4]$_DFF_P_/D"
  },
  "bit_b[10]": {
   "pin": "u_flip_queue.copy[3][10]$_DFF_P_/D"
  },
  "address_b[11]": {
   "pin": "u_flip_queue.copy[3][5]$_DFF_P_/D"
  },
  "bit_b[11]": {
   "pin": "u_flip_queue.copy[3][11]$_DFF_P_/D"
  },
  "admit[1]": {
   "pin": "rebuffer3533/Y"
  },
  "active_n[1]": {
   "pin": "g_lane[1].u_lane.active_e3$_SDFF_PP0_/QN"
  },
  "turn_bits_n[5]": {
   "pin": "g_lane[1].u_lane.turn_bits_e3[0]$_DFF_P_/QN"
  },
  "turn_bits_n[6]": {
   "pin": "g_lane[1].u_lane.turn_bits_e3[1]$_DFF_P_/QN"
  },
  "turn_bits_n[7]": {
   "pin": "g_lane[1].u_lane.turn_bits_e3[2]$_DFF_P_/QN"
  },
  "turn_bits_n[8]": {
   "pin": "g_lane[1].u_lane.turn_bits_e3[3]$_DFF_P_/QN"
  },
  "turn_bits_n[9]": {
   "pin": "g_lane[1].u_lane.turn_bits_e3[4]$_DFF_P_/QN"
  },
  "valid_a_n[1]": {
   "pin": "g_lane[1].u_lane.valid_e3[0]$_DFF_P_/QN"
  },
  "valid_b_n[1]": {
   "pin": "g_lane[1].u_lane.valid_e3[1]$_DFF_P_/QN"
  },
  "flip_a_n[10]": {
   "pin": "g_lane[1].u_lane.word_e3[0][0]$_DFF_P_/QN"
  },
  "flip_a_n[11]": {
   "pin": "g_lane[1].u_lane.word_e3[0][1]$_DFF_P_/QN"
  },
  "flip_a_n[12]": {
   "pin": "g_lane[1].u_lane.word_e3[0][2]$_DFF_P_/QN"
  },
  "flip_a_n[13]": {
   "pin": "g_lane[1].u_lane.word_e3[0][3]$_DFF_P_/QN"
  },
  "flip_a_n[14]": {
   "pin": "g_lane[1].u_lane.word_e3[0][4]$_DFF_P_/QN"
  },
  "flip_a_n[15]": {
   "pin": "g_lane[1].u_lane.macro_e3[0][0]$_DFF_P_/QN"
  },
  "flip_a_n[16]": {
   "pin": "g_lane[1].u_lane.macro_e3[0][1]$_DFF_P_/QN"
  },
  "flip_a_n[17]": {
   "pin": "g_lane[1].u_lane.macro_e3[0][2]$_DFF_P_/QN"
  },
  "flip_a_n[18]": {
   "pin": "g_lane[1].u_lane.word_mod3_e3[0][0]$_DFF_P_/QN"
  },
  "flip_a_n[19]": {
   "pin": "g_lane[1].u_lane.word_mod3_e3[0][1]$_DFF_P_/QN"
  },
  "flip_b_n[10]": {
   "pin": "g_lane[1].u_lane.word_e3[1][0]$_DFF_P_/QN"
  },
  "flip_b_n[11]": {
   "pin": "g_lane[1].u_lane.word_e3[1][1]$_DFF_P_/QN"
  },
  "flip_b_n[12]": {
   "pin": "g_lane[1].u_lane.word_e3[1][2]$_DFF_P_/QN"
  },
  "flip_b_n[13]": {
   "pin": "g_lane[1].u_lane.word_e3[1][3]$_DFF_P_/QN"
  },
  "flip_b_n[14]": {
   "pin": "g_lane[1].u_lane.word_e3[1][4]$_DFF_P_/QN"
  },
  "flip_b_n[15]": {
   "pin": "g_lane[1].u_lane.macro_e3[1][0]$_DFF_P_/QN"
  },
  "flip_b_n[16]": {
   "pin": "g_lane[1].u_lane.macro_e3[1][1]$_DFF_P_/QN"
  },
  "flip_b_n[17]": {
   "pin": "g_lane[1].u_lane.macro_e3[1][2]$_DFF_P_/QN"
  },
  "flip_b_n[18]": {
   "pin": "g_lane[1].u_lane.word_mod3_e3[1][0]$_DFF_P_/QN"
  },
  "flip_b_n[19]": {
   "pin": "g_lane[1].u_lane.word_mod3_e3[1][1]$_DFF_P_/QN"
  },
  "key_b[10]": {
   "pin": "u_flip_queue.copy_key[5][0]$_DFF_P_/D"
  },
  "key_b[11]": {
   "pin": "u_flip_queue.copy_key[5][1]$_DFF_P_/D"
  },
  "key_b[12]": {
   "pin": "u_flip_queue.copy_key[5][2]$_DFF_P_/D"
  },
  "key_b[13]": {
   "pin": "u_flip_queue.copy_key[5][3]$_DFF_P_/D"
  },
  "key_b[14]": {
   "pin": "u_flip_queue.copy_key[5][4]$_DFF_P_/D"
  },
  "address_b[12]": {
   "pin": "u_flip_queue.copy[5][0]$_DFF_P_/D"
  },
  "bit_b[12]": {
   "pin": "u_flip_queue.copy[5][6]$_DFF_P_/D"
  },
  "address_b[13]": {
   "pin": "u_flip_queue.copy[5][1]$_DFF_P_/D"
  },
  "bit_b[13]": {
   "pin": "u_flip_queue.copy[5][7]$_DFF_P_/D"
  },
  "address_b[14]": {
   "pin": "u_flip_queue.copy[5][2]$_DFF_P_/D"
  },
  "bit_b[14]": {
   "pin": "u_flip_queue.copy[5][8]$_DFF_P_/D"
  },
  "address_b[15]": {
   "pin": "u_flip_queue.copy[5][3]$_DFF_P_/D"
  },
  "bit_b[15]": {
   "pin": "u_flip_queue.copy[5][9]$_DFF_P_/D"
  },
  "address_b[16]": {
   "pin": "u_flip_queue.copy[5][4]$_DFF_P_/D"
  },
  "bit_b[16]": {
   "pin": "u_flip_queue.copy[5][10]$_DFF_P_/D"
  },
  "address_b[17]": {
   "pin": "u_flip_queue.copy[5][5]$_DFF_P_/D"
  },
  "bit_b[17]": {
   "pin": "u_flip_queue.copy[5][11]$_DFF_P_/D"
  },
  "admit[2]": {
   "pin": "rebuffer3537/Y"
  },
  "active_n[2]": {
   "pin": "g_lane[2].u_lane.active_e3$_SDFF_PP0_/QN"
  },
  "turn_bits_n[10]": {
   "pin": "g_lane[2].u_lane.turn_bits_e3[0]$_DFF_P_/QN"
  },
  "turn_bits_n[11]": {
   "pin": "g_lane[2].u_lane.turn_bits_e3[1]$_DFF_P_/QN"
  },
  "turn_bits_n[12]": {
   "pin": "g_lane[2].u_lane.turn_bits_e3[2]$_DFF_P_/QN"
  },
  "turn_bits_n[13]": {
   "pin": "g_lane[2].u_lane.turn_bits_e3[3]$_DFF_P_/QN"
  },
  "turn_bits_n[14]": {
   "pin": "g_lane[2].u_lane.turn_bits_e3[4]$_DFF_P_/QN"
  },
  "valid_a_n[2]": {
   "pin": "g_lane[2].u_lane.valid_e3[0]$_DFF_P_/QN"
  },
  "valid_b_n[2]": {
   "pin": "g_lane[2].u_lane.valid_e3[1]$_DFF_P_/QN"
  },
  "flip_a_n[20]": {
   "pin": "g_lane[2].u_lane.word_e3[0][0]$_DFF_P_/QN"
  },
  "flip_a_n[21]": {
   "pin": "g_lane[2].u_lane.word_e3[0][1]$_DFF_P_/QN"
  },
  "flip_a_n[22]": {
   "pin": "g_lane[2].u_lane.word_e3[0][2]$_DFF_P_/QN"
  },
  "flip_a_n[23]": {
   "pin": "g_lane[2].u_lane.word_e3[0][3]$_DFF_P_/QN"
  },
  "flip_a_n[24]": {
   "pin": "g_lane[2].u_lane.word_e3[0][4]$_DFF_P_/QN"
  },
  "flip_a_n[25]": {
   "pin": "g_lane[2].u_lane.macro_e3[0][0]$_DFF_P_/QN"
  },
  "flip_a_n[26]": {
   "pin": "g_lane[2].u_lane.macro_e3[0][1]$_DFF_P_/QN"
  },
  "flip_a_n[27]": {
   "pin": "g_lane[2].u_lane.macro_e3[0][2]$_DFF_P_/QN"
  },
  "flip_a_n[28]": {
   "pin": "g_lane[2].u_lane.word_mod3_e3[0][0]$_DFF_P_/QN"
  },
  "flip_a_n[29]": {
   "pin": "g_lane[2].u_lane.word_mod3_e3[0][1]$_DFF_P_/QN"
  },
  "flip_b_n[20]": {
   "pin": "g_lane[2].u_lane.word_e3[1][0]$_DFF_P_/QN"
  },
  "flip_b_n[21]": {
   "pin": "g_lane[2].u_lane.word_e3[1][1]$_DFF_P_/QN"
  },
  "flip_b_n[22]": {
   "pin": "g_lane[2].u_lane.word_e3[1][2]$_DFF_P_/QN"
  },
  "flip_b_n[23]": {
   "pin": "g_lane[2].u_lane.word_e3[1][3]$_DFF_P_/QN"
  },
  "flip_b_n[24]": {
   "pin": "g_lane[2].u_lane.word_e3[1][4]$_DFF_P_/QN"
  },
  "flip_b_n[25]": {
   "pin": "g_lane[2].u_lane.macro_e3[1][0]$_DFF_P_/QN"
  },
  "flip_b_n[26]": {
   "pin": "g_lane[2].u_lane.macro_e3[1][1]$_DFF_P_/QN"
  },
  "flip_b_n[27]": {
   "pin": "g_lane[2].u_lane.macro_e3[1][2]$_DFF_P_/QN"
  },
  "flip_b_n[28]": {
   "pin": "g_lane[2].u_lane.word_mod3_e3[1][0]$_DFF_P_/QN"
  },
  "flip_b_n[29]": {
   "pin": "g_lane[2].u_lane.word_mod3_e3[1][1]$_DFF_P_/QN"
  },
  "key_b[15]": {
   "pin": "u_flip_queue.copy_key[7][0]$_DFF_P_/D"
  },
  "key_b[16]": {
   "pin": "u_flip_queue.copy_key[7][1]$_DFF_P_/D"
  },
  "key_b[17]": {
   "pin": "u_flip_queue.copy_key[7][2]$_DFF_P_/D"
  },
  "key_b[18]": {
   "pin": "u_flip_queue.copy_key[7][3]$_DFF_P_/D"
  },
  "key_b[19]": {
   "pin": "u_flip_queue.copy_key[7][4]$_DFF_P_/D"
  },
  "address_b[18]": {
   "pin": "u_flip_queue.copy[7][0]$_DFF_P_/D"
  },
  "bit_b[18]": {
   "pin": "u_flip_queue.copy[7][6]$_DFF_P_/D"
  },
  "address_b[19]": {
   "pin": "u_flip_queue.copy[7][1]$_DFF_P_/D"
  },
  "bit_b[19]": {
   "pin": "u_flip_queue.copy[7][7]$_DFF_P_/D"
  },
  "address_b[20]": {
   "pin": "u_flip_queue.copy[7][2]$_DFF_P_/D"
  },
  "bit_b[20]": {
   "pin": "u_flip_queue.copy[7][8]$_DFF_P_/D"
  },
  "address_b[21]": {
   "pin": "u_flip_queue.copy[7][3]$_DFF_P_/D"
  },
  "bit_b[21]": {
   "pin": "u_flip_queue.copy[7][9]$_DFF_P_/D"
  },
  "address_b[22]": {
   "pin": "u_flip_queue.copy[7][4]$_DFF_P_/D"
  },
  "bit_b[22]": {
   "pin": "u_flip_queue.copy[7][10]$_DFF_P_/D"
  },
  "address_b[23]": {
   "pin": "u_flip_queue.copy[7][5]$_DFF_P_/D"
  },
  "bit_b[23]": {
   "pin": "u_flip_queue.copy[7][11]$_DFF_P_/D"
  },
  "admit[3]": {
   "pin": "_091835_/Y"
  },
  "active_n[3]": {
   "pin": "g_lane[3].u_lane.active_e3$_SDFF_PP0_/QN"
  },
  "turn_bits_n[15]": {
   "pin": "g_lane[3].u_lane.turn_bits_e3[0]$_DFF_P_/QN"
  },
  "turn_bits_n[16]": {
   "pin": "g_lane[3].u_lane.turn_bits_e3[1]$_DFF_P_/QN"
  },
  "turn_bits_n[17]": {
   "pin": "g_lane[3].u_lane.turn_bits_e3[2]$_DFF_P_/QN"
  },
  "turn_bits_n[18]": {
   "pin": "g_lane[3].u_lane.turn_bits_e3[3]$_DFF_P_/QN"
  },
  "turn_bits_n[19]": {
   "pin": "g_lane[3].u_lane.turn_bits_e3[4]$_DFF_P_/QN"
  },
  "valid_a_n[3]": {
   "pin": "g_lane[3].u_lane.valid_e3[0]$_DFF_P_/QN"
  },
  "valid_b_n[3]": {
   "pin": "g_lane[3].u_lane.valid_e3[1]$_DFF_P_/QN"
  },
  "flip_a_n[30]": {
   "pin": "g_lane[3].u_lane.word_e3[0][0]$_DFF_P_/QN"
  },
  "flip_a_n[31]": {
   "pin": "g_lane[3].u_lane.word_e3[0][1]$_DFF_P_/QN"
  },
  "flip_a_n[32]": {
   "pin": "g_lane[3].u_lane.word_e3[0][2]$_DFF_P_/QN"
  },
  "flip_a_n[33]": {
   "pin": "g_lane[3].u_lane.word_e3[0][3]$_DFF_P_/QN"
  },
  "flip_a_n[34]": {
   "pin": "g_lane[3].u_lane.word_e3[0][4]$_DFF_P_/QN"
  },
  "flip_a_n[35]": {
   "pin": "g_lane[3].u_lane.macro_e3[0][0]$_DFF_P_/QN"
  },
  "flip_a_n[36]": {
   "pin": "g_lane[3].u_lane.macro_e3[0][1]$_DFF_P_/QN"
  },
  "flip_a_n[37]": {
   "pin": "g_lane[3].u_lane.macro_e3[0][2]$_DFF_P_/QN"
  },
  "flip_a_n[38]": {
   "pin": "g_lane[3].u_lane.word_mod3_e3[0][0]$_DFF_P_/QN"
  },
  "flip_a_n[39]": {
   "pin": "g_lane[3].u_lane.word_mod3_e3[0][1]$_DFF_P_/QN"
  },
  "flip_b_n[30]": {
   "pin": "g_lane[3].u_lane.word_e3[1][0]$_DFF_P_/QN"
  },
  "flip_b_n[31]": {
   "pin": "g_lane[3].u_lane.word_e3[1][1]$_DFF_P_/QN"
  },
  "flip_b_n[32]": {
   "pin": "g_lane[3].u_lane.word_e3[1][2]$_DFF_P_/QN"
  },
  "flip_b_n[33]": {
   "pin": "g_lane[3].u_lane.word_e3[1][3]$_DFF_P_/QN"
  },
  "flip_b_n[34]": {
   "pin": "g_lane[3].u_lane.word_e3[1][4]$_DFF_P_/QN"
  },
  "flip_b_n[35]": {
   "pin": "g_lane[3].u_lane.macro_e3[1][0]$_DFF_P_/QN"
  },
  "flip_b_n[36]": {
   "pin": "g_lane[3].u_lane.macro_e3[1][1]$_DFF_P_/QN"
  },
  "flip_b_n[37]": {
   "pin": "g_lane[3].u_lane.macro_e3[1][2]$_DFF_P_/QN"
  },
  "flip_b_n[38]": {
   "pin": "g_lane[3].u_lane.word_mod3_e3[1][0]$_DFF_P_/QN"
  },
  "flip_b_n[39]": {
   "pin": "g_lane[3].u_lane.word_mod3_e3[1][1]$_DFF_P_/QN"
  },
  "word_differs_0": {
   "pin": "_054871_/Y"
  },
  "macro_clash_n_1": {
   "pin": "_071242_/Y"
  },
  "macro_clash_2": {
   "pin": "_071307_/Y"
  },
  "macro_clash_3": {
   "pin": "_058015_/Y"
  },
  "mirror_n[0]": {
   "pin": "mirror_e3[0]$_DFF_P_/QN"
  },
  "mirror_n[1]": {
   "pin": "mirror_e3[1]$_DFF_P_/QN"
  },
  "mirror_n[2]": {
   "pin": "mirror_e3[2]$_DFF_P_/QN"
  },
  "mirror_n[3]": {
   "pin": "mirror_e3[3]$_DFF_P_/QN"
  },
  "mirror_n[4]": {
   "pin": "mirror_e3[4]$_DFF_P_/QN"
  },
  "mirror_n[5]": {
   "pin": "mirror_e3[5]$_DFF_P_/QN"
  },
  "mirror_n[6]": {
   "pin": "mirror_e3[6]$_DFF_P_/QN"
  },
  "mirror_n[7]": {
   "pin": "mirror_e3[7]$_DFF_P_/QN"
  },
  "mirror_n[8]": {
   "pin": "mirror_e3[8]$_DFF_P_/QN"
  },
  "mirror_n[9]": {
   "pin": "mirror_e3[9]$_DFF_P_/QN"
  },
  "mirror_n[10]": {
   "pin": "mirror_e3[10]$_DFF_P_/QN"
  },
  "mirror_n[11]": {
   "pin": "mirror_e3[11]$_DFF_P_/QN"
  },
  "mirror_n[12]": {
   "pin": "mirror_e3[12]$_DFF_P_/QN"
  },
  "mirror_n[13]": {
   "pin": "mirror_e3[13]$_DFF_P_/QN"
  },
  "mirror_n[14]": {
   "pin": "mirror_e3[14]$_DFF_P_/QN"
  },
  "mirror_n[15]": {
   "pin": "mirror_e3[15]$_DFF_P_/QN"
  },
  "mirror_n[16]": {
   "pin": "mirror_e3[16]$_DFF_P_/QN"
  },
  "mirror_n[17]": {
   "pin": "mirror_e3[17]$_DFF_P_/QN"
  },
  "mirror_n[18]": {
   "pin": "mirror_e3[18]$_DFF_P_/QN"
  },
  "mirror_n[19]": {
   "pin": "mirror_e3[19]$_DFF_P_/QN"
  },
  "mirror_n[20]": {
   "pin": "mirror_e3[20]$_DFF_P_/QN"
  },
  "mirror_n[21]": {
   "pin": "mirror_e3[21]$_DFF_P_/QN"
  },
  "mirror_n[22]": {
   "pin": "mirror_e3[22]$_DFF_P_/QN"
  },
  "mirror_n[23]": {
   "pin": "mirror_e3[23]$_DFF_P_/QN"
  },
  "mirror_n[24]": {
   "pin": "mirror_e3[24]$_DFF_P_/QN"
  },
  "mirror_n[25]": {
   "pin": "mirror_e3[25]$_DFF_P_/QN"
  },
  "mirror_n[26]": {
   "pin": "mirror_e3[26]$_DFF_P_/QN"
  },
  "mirror_n[27]": {
   "pin": "mirror_e3[27]$_DFF_P_/QN"
  },
  "mirror_n[28]": {
   "pin": "mirror_e3[28]$_DFF_P_/QN"
  },
  "mirror_n[29]": {
   "pin": "mirror_e3[29]$_DFF_P_/QN"
  },
  "mirror_n[30]": {
   "pin": "mirror_e3[30]$_DFF_P_/QN"
  },
  "mirror_n[31]": {
   "pin": "mirror_e3[31]$_DFF_P_/QN"
  },
  "mirror_n[32]": {
   "pin": "mirror_e3[32]$_DFF_P_/QN"
  },
  "mirror_n[33]": {
   "pin": "mirror_e3[33]$_DFF_P_/QN"
  },
  "mirror_n[34]": {
   "pin": "mirror_e3[34]$_DFF_P_/QN"
  },
  "mirror_n[35]": {
   "pin": "mirror_e3[35]$_DFF_P_/QN"
  },
  "mirror_n[36]": {
   "pin": "mirror_e3[36]$_DFF_P_/QN"
  },
  "mirror_n[37]": {
   "pin": "mirror_e3[37]$_DFF_P_/QN"
  },
  "mirror_n[38]": {
   "pin": "mirror_e3[38]$_DFF_P_/QN"
  },
  "mirror_n[39]": {
   "pin": "mirror_e3[39]$_DFF_P_/QN"
  },
  "mirror_n[40]": {
   "pin": "mirror_e3[40]$_DFF_P_/QN"
  },
  "mirror_n[41]": {
   "pin": "mirror_e3[41]$_DFF_P_/QN"
  },
  "mirror_n[42]": {
   "pin": "mirror_e3[42]$_DFF_P_/QN"
  },
  "mirror_n[43]": {
   "pin": "mirror_e3[43]$_DFF_P_/QN"
  },
  "mirror_n[44]": {
   "pin": "mirror_e3[44]$_DFF_P_/QN"
  },
  "mirror_n[45]": {
   "pin": "mirror_e3[45]$_DFF_P_/QN"
  },
  "mirror_n[46]": {
   "pin": "mirror_e3[46]$_DFF_P_/QN"
  },
  "mirror_n[47]": {
   "pin": "mirror_e3[47]$_DFF_P_/QN"
  },
  "mirror_n[48]": {
   "pin": "mirror_e3[48]$_DFF_P_/QN"
  },
  "mirror_n[49]": {
   "pin": "mirror_e3[49]$_DFF_P_/QN"
  },
  "mirror_n[50]": {
   "pin": "mirror_e3[50]$_DFF_P_/QN"
  },
  "mirror_n[51]": {
   "pin": "mirror_e3[51]$_DFF_P_/QN"
  },
  "mirror_n[52]": {
   "pin": "mirror_e3[52]$_DFF_P_/QN"
  },
  "mirror_n[53]": {
   "pin": "mirror_e3[53]$_DFF_P_/QN"
  },
  "mirror_n[54]": {
   "pin": "mirror_e3[54]$_DFF_P_/QN"
  },
  "mirror_n[55]": {
   "pin": "mirror_e3[55]$_DFF_P_/QN"
  },
  "mirror_n[56]": {
   "pin": "mirror_e3[56]$_DFF_P_/QN"
  },
  "mirror_n[57]": {
   "pin": "mirror_e3[57]$_DFF_P_/QN"
  },
  "mirror_n[58]": {
   "pin": "mirror_e3[58]$_DFF_P_/QN"
  },
  "mirror_n[59]": {
   "pin": "mirror_e3[59]$_DFF_P_/QN"
  },
  "mirror_n[60]": {
   "pin": "mirror_e3[60]$_DFF_P_/QN"
  },
  "mirror_n[61]": {
   "pin": "mirror_e3[61]$_DFF_P_/QN"
  },
  "mirror_n[62]": {
   "pin": "mirror_e3[62]$_DFF_P_/QN"
  },
  "mirror_n[63]": {
   "pin": "mirror_e3[63]$_DFF_P_/QN"
  },
  "mirror_n[64]": {
   "pin": "mirror_e3[64]$_DFF_P_/QN"
  },
  "mirror_n[65]": {
   "pin": "mirror_e3[65]$_DFF_P_/QN"
  },
  "mirror_n[66]": {
   "pin": "mirror_e3[66]$_DFF_P_/QN"
  },
  "mirror_n[67]": {
   "pin": "mirror_e3[67]$_DFF_P_/QN"
  },
  "mirror_n[68]": {
   "pin": "mirror_e3[68]$_DFF_P_/QN"
  },
  "mirror_n[69]": {
   "pin": "mirror_e3[69]$_DFF_P_/QN"
  },
  "mirror_n[70]": {
   "pin": "mirror_e3[70]$_DFF_P_/QN"
  },
  "mirror_n[71]": {
   "pin": "mirror_e3[71]$_DFF_P_/QN"
  },
  "mirror_n[72]": {
   "pin": "mirror_e3[72]$_DFF_P_/QN"
  },
  "mirror_n[73]": {
   "pin": "mirror_e3[73]$_DFF_P_/QN"
  },
  "mirror_n[74]": {
   "pin": "mirror_e3[74]$_DFF_P_/QN"
  },
  "mirror_n[75]": {
   "pin": "mirror_e3[75]$_DFF_P_/QN"
  },
  "mirror_n[76]": {
   "pin": "mirror_e3[76]$_DFF_P_/QN"
  },
  "mirror_n[77]": {
   "pin": "mirror_e3[77]$_DFF_P_/QN"
  },
  "mirror_n[78]": {
   "pin": "mirror_e3[78]$_DFF_P_/QN"
  },
  "mirror_n[79]": {
   "pin": "mirror_e3[79]$_DFF_P_/QN"
  },
  "mirror_n[80]": {
   "pin": "mirror_e3[80]$_DFF_P_/QN"
  },
  "mirror_n[81]": {
   "pin": "mirror_e3[81]$_DFF_P_/QN"
  },
  "mirror_n[82]": {
   "pin": "mirror_e3[82]$_DFF_P_/QN"
  },
  "mirror_n[83]": {
   "pin": "mirror_e3[83]$_DFF_P_/QN"
  },
  "mirror_n[84]": {
   "pin": "mirror_e3[84]$_DFF_P_/QN"
  },
  "mirror_n[85]": {
   "pin": "mirror_e3[85]$_DFF_P_/QN"
  },
  "mirror_n[86]": {
   "pin": "mirror_e3[86]$_DFF_P_/QN"
  },
  "mirror_n[87]": {
   "pin": "mirror_e3[87]$_DFF_P_/QN"
  },
  "mirror_n[88]": {
   "pin": "mirror_e3[88]$_DFF_P_/QN"
  },
  "mirror_n[89]": {
   "pin": "mirror_e3[89]$_DFF_P_/QN"
  },
  "mirror_n[90]": {
   "pin": "mirror_e3[90]$_DFF_P_/QN"
  },
  "mirror_n[91]": {
   "pin": "mirror_e3[91]$_DFF_P_/QN"
  },
  "mirror_n[92]": {
   "pin": "mirror_e3[92]$_DFF_P_/QN"
  },
  "mirror_n[93]": {
   "pin": "mirror_e3[93]$_DFF_P_/QN"
  },
  "mirror_n[94]": {
   "pin": "mirror_e3[94]$_DFF_P_/QN"
  },
  "mirror_n[95]": {
   "pin": "mirror_e3[95]$_DFF_P_/QN"
  },
  "mirror_n[96]": {
   "pin": "mirror_e3[96]$_DFF_P_/QN"
  },
  "mirror_n[97]": {
   "pin": "mirror_e3[97]$_DFF_P_/QN"
  },
  "mirror_n[98]": {
   "pin": "mirror_e3[98]$_DFF_P_/QN"
  },
  "mirror_n[99]": {
   "pin": "mirror_e3[99]$_DFF_P_/QN"
  },
  "mirror_n[100]": {
   "pin": "mirror_e3[100]$_DFF_P_/QN"
  },
  "mirror_n[101]": {
   "pin": "mirror_e3[101]$_DFF_P_/QN"
  },
  "mirror_n[102]": {
   "pin": "mirror_e3[102]$_DFF_P_/QN"
  },
  "mirror_n[103]": {
   "pin": "mirror_e3[103]$_DFF_P_/QN"
  },
  "mirror_n[104]": {
   "pin": "mirror_e3[104]$_DFF_P_/QN"
  },
  "mirror_n[105]": {
   "pin": "mirror_e3[105]$_DFF_P_/QN"
  },
  "mirror_n[106]": {
   "pin": "mirror_e3[106]$_DFF_P_/QN"
  },
  "mirror_n[107]": {
   "pin": "mirror_e3[107]$_DFF_P_/QN"
  },
  "mirror_n[108]": {
   "pin": "mirror_e3[108]$_DFF_P_/QN"
  },
  "mirror_n[109]": {
   "pin": "mirror_e3[109]$_DFF_P_/QN"
  },
  "mirror_n[110]": {
   "pin": "mirror_e3[110]$_DFF_P_/QN"
  },
  "mirror_n[111]": {
   "pin": "mirror_e3[111]$_DFF_P_/QN"
  },
  "mirror_n[112]": {
   "pin": "mirror_e3[112]$_DFF_P_/QN"
  },
  "mirror_n[113]": {
   "pin": "mirror_e3[113]$_DFF_P_/QN"
  },
  "mirror_n[114]": {
   "pin": "mirror_e3[114]$_DFF_P_/QN"
  },
  "mirror_n[115]": {
   "pin": "mirror_e3[115]$_DFF_P_/QN"
  },
  "mirror_n[116]": {
   "pin": "mirror_e3[116]$_DFF_P_/QN"
  },
  "mirror_n[117]": {
   "pin": "mirror_e3[117]$_DFF_P_/QN"
  },
  "mirror_n[118]": {
   "pin": "mirror_e3[118]$_DFF_P_/QN"
  },
  "mirror_n[119]": {
   "pin": "mirror_e3[119]$_DFF_P_/QN"
  },
  "mirror_n[120]": {
   "pin": "mirror_e3[120]$_DFF_P_/QN"
  },
  "mirror_n[121]": {
   "pin": "mirror_e3[121]$_DFF_P_/QN"
  },
  "mirror_n[122]": {
   "pin": "mirror_e3[122]$_DFF_P_/QN"
  },
  "mirror_n[123]": {
   "pin": "mirror_e3[123]$_DFF_P_/QN"
  },
  "mirror_n[124]": {
   "pin": "mirror_e3[124]$_DFF_P_/QN"
  },
  "mirror_n[125]": {
   "pin": "mirror_e3[125]$_DFF_P_/QN"
  },
  "mirror_n[126]": {
   "pin": "mirror_e3[126]$_DFF_P_/QN"
  },
  "mirror_n[127]": {
   "pin": "mirror_e3[127]$_DFF_P_/QN"
  },
  "frame_mod3_n[0]": {
   "pin": "frame_mod3_e3[0]$_DFF_P_/QN"
  },
  "frame_mod3_n[1]": {
   "pin": "frame_mod3_e3[1]$_DFF_P_/QN"
  },
  "withheld_0": {
   "pin": "_081106_/Y"
  },
  "port_valid[0]": {
   "pin": "output5337/A"
  },
  "port_bit_b_valid[0]": {
   "pin": "output5335/A"
  },
  "port_address[0]": {
   "pin": "output5299/A"
  },
  "port_address[1]": {
   "pin": "output5302/A"
  },
  "port_address[2]": {
   "pin": "output5303/A"
  },
  "port_address[3]": {
   "pin": "output5304/A"
  },
  "port_address[4]": {
   "pin": "output5305/A"
  },
  "port_address[5]": {
   "pin": "output5306/A"
  },
  "port_bit_a[0]": {
   "pin": "output5311/A"
  },
  "port_bit_a[1]": {
   "pin": "output5314/A"
  },
  "port_bit_a[2]": {
   "pin": "output5315/A"
  },
  "port_bit_a[3]": {
   "pin": "output5316/A"
  },
  "port_bit_a[4]": {
   "pin": "output5317/A"
  },
  "port_bit_a[5]": {
   "pin": "output5318/A"
  },
  "port_bit_b[0]": {
   "pin": "output5323/A"
  },
  "port_bit_b[1]": {
   "pin": "output5326/A"
  },
  "port_bit_b[2]": {
   "pin": "output5327/A"
  },
  "port_bit_b[3]": {
   "pin": "output5328/A"
  },
  "port_bit_b[4]": {
   "pin": "output5329/A"
  },
  "port_bit_b[5]": {
   "pin": "output5330/A"
  },
  "port_valid[1]": {
   "pin": "output5338/A"
  },
  "port_bit_b_valid[1]": {
   "pin": "output5336/A"
  },
  "port_address[6]": {
   "pin": "output5307/A"
  },
  "port_address[7]": {
   "pin": "output5308/A"
  },
  "port_address[8]": {
   "pin": "output5309/A"
  },
  "port_address[9]": {
   "pin": "output5310/A"
  },
  "port_address[10]": {
   "pin": "output5300/A"
  },
  "port_address[11]": {
   "pin": "output5301/A"
  },
  "port_bit_a[6]": {
   "pin": "output5319/A"
  },
  "port_bit_a[7]": {
   "pin": "output5320/A"
  },
  "port_bit_a[8]": {
   "pin": "output5321/A"
  },
  "port_bit_a[9]": {
   "pin": "output5322/A"
  },
  "port_bit_a[10]": {
   "pin": "output5312/A"
  },
  "port_bit_a[11]": {
   "pin": "output5313/A"
  },
  "port_bit_b[6]": {
   "pin": "output5331/A"
  },
  "port_bit_b[7]": {
   "pin": "output5332/A"
  },
  "port_bit_b[8]": {
   "pin": "output5333/A"
  },
  "port_bit_b[9]": {
   "pin": "output5334/A"
  },
  "port_bit_b[10]": {
   "pin": "output5324/A"
  },
  "port_bit_b[11]": {
   "pin": "output5325/A"
  }
 },
 "outputs": {
  "word_differs_0_withdrawn": {
   "net_at": "_054871_/Y"
  },
  "macro_clash_n_1_withdrawn": {
   "net_at": "_071242_/Y"
  },
  "macro_clash_2_withdrawn": {
   "net_at": "_071307_/Y"
  },
  "macro_clash_3_withdrawn": {
   "net_at": "_058015_/Y"
  },
  "withheld_0_eco": {
   "net_at": "_081106_/Y"
  },
  "port_valid_eco[0]": {
   "pin": "output5337/A"
  },
  "port_bit_b_valid_eco[0]": {
   "pin": "output5335/A"
  },
  "port_address_eco[0]": {
   "pin": "output5299/A"
  },
  "port_address_eco[1]": {
   "pin": "output5302/A"
  },
  "port_address_eco[2]": {
   "pin": "output5303/A"
  },
  "port_address_eco[3]": {
   "pin": "output5304/A"
  },
  "port_address_eco[4]": {
   "pin": "output5305/A"
  },
  "port_address_eco[5]": {
   "pin": "output5306/A"
  },
  "port_bit_a_eco[0]": {
   "pin": "output5311/A"
  },
  "port_bit_a_eco[1]": {
   "pin": "output5314/A"
  },
  "port_bit_a_eco[2]": {
   "pin": "output5315/A"
  },
  "port_bit_a_eco[3]": {
   "pin": "output5316/A"
  },
  "port_bit_a_eco[4]": {
   "pin": "output5317/A"
  },
  "port_bit_a_eco[5]": {
   "pin": "output5318/A"
  },
  "port_bit_b_eco[0]": {
   "pin": "output5323/A"
  },
  "port_bit_b_eco[1]": {
   "pin": "output5326/A"
  },
  "port_bit_b_eco[2]": {
   "pin": "output5327/A"
  },
  "port_bit_b_eco[3]": {
   "pin": "output5328/A"
  },
  "port_bit_b_eco[4]": {
   "pin": "output5329/A"
  },
  "port_bit_b_eco[5]": {
   "pin": "output5330/A"
  },
  "port_valid_eco[1]": {
   "pin": "output5338/A"
  },
  "port_bit_b_valid_eco[1]": {
   "pin": "output5336/A"
  },
  "port_address_eco[6]": {
   "pin": "output5307/A"
  },
  "port_address_eco[7]": {
   "pin": "output5308/A"
  },
  "port_address_eco[8]": {
   "pin": "output5309/A"
  },
  "port_address_eco[9]": {
   "pin": "output5310/A"
  },
  "port_address_eco[10]": {
   "pin": "output5300/A"
  },
  "port_address_eco[11]": {
   "pin": "output5301/A"
  },
  "port_bit_a_eco[6]": {
   "pin": "output5319/A"
  },
  "port_bit_a_eco[7]": {
   "pin": "output5320/A"
  },
  "port_bit_a_eco[8]": {
   "pin": "output5321/A"
  },
  "port_bit_a_eco[9]": {
   "pin": "output5322/A"
  },
  "port_bit_a_eco[10]": {
   "pin": "output5312/A"
  },
  "port_bit_a_eco[11]": {
   "pin": "output5313/A"
  },
  "port_bit_b_eco[6]": {
   "pin": "output5331/A"
  },
  "port_bit_b_eco[7]": {
   "pin": "output5332/A"
  },
  "port_bit_b_eco[8]": {
   "pin": "output5333/A"
  },
  "port_bit_b_eco[9]": {
   "pin": "output5334/A"
  },
  "port_bit_b_eco[10]": {
   "pin": "output5324/A"
  },
  "port_bit_b_eco[11]": {
   "pin": "output5325/A"
  }
 },
 "generated_by": "python3 scripts/eco_map.py eco/fec_tile_release11.json"
}

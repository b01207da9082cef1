/* Hand-written cells for the anchor-flag check's unit tests */
library (tiny_cells) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10");
    index_2 ("1, 2");
  }

  cell (BUFx2_T) {
    area : 0.1;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) {
          index_1 ("5, 10");
          index_2 ("1, 2");
          values ( \
            "10, 12", \
            "11, 13" \
          );
        }
      }
    }
  }

  cell (XOR2x1_T) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A^B)"; }
  }

  cell (OR2x1_T) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A+B)"; }
  }

  cell (AND2x2_T) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A*B)"; }
  }

  cell (SDFHx1_T) {
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!SI * SE)";
    }
    test_cell () {
      pin (D) { direction : input; }
      pin (SE) { direction : input; signal_type : test_scan_enable; }
      pin (SI) { direction : input; signal_type : test_scan_in; }
      pin (CLK) { direction : input; }
      pin (QN) { direction : output; signal_type : test_scan_out_inverted; }
      ff (IQN,IQNN) {
        clocked_on : "CLK";
        next_state : "!D";
      }
    }
  }

  cell (ANTENNA_T) {
    dont_use : true;
    pin (A) {
      direction : input;
      capacitance : 0.2;
    }
  }

  cell (TIELO_T) {
    pin (L) { direction : output; function : "0"; }
  }

  cell (ODD_T) {
    pin (A) { capacitance : 0.5; }
    pin (Y) { direction : output; function : "A"; }
  }
}

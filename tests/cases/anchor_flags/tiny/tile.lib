/* Hand-written view of the tile for the anchor-flag check's unit tests */
library (fec_tile_tiny) {
  time_unit : "1ps";
  type ("read_data_a") {
    base_type : array;
    data_type : bit;
    bit_width : 46;
    bit_from : 45;
    bit_to : 0;
  }
  type ("read_data_b") {
    base_type : array;
    data_type : bit;
    bit_width : 46;
    bit_from : 45;
    bit_to : 0;
  }
  cell ("fec_tile") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    bus("read_data_a") {
      bus_type : read_data_a;
      direction : input;
      pin("read_data_a[45]") {
        direction : input;
        capacitance : 0.01;
      }
    }
    bus("read_data_b") {
      bus_type : read_data_b;
      direction : input;
    }
    pin("lane_commit") {
      direction : output;
    }
  }
}

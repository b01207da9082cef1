/* Hand-written SRAM views for the anchor-flag check's unit tests */
library (tiny_sram) {
  time_unit : "1ps";
  type (word_46) {
    base_type : array;
    data_type : bit;
    bit_width : 46;
    bit_from : 45;
    bit_to : 0;
    downto : true;
  }
  type (word_64) {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
    downto : true;
  }

  cell (fakeregfile_32x46) {
    memory () {
      type : ram;
      address_width : 5;
      word_width : 46;
    }
    pin (rclk) {
      direction : input;
      clock : true;
    }
    bus (rdata_out) {
      bus_type : word_46;
      direction : output;
    }
    bus (wdata_in) {
      bus_type : word_46;
      direction : input;
    }
  }

  cell (fakeregfile_64x64) {
    memory () {
      type : ram;
      address_width : 6;
      word_width : 64;
    }
    pin (rclk) {
      direction : input;
      clock : true;
    }
    bus (wdata_in) {
      bus_type : word_64;
      direction : input;
    }
  }
}

// Syndrome bank, one fakeregfile_32x46 behind the memory BIST input mux
module fec_sram_32x46 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask,
  input  logic        bist_active,
  input  logic [15:0] bist_command,
  output logic        bist_fail
);
  logic        active;
  logic [5:0]  address;
  logic        read;
  logic        write;
  logic        polarity;
  logic        stripe;
  logic        mask_stripe;
  logic        mask_odd;
  logic        clear;
  logic        in_range;
  logic        compare;
  logic [1:0]  expected_pair;
  logic [45:0] expected;
  logic [45:0] bist_data;
  logic [45:0] bist_mask;
  logic        macro_read;
  logic [4:0]  macro_read_address;
  logic        macro_write;
  logic [4:0]  macro_write_address;
  logic [45:0] macro_write_data;
  logic [45:0] macro_write_mask;

  // Command broadcast stage
  always_ff @(posedge clk) begin
    active <= bist_active;
    address <= bist_command[5:0];
    read <= bist_command[6];
    write <= bist_command[7];
    polarity <= bist_command[8];
    stripe <= bist_command[9];
    mask_stripe <= bist_command[10];
    mask_odd <= bist_command[11];
    clear <= bist_command[12];
  end

  // The controller walks 64 addresses, so the upper half is not ours
  assign in_range = ~address[5];

  // Test word and mask, even bit first in each pair
  assign bist_data = ~{23{polarity ^ stripe, polarity}};
  assign bist_mask = {23{~mask_stripe | mask_odd, ~mask_stripe | ~mask_odd}};

  // Input mux
  assign macro_read = active ? read & in_range : read_enable;
  assign macro_read_address = active ? address[4:0] : read_address;
  assign macro_write = active ? write & in_range : write_enable;
  assign macro_write_address = active ? address[4:0] : write_address;
  assign macro_write_data = active ? bist_data : write_data;
  assign macro_write_mask = active ? bist_mask : write_mask;

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
  );

  // Local compare of the word read one cycle earlier
  always_ff @(posedge clk) begin
    compare <= read & in_range;
    expected_pair <= {polarity ^ stripe, polarity};
  end

  assign expected = {23{expected_pair}};

  always_ff @(posedge clk)
    if (clear)
      bist_fail <= 1'b0;
    else if (compare && read_data != expected)
      bist_fail <= 1'b1;
endmodule

// BIST writes both anchor-flag bits of a word before it reads the word
//
// Bound into fec_sram_32x46. The flags are bits 17 and 40. A BIST session
// starts when the input mux turns to BIST; a compare may only follow a BIST
// read, so that no word written by the datapath reaches bist_fail.
module bist_flag_check (
  input logic        clk,
  input logic        active,
  input logic        macro_read,
  input logic [4:0]  macro_read_address,
  input logic        macro_write,
  input logic [4:0]  macro_write_address,
  input logic [45:0] macro_write_mask,
  input logic        read,
  input logic        in_range
);
  logic [31:0] low_written;
  logic [31:0] high_written;
  int unsigned reads = 0;

  always_ff @(posedge clk) begin
    if (!active) begin
      low_written <= '0;
      high_written <= '0;
    end else if (macro_write) begin
      low_written[macro_write_address] <= low_written[macro_write_address] | macro_write_mask[17];
      high_written[macro_write_address] <= high_written[macro_write_address] | macro_write_mask[40];
    end
  end

  always_ff @(posedge clk) begin
    if (active && macro_read) begin
      reads <= reads + 1;
      assert (low_written[macro_read_address] && high_written[macro_read_address])
        else $error("bist_flag_check: %m reads word %0d before BIST wrote both anchor flags", macro_read_address);
    end
    if (read && in_range) begin
      assert (active)
        else $error("bist_flag_check: %m has a BIST read command outside BIST");
    end
  end

  final if (reads > 0) $display("bist_flag_check: %m checked %0d BIST reads", reads);
endmodule

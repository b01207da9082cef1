// Codeword readout and the output register.
//
// The schedule starts a readout at X + 188 with the ring position of word 0,
// and the readout then walks the ring by itself for 32 edges, across the frame
// boundary. A status request fills the output gap that the window-less frame
// leaves at X + 190.
module fec_output_stage (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  readout_start,
  input  logic [1:0]            readout_base_set,
  input  logic [5:0]            readout_base_address,
  input  logic                  status_out,
  input  logic [260:0]          status_word,

  output logic                  readout_valid,
  output logic [1:0]            readout_set,
  output logic [5:0]            readout_address,
  input  logic [2:0][511:0]     read_data,

  output logic [511:0]          out_data,
  output logic                  out_valid,
  output logic                  out_sow,
  output logic                  out_status
);

  logic [4:0] readout_word;
  logic       pick_valid;
  logic       pick_first;
  logic [1:0] pick_set;

  // Readout walk
  always_ff @(posedge clk) begin
    if (rst) begin
      readout_valid <= 1'b0;
      readout_word <= 5'd0;
    end else if (readout_start) begin
      readout_valid <= 1'b1;
      readout_word <= 5'd0;
    end else if (readout_valid) begin
      readout_valid <= readout_word != 5'd31;
      readout_word <= readout_word + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (readout_start) begin
      readout_set <= readout_base_set;
      readout_address <= readout_base_address;
    end else if (readout_valid) begin
      if (readout_set == 2'd2) begin
        readout_set <= 2'd0;
        readout_address <= readout_address + 6'd1;
      end else begin
        readout_set <= readout_set + 2'd1;
      end
    end
  end

  // Set whose read data is on the bus
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_first <= 1'b0;
    end else begin
      pick_valid <= readout_valid;
      pick_first <= readout_valid && readout_word == 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    pick_set <= readout_set;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= 512'd0;
      out_valid <= 1'b0;
      out_sow <= 1'b0;
      out_status <= 1'b0;
    end else begin
      out_valid <= pick_valid || status_out;
      out_sow <= pick_first;
      out_status <= status_out;
      if (pick_valid) begin
        case (pick_set)
          2'd0: out_data <= read_data[0];
          2'd1: out_data <= read_data[1];
          default: out_data <= read_data[2];
        endcase
      end else if (status_out) begin
        out_data <= {251'd0, status_word};
      end else begin
        out_data <= 512'd0;
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst) !(readout_start && readout_valid && readout_word != 5'd31));
  assert property (@(posedge clk) disable iff (rst) !(status_out && pick_valid));

endmodule

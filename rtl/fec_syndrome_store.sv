// Syndrome store logic: the 32 bank engines and the lane read path to the tiles.
//
// At E0 every bank in the turn samples its lane read unless an RMW read takes
// the port, and the tile ports get the bank words through one mux per tile,
// chosen by the turn's half (h) and, in low-power mode, its bank group.
module fec_syndrome_store (
  input  logic                clk,
  input  logic                rst,

  input  logic [31:0]         lane_request,
  input  logic [3:0]          lane_address,
  input  logic                lane_half,
  input  logic                lane_high,
  input  logic [7:0]          lane_tile,

  input  logic [31:0]         delta_valid,
  input  logic [31:0][3:0]    delta_address,
  input  logic [31:0][33:0]   delta_data,

  input  logic                fold_write,
  input  logic [3:0]          fold_address,
  input  logic [31:0][16:0]   fold_low,
  input  logic [31:0][16:0]   fold_high,
  input  logic                write_reserved,

  input  logic [7:0][127:0]   anchor_mirror,

  output logic [31:0]         bank_read_enable,
  output logic [31:0][4:0]    bank_read_address,
  input  logic [31:0][45:0]   bank_read_data,
  output logic [31:0]         bank_write_enable,
  output logic [31:0][4:0]    bank_write_address,
  output logic [31:0][45:0]   bank_write_data,
  output logic [31:0][45:0]   bank_write_mask,

  output logic [7:0][45:0]    read_data_a,
  output logic [7:0][45:0]    read_data_b,
  output logic [7:0]          read_valid_a,
  output logic [7:0]          read_valid_b,
  output logic [31:0]         skipped
);

  logic       select_half;
  logic       select_high;
  logic [4:0] bank_a [0:7];
  logic [4:0] select_a [0:7];

  // Bank engines
  for (genvar bank = 0; bank < 32; bank++) begin : g_engine
    fec_bank_engine #(
      .BANK(bank)
    ) u_engine (
      .clk(clk),
      .rst(rst),
      .lane_request(lane_request[bank]),
      .lane_address(lane_address),
      .delta_valid(delta_valid[bank]),
      .delta_address(delta_address[bank]),
      .delta_data(delta_data[bank]),
      .fold_write(fold_write),
      .fold_address(fold_address),
      .fold_low(fold_low[bank]),
      .fold_high(fold_high[bank]),
      .write_reserved(write_reserved),
      .anchor_mirror(anchor_mirror),
      .read_enable(bank_read_enable[bank]),
      .read_address(bank_read_address[bank]),
      .read_data(bank_read_data[bank]),
      .write_enable(bank_write_enable[bank]),
      .write_address(bank_write_address[bank]),
      .write_data(bank_write_data[bank]),
      .write_mask(bank_write_mask[bank])
    );
  end

  // Bank A of each tile in the coming turn (bank B is the next one)
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      bank_a[tile] = {tile < 4 ? lane_high : tile[2], tile[1:0], lane_half, 1'b0};
      select_a[tile] = {tile < 4 ? select_high : tile[2], tile[1:0], select_half, 1'b0};
    end
  end

  // Registers at E0
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_a <= 8'd0;
      read_valid_b <= 8'd0;
      skipped <= 32'd0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        read_valid_a[tile] <= lane_tile[tile] && !delta_valid[bank_a[tile]];
        read_valid_b[tile] <= lane_tile[tile] && !delta_valid[bank_a[tile] + 5'd1];
      end
      skipped <= lane_request & delta_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_half <= lane_half;
    select_high <= lane_high;
  end

  // Read data to the tiles
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      read_data_a[tile] = bank_read_data[select_a[tile]];
      read_data_b[tile] = bank_read_data[select_a[tile] + 5'd1];
    end
  end

endmodule

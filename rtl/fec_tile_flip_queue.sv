// Flip registers of the 24 codeword macros and the two flip ports. A register
// is taken at the commit and sends at the next edge at which the crossbar
// gives this tile its macro, at most twelve edges later. As in the delta
// queue, the data is written one edge after the commit.
module fec_tile_flip_queue #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,

  // Lane records, two per lane, record n belongs to lane n div 2
  input  logic [LANES-1:0]    admit,
  input  logic [2*LANES-1:0]  record_valid,
  input  logic [48*LANES-1:0] record_key,
  input  logic [10*LANES-1:0] record_key_index,
  input  logic [12*LANES-1:0] record_address,
  input  logic [12*LANES-1:0] record_bit_a,
  input  logic [12*LANES-1:0] record_bit_b,
  input  logic [2*LANES-1:0]  record_bit_b_valid,

  // Calendar
  input  logic [23:0]         flip_send_now,
  input  logic [23:0]         next_flip_0,
  input  logic [23:0]         next_flip_1,

  output logic [23:0]         flip_ok,
  output logic [1:0]          flip_valid,
  output logic [11:0]         flip_address,
  output logic [11:0]         flip_bit_a,
  output logic [11:0]         flip_bit_b,
  output logic [1:0]          flip_bit_b_valid
);

  localparam int RECORDS = 2 * LANES;
  localparam int WIDTH = 19;

  logic [WIDTH-1:0]   record [RECORDS];
  logic [RECORDS-1:0] record_taken;

  always_comb begin
    for (int n = 0; n < RECORDS; n++) begin
      record[n] = {record_bit_b_valid[n], record_bit_b[6 * n +: 6], record_bit_a[6 * n +: 6],
                   record_address[6 * n +: 6]};
      record_taken[n] = admit[n / 2] & record_valid[n];
    end
  end

  // Registers taken at this edge; key 8 X + m is macro m of set X
  logic [RECORDS-1:0] select [24];
  logic [23:0]        load;
  logic [23:0]        busy;

  always_comb begin
    for (int m = 0; m < 24; m++) begin
      for (int n = 0; n < RECORDS; n++)
        select[m][n] = record_taken[n] & record_key[24 * n + m];
      load[m] = |select[m];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= load | (busy & ~flip_send_now);
    end
  end

  assign flip_ok = ~busy | flip_send_now;

  // Copy of the records
  logic [RECORDS-1:0] copy_taken;
  logic [4:0]         copy_key [RECORDS];
  logic [WIDTH-1:0]   copy [RECORDS];

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_taken <= '0;
    end else begin
      copy_taken <= record_taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < RECORDS; n++) begin
      copy_key[n] <= record_key_index[5 * n +: 5];
      copy[n] <= record[n];
    end
  end

  // Flip registers
  logic [23:0]      written;
  logic [WIDTH-1:0] flips [24];
  logic [WIDTH-1:0] flips_next [24];

  always_comb begin
    for (int m = 0; m < 24; m++) begin
      logic [WIDTH-1:0] value;
      written[m] = 1'b0;
      value = '0;
      for (int n = 0; n < RECORDS; n++) begin
        logic hit;
        hit = copy_taken[n] & (copy_key[n] == 5'(m));
        written[m] = written[m] | hit;
        value = value | (hit ? copy[n] : '0);
      end
      flips_next[m] = written[m] ? value : flips[m];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 24; m++)
      flips[m] <= flips_next[m];
  end

  // Port registers; commits for the next edge go straight to the port
  logic [23:0]      next_flip [2];
  logic [31:0]      next_flip_by_key [2];
  logic [1:0]       lane_hit [LANES];
  logic [WIDTH-1:0] lane_data [LANES][2];

  assign next_flip[0] = next_flip_0;
  assign next_flip[1] = next_flip_1;

  // A 5-bit key reads a 32-entry copy, so that keys 24 to 31 give 0
  assign next_flip_by_key[0] = {8'b0, next_flip_0};
  assign next_flip_by_key[1] = {8'b0, next_flip_1};

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int q = 0; q < 2; q++) begin
        lane_hit[l][q] = 1'b0;
        lane_data[l][q] = '0;
        for (int r = 0; r < 2; r++) begin
          logic hit;
          hit = record_valid[2 * l + r] & (|(record_key[24 * (2 * l + r) +: 24] & next_flip[q]));
          lane_hit[l][q] = lane_hit[l][q] | hit;
          lane_data[l][q] = lane_data[l][q] | (hit ? record[2 * l + r] : '0);
        end
      end
    end
  end

  logic [1:0]       port_valid;
  logic [WIDTH-1:0] port_data [2];

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      port_valid[q] = 1'b0;
      port_data[q] = '0;
      for (int m = 0; m < 24; m++) begin
        logic waiting;
        waiting = next_flip[q][m] & busy[m];
        port_valid[q] = port_valid[q] | waiting;
        port_data[q] = port_data[q] | ((waiting & ~written[m]) ? flips[m] : '0);
      end
      for (int n = 0; n < RECORDS; n++) begin
        logic copied;
        copied = copy_taken[n] & next_flip_by_key[q][copy_key[n]];
        port_data[q] = port_data[q] | (copied ? copy[n] : '0);
      end
      for (int l = 0; l < LANES; l++) begin
        port_valid[q] = port_valid[q] | (admit[l] & lane_hit[l][q]);
        port_data[q] = port_data[q] | ((admit[l] & lane_hit[l][q]) ? lane_data[l][q] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flip_valid <= '0;
      flip_address <= '0;
      flip_bit_a <= '0;
      flip_bit_b <= '0;
      flip_bit_b_valid <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        flip_valid[q] <= port_valid[q];
        flip_address[6 * q +: 6] <= port_data[q][5:0];
        flip_bit_a[6 * q +: 6] <= port_data[q][11:6];
        flip_bit_b[6 * q +: 6] <= port_data[q][17:12];
        flip_bit_b_valid[q] <= port_data[q][18];
      end
    end
  end

  // Checks. The send check looks 7 to 12 edges back through a nested $past,
  // because Verilator warns on longer delays.
  for (genvar m = 0; m < 24; m++) begin : g_check
    a_load_when_free: assert property (@(posedge clk) disable iff (rst) load[m] |-> (!busy[m] || flip_send_now[m]));
    a_one_record: assert property (@(posedge clk) disable iff (rst) $onehot0(select[m]));
    a_send_by_e16: assert property (@(posedge clk) disable iff (rst) (busy[m] && flip_send_now[m])
                     |-> ($past(load[m], 1) || $past(load[m], 2) || $past(load[m], 3) || $past(load[m], 4)
                          || $past(load[m], 5) || $past(load[m], 6)
                          || $past($past(load[m], 1) || $past(load[m], 2) || $past(load[m], 3)
                                   || $past(load[m], 4) || $past(load[m], 5) || $past(load[m], 6), 6)));
  end

endmodule

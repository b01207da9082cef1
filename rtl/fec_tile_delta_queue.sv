// Pending registers of the 32 banks and the four delta ports. A register is
// taken at the commit (E4) and sends at S, the first usable edge at which the
// crossbar gives this tile its bank. Its data is written one edge after the
// commit from a copy of the lane records, which keeps the late admission off
// the wide write multiplexers. A port register is loaded at S - 1, from the
// register's next value, or from the lane records when the commit itself is
// at S - 1.
module fec_tile_delta_queue #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,

  // Lane records, two per lane, record n belongs to lane n div 2
  input  logic [LANES-1:0]    admit,
  input  logic [2*LANES-1:0]  record_valid,
  input  logic [64*LANES-1:0] record_bank,
  input  logic [10*LANES-1:0] record_bank_index,
  input  logic [8*LANES-1:0]  record_address,
  input  logic [68*LANES-1:0] record_value,

  // Calendar
  input  logic [31:0]         bank_send_now,
  input  logic [7:0]          slot_usable,
  input  logic [7:0]          next_slot,
  input  logic                next_usable,

  output logic [31:0]         bank_ok,
  output logic [3:0]          delta_valid,
  output logic [15:0]         delta_word,
  output logic [135:0]        delta_data
);

  localparam int RECORDS = 2 * LANES;
  localparam int WIDTH = 38;

  logic [WIDTH-1:0]   record [RECORDS];
  logic [RECORDS-1:0] record_taken;

  always_comb begin
    for (int n = 0; n < RECORDS; n++) begin
      record[n] = {record_address[4 * n +: 4], record_value[34 * n +: 34]};
      record_taken[n] = admit[n / 2] & record_valid[n];
    end
  end

  // Registers taken at this edge
  logic [RECORDS-1:0] select [32];
  logic [31:0]        load;
  logic [31:0]        busy;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      for (int n = 0; n < RECORDS; n++)
        select[b][n] = record_taken[n] & record_bank[32 * n + b];
      load[b] = |select[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= load | (busy & ~bank_send_now);
    end
  end

  always_comb begin
    for (int b = 0; b < 32; b++)
      bank_ok[b] = (~busy[b] | bank_send_now[b]) & slot_usable[b % 8];
  end

  // Copy of the records, written into the registers at the next edge
  logic [RECORDS-1:0] copy_taken;
  logic [4:0]         copy_bank [RECORDS];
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
      copy_bank[n] <= record_bank_index[5 * n +: 5];
      copy[n] <= record[n];
    end
  end

  // Pending registers
  logic [31:0]      written;
  logic [WIDTH-1:0] pending [32];
  logic [WIDTH-1:0] pending_next [32];

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      logic [WIDTH-1:0] value;
      written[b] = 1'b0;
      value = '0;
      for (int n = 0; n < RECORDS; n++) begin
        logic hit;
        hit = copy_taken[n] & (copy_bank[n] == 5'(b));
        written[b] = written[b] | hit;
        value = value | (hit ? copy[n] : '0);
      end
      pending_next[b] = written[b] ? value : pending[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 32; b++)
      pending[b] <= pending_next[b];
  end

  // Port registers: port p serves bank 8 p + slot at the next edge. A commit
  // whose send edge is that next edge goes straight to the port, so admission
  // only enters the last gates of this path.
  logic [3:0]       lane_hit [LANES];
  logic [WIDTH-1:0] lane_data [LANES][4];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < 4; p++) begin
        lane_hit[l][p] = 1'b0;
        lane_data[l][p] = '0;
        for (int r = 0; r < 2; r++) begin
          logic hit;
          hit = record_valid[2 * l + r] & next_usable & (|(record_bank[32 * (2 * l + r) + 8 * p +: 8] & next_slot));
          lane_hit[l][p] = lane_hit[l][p] | hit;
          lane_data[l][p] = lane_data[l][p] | (hit ? record[2 * l + r] : '0);
        end
      end
    end
  end

  logic [3:0]       port_valid;
  logic [WIDTH-1:0] port_data [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_valid[p] = 1'b0;
      port_data[p] = '0;
      for (int s = 0; s < 8; s++) begin
        logic waiting;
        waiting = next_usable & next_slot[s] & busy[8 * p + s];
        port_valid[p] = port_valid[p] | waiting;
        port_data[p] = port_data[p] | ((waiting & ~written[8 * p + s]) ? pending[8 * p + s] : '0);
      end
      for (int n = 0; n < RECORDS; n++) begin
        logic copied;
        copied = copy_taken[n] & next_usable & (copy_bank[n][4:3] == 2'(p)) & next_slot[copy_bank[n][2:0]];
        port_data[p] = port_data[p] | (copied ? copy[n] : '0);
      end
      for (int l = 0; l < LANES; l++) begin
        port_valid[p] = port_valid[p] | (admit[l] & lane_hit[l][p]);
        port_data[p] = port_data[p] | ((admit[l] & lane_hit[l][p]) ? lane_data[l][p] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delta_valid <= '0;
      delta_word <= '0;
      delta_data <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        delta_valid[p] <= port_valid[p];
        delta_word[4 * p +: 4] <= port_data[p][37:34];
        delta_data[34 * p +: 34] <= port_data[p][33:0];
      end
    end
  end

  // Checks
  for (genvar b = 0; b < 32; b++) begin : g_check
    a_load_when_free: assert property (@(posedge clk) disable iff (rst) load[b] |-> (!busy[b] || bank_send_now[b]));
    a_one_record: assert property (@(posedge clk) disable iff (rst) $onehot0(select[b]));
    a_send_by_e12: assert property (@(posedge clk) disable iff (rst) (busy[b] && bank_send_now[b])
                     |-> ($past(load[b], 1) || $past(load[b], 2) || $past(load[b], 3) || $past(load[b], 4)
                          || $past(load[b], 5) || $past(load[b], 6) || $past(load[b], 7) || $past(load[b], 8)));
  end

endmodule

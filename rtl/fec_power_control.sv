// Power sequencer for the switched tiles 4 to 7 (VDD_SW).
// It asks the package regulator for VDD_SW with a four-phase handshake on
// pwr_sw_req and the synchronized pwr_sw_good, holds the tiles in reset with
// their outputs clamped while the supply is off or settling, and changes the
// decoder's mode only at frame starts. A supply that falls while the tiles are
// in use closes the clamps in the cycle it is seen and reports a power fault.
// After the request falls it waits until the supply has held one level for
// the off time: low (the minimum off time), or high (the regulator may keep
// VDD_SW on), so that it never waits for a fall that the regulator need not make.
module fec_power_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_mode,
  input  logic       pwr_sw_good,
  output logic       pwr_sw_req,
  input  logic       lowpower_request,
  input  logic       frame_start,
  input  logic       full_windows_busy,
  output logic       lowpower_active,
  output logic       clamp_enable,
  output logic       switched_reset,
  output logic       power_fault,
  output logic [2:0] power_state
);
  typedef enum logic [2:0] {
    ON_WAIT    = 3'd0,
    RESET_HOLD = 3'd1,
    ARM        = 3'd2,
    FULL       = 3'd3,
    DRAIN      = 3'd4,
    OFF_WAIT   = 3'd5,
    OFF        = 3'd6
  } power_state_t;

  // Minimum switched reset length and minimum off time, in edges
  localparam int RESET_EDGES = 16;
  localparam int OFF_EDGES = 64;

  power_state_t state;
  logic         good;
  logic [5:0]   count;
  logic         count_good;
  logic         clamp_closed;
  logic         reset_held;
  logic         supply_expected;
  logic         tiles_in_use;

  fec_sync #(.WIDTH(1)) u_good_sync (
    .clk (clk),
    .rst (rst),
    .d   (pwr_sw_good),
    .q   (good)
  );

  assign supply_expected = state == RESET_HOLD || state == ARM || state == FULL || state == DRAIN;
  assign tiles_in_use = state == FULL || state == DRAIN;

  // Sequencer. In OFF_WAIT the count holds the number of edges in a row that
  // have seen the supply at the level count_good, including the edge of an
  // unexpected fall and the edge at which the level changed.
  always_ff @(posedge clk) begin
    power_fault <= 1'b0;
    if (rst) begin
      state <= ON_WAIT;
      count <= '0;
      count_good <= 1'b0;
      pwr_sw_req <= 1'b1;
      clamp_closed <= 1'b1;
      reset_held <= 1'b1;
      lowpower_active <= 1'b1;
    end else if (supply_expected && !good) begin
      state <= OFF_WAIT;
      count <= 6'd1;
      count_good <= 1'b0;
      pwr_sw_req <= 1'b0;
      clamp_closed <= 1'b1;
      reset_held <= 1'b1;
      lowpower_active <= 1'b1;
      power_fault <= tiles_in_use;
    end else begin
      case (state)
        ON_WAIT:
          if (good) begin
            state <= RESET_HOLD;
            count <= '0;
          end
        RESET_HOLD:
          if (count == 6'(RESET_EDGES - 1)) begin
            state <= ARM;
            reset_held <= 1'b0;
            clamp_closed <= 1'b0;
          end else begin
            count <= count + 6'd1;
          end
        ARM:
          if (frame_start) begin
            state <= FULL;
            lowpower_active <= 1'b0;
          end
        FULL:
          if (frame_start && lowpower_request) begin
            state <= DRAIN;
            lowpower_active <= 1'b1;
          end
        DRAIN:
          if (!full_windows_busy) begin
            state <= OFF_WAIT;
            count <= '0;
            count_good <= 1'b1;
            pwr_sw_req <= 1'b0;
            clamp_closed <= 1'b1;
            reset_held <= 1'b1;
          end
        // OFF after OFF_EDGES edges in a row at one level of the supply
        OFF_WAIT:
          if (good != count_good) begin
            count <= 6'd1;
            count_good <= good;
          end else if (count == 6'(OFF_EDGES - 1)) begin
            state <= OFF;
          end else begin
            count <= count + 6'd1;
          end
        OFF:
          if (!lowpower_request) begin
            state <= ON_WAIT;
            pwr_sw_req <= 1'b1;
          end
        default:
          state <= ON_WAIT;
      endcase
    end
  end

  // The synchronized good closes the clamps without waiting for the register
  assign clamp_enable = ~test_mode & (clamp_closed | ~good);
  assign switched_reset = test_mode ? rst : reset_held;
  assign power_state = state;
endmodule

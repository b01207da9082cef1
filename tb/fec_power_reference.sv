// Power sequencer as the power control document gives it, stepped once per core_clk edge
module fec_power_reference;

  localparam int RESET_HOLD_EDGES = 16;
  localparam int OFF_EDGES        = 64;

  typedef enum logic [2:0] {
    ON_WAIT    = 3'd0,
    RESET_HOLD = 3'd1,
    ARM        = 3'd2,
    FULL       = 3'd3,
    DRAIN      = 3'd4,
    OFF_WAIT   = 3'd5,
    OFF        = 3'd6
  } state_t;

  state_t state;
  int     count;
  logic   count_good;
  logic   good_meta;
  logic   good_sync;
  logic   supply_request;
  logic   lowpower_active;
  logic   power_fault;
  logic   supply_fell;

  initial reset();

  function automatic void reset();
    state           = ON_WAIT;
    count           = 0;
    count_good      = 1'b0;
    good_meta       = 1'b0;
    good_sync       = 1'b0;
    supply_request  = 1'b1;
    lowpower_active = 1'b1;
    power_fault     = 1'b0;
    supply_fell     = 1'b0;
  endfunction

  // Every stop on a fall of the supply; count starts at 1 because the fall was seen at Q
  function automatic void leave_on_fall();
    supply_request  = 1'b0;
    lowpower_active = 1'b1;
    state           = OFF_WAIT;
    count           = 1;
    count_good      = 1'b0;
  endfunction

  // good: pwr_sw_good as sampled at this edge; the others as seen just before it
  function automatic void step(logic good, logic frame_start, logic lowpower_request,
                               logic full_windows_busy);
    logic seen;
    seen        = good_sync;
    supply_fell = 1'b0;
    power_fault = 1'b0;

    case (state)
      ON_WAIT:
        if (seen) begin
          state = RESET_HOLD;
          count = 0;
        end
      RESET_HOLD:
        if (!seen) begin
          leave_on_fall();
        end else begin
          count++;
          if (count == RESET_HOLD_EDGES)
            state = ARM;
        end
      ARM:
        if (!seen) begin
          leave_on_fall();
          supply_fell = 1'b1;
        end else if (frame_start) begin
          state           = FULL;
          lowpower_active = 1'b0;
        end
      FULL, DRAIN:
        if (!seen) begin
          leave_on_fall();
          power_fault = 1'b1;
          supply_fell = 1'b1;
        end else if (state == FULL && frame_start && lowpower_request) begin
          state           = DRAIN;
          lowpower_active = 1'b1;
        end else if (state == DRAIN && !full_windows_busy) begin
          state          = OFF_WAIT;
          supply_request = 1'b0;
          count          = 0;
          count_good     = 1'b1;
        end
      // OFF after OFF_EDGES edges in a row at one level, low or high
      OFF_WAIT:
        if (seen != count_good) begin
          count      = 1;
          count_good = seen;
        end else begin
          count++;
          if (count == OFF_EDGES)
            state = OFF;
        end
      OFF:
        if (!lowpower_request) begin
          state          = ON_WAIT;
          supply_request = 1'b1;
        end
      default: ;
    endcase

    good_sync = good_meta;
    good_meta = good;
  endfunction

endmodule

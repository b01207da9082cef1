// Memory BIST controller for the 32 syndrome banks and 24 codeword macros.
// A run sends one march command per cycle to every wrapper at once, and each
// wrapper compares its own read data and keeps a sticky fail flag. The march
// walks 64 addresses (the 32-word banks skip the upper half), and its last
// elements write under alternate-bit masks. The flags are then taken into the
// fail map, and done rises one cycle later.
module fec_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  output logic        bist_active,
  output logic [15:0] bist_command,
  input  logic [55:0] bist_fail,
  output logic        done,
  output logic        pass,
  output logic [55:0] fail_map
);
  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    FINISHED
  } mbist_state_t;

  typedef struct packed {
    logic descending;
    logic read;
    logic write;
    logic polarity;
    logic stripe;
    logic mask_stripe;
    logic mask_odd;
  } march_element_t;

  localparam logic [15:0] CLEAR_COMMAND = 16'h1000;

  // Positions in a run, 640 commands and the pipeline behind them
  localparam logic [9:0] LAST_COMMAND = 10'd639;
  localparam logic [9:0] CAPTURE = 10'd643;
  localparam logic [9:0] FINISH = 10'd644;

  mbist_state_t   state;
  logic [9:0]     position;
  march_element_t element;
  logic [5:0]     address;
  logic [15:0]    march_command;

  // March elements. A read expects the pattern, a write stores its inverse.
  always_comb
    case (position[9:6])
      4'd0: element = '{descending: 1'b0, read: 1'b0, write: 1'b1, polarity: 1'b1, stripe: 1'b0, mask_stripe: 1'b0, mask_odd: 1'b0};
      4'd1: element = '{descending: 1'b0, read: 1'b1, write: 1'b1, polarity: 1'b0, stripe: 1'b0, mask_stripe: 1'b0, mask_odd: 1'b0};
      4'd2: element = '{descending: 1'b0, read: 1'b1, write: 1'b1, polarity: 1'b1, stripe: 1'b0, mask_stripe: 1'b0, mask_odd: 1'b0};
      4'd3: element = '{descending: 1'b1, read: 1'b1, write: 1'b1, polarity: 1'b0, stripe: 1'b0, mask_stripe: 1'b0, mask_odd: 1'b0};
      4'd4: element = '{descending: 1'b1, read: 1'b1, write: 1'b1, polarity: 1'b1, stripe: 1'b0, mask_stripe: 1'b0, mask_odd: 1'b0};
      4'd5: element = '{descending: 1'b0, read: 1'b1, write: 1'b1, polarity: 1'b0, stripe: 1'b0, mask_stripe: 1'b1, mask_odd: 1'b0};
      4'd6: element = '{descending: 1'b0, read: 1'b1, write: 1'b1, polarity: 1'b1, stripe: 1'b1, mask_stripe: 1'b1, mask_odd: 1'b1};
      4'd7: element = '{descending: 1'b0, read: 1'b1, write: 1'b1, polarity: 1'b1, stripe: 1'b0, mask_stripe: 1'b1, mask_odd: 1'b1};
      4'd8: element = '{descending: 1'b0, read: 1'b1, write: 1'b1, polarity: 1'b1, stripe: 1'b1, mask_stripe: 1'b1, mask_odd: 1'b0};
      4'd9: element = '{descending: 1'b0, read: 1'b1, write: 1'b0, polarity: 1'b0, stripe: 1'b0, mask_stripe: 1'b0, mask_odd: 1'b0};
      default: element = '0;
    endcase

  assign address = element.descending ? ~position[5:0] : position[5:0];

  assign march_command = {
    4'b0000,
    element.mask_odd,
    element.mask_stripe,
    element.stripe,
    element.polarity,
    element.write,
    element.read,
    address
  };

  // Sequencer
  always_ff @(posedge clk)
    if (rst) begin
      state <= IDLE;
      position <= '0;
      bist_active <= 1'b0;
      bist_command <= '0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (run) begin
            state <= MARCH;
            position <= '0;
            bist_active <= 1'b1;
            bist_command <= CLEAR_COMMAND;
            done <= 1'b0;
          end
        MARCH: begin
          position <= position + 10'd1;
          if (position <= LAST_COMMAND) begin
            bist_active <= 1'b1;
            bist_command <= march_command;
          end else begin
            bist_active <= 1'b0;
            bist_command <= '0;
          end
          if (position == FINISH) begin
            state <= FINISHED;
            done <= 1'b1;
          end
        end
        FINISHED:
          if (!run)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

  // Results have no reset and change only at the end of a run, so the TAP
  // can take them whenever its synchronized copy of done is high.
  always_ff @(posedge clk)
    if (state == MARCH && position == CAPTURE)
      fail_map <= bist_fail;

  always_ff @(posedge clk)
    if (state == MARCH && position == FINISH)
      pass <= ~|fail_map;
endmodule

// IEEE 1149.1 TAP controller with BYPASS, IDCODE and the memory BIST
// instructions. The block has no pads and so no boundary-scan register, and
// EXTEST and SAMPLE/PRELOAD belong to the chip's TAP. MBIST_START holds the
// run request high while it is the current instruction, and MBIST_STATUS
// captures done, pass and the fail map, qualified by the synchronized done.
module fec_tap #(
  parameter logic [3:0]  IDCODE_VERSION      = 4'h0,
  parameter logic [15:0] IDCODE_PART         = 16'h0000,
  parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
) (
  input  logic        tck,
  input  logic        rst,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_run,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic [55:0] mbist_fail_map
);
  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  // Instructions, other codes select the bypass register
  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] MBIST_START  = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = {IDCODE_VERSION, IDCODE_PART, IDCODE_MANUFACTURER, 1'b1};

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [57:0] data_shift;
  logic [57:0] data_next;

  // State machine
  always_comb
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase

  always_ff @(posedge tck)
    if (rst)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;

  // Instruction register. The instruction changes at the rising edge that
  // leaves Update-IR, half a cycle after the standard's falling edge, which
  // nothing here can see because there are no boundary cells.
  always_ff @(posedge tck)
    if (state == CAPTURE_IR)
      instruction_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};

  always_ff @(posedge tck)
    if (rst || next_state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
      mbist_run <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
      mbist_run <= instruction_shift == MBIST_START;
    end

  // Data registers share one shift register, entered at the selected length
  always_comb begin
    data_next = {tdi, data_shift[57:1]};
    if (instruction == IDCODE)
      data_next[31] = tdi;
    else if (instruction != MBIST_STATUS)
      data_next[0] = tdi;
  end

  always_ff @(posedge tck)
    if (state == CAPTURE_DR)
      case (instruction)
        IDCODE:
          data_shift <= {26'd0, IDCODE_VALUE};
        MBIST_STATUS:
          data_shift <= mbist_done ? {mbist_fail_map, mbist_pass, 1'b1} : '0;
        default:
          data_shift <= '0;
      endcase
    else if (state == SHIFT_DR)
      data_shift <= data_next;

  // TDO changes on the falling edge
  always_ff @(negedge tck)
    if (rst)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
endmodule

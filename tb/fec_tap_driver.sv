// TAP master at 25 MHz, free of core_clk
module fec_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 20.0ns;

  initial begin
    tck    = 1'b0;
    tms    = 1'b1;
    tdi    = 1'b0;
    // A falling edge on trst_n at power-up, as a power-on reset gives, because the
    // TAP's reset synchronizer clears only on that edge while tck is stopped.
    trst_n = 1'b1;
    #0.1ns;
    trst_n = 1'b0;
  end

  // TMS and TDI change while TCK is low, TDO is taken just before the rising edge
  task automatic clock_bit(input logic mode, input logic data, output logic sampled);
    tms = mode;
    tdi = data;
    #(HALF_PERIOD);
    sampled = tdo;
    tck = 1'b1;
    #(HALF_PERIOD);
    tck = 1'b0;
  endtask

  task automatic clock_mode(input logic mode);
    logic unused;
    clock_bit(mode, 1'b0, unused);
  endtask

  task automatic pulse_reset(input realtime low_time);
    trst_n = 1'b0;
    tms    = 1'b1;
    #(low_time);
    trst_n = 1'b1;
  endtask

  // Five TCK with TMS high reach Test-Logic-Reset from any state, then Run-Test/Idle
  task automatic reset_by_mode();
    repeat (5)
      clock_mode(1'b1);
    clock_mode(1'b0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      clock_mode(1'b0);
  endtask

  // From Run-Test/Idle through a shift back to Run-Test/Idle, least significant bit first.
  // With pause_at = n the shift leaves for Pause after n bits and comes back through Exit2.
  task automatic shift(input bit instruction, input logic [63:0] data_in, input int length,
                       output logic [63:0] data_out, input int pause_at = -1);
    logic sampled;
    bit   last;
    bit   pause_here;
    data_out = '0;
    clock_mode(1'b1);
    if (instruction)
      clock_mode(1'b1);
    clock_mode(1'b0);
    clock_mode(1'b0);
    for (int i = 0; i < length; i++) begin
      last       = (i == length - 1);
      pause_here = (i == pause_at - 1) && !last;
      clock_bit(last || pause_here, data_in[i], sampled);
      data_out[i] = sampled;
      if (pause_here) begin
        clock_mode(1'b0);
        clock_mode(1'b0);
        clock_mode(1'b1);
        clock_mode(1'b0);
      end
    end
    clock_mode(1'b1);
    clock_mode(1'b0);
  endtask

  task automatic shift_instruction(input logic [63:0] code, input int length,
                                   output logic [63:0] captured, input int pause_at = -1);
    shift(1'b1, code, length, captured, pause_at);
  endtask

  task automatic shift_data(input logic [63:0] data_in, input int length,
                            output logic [63:0] data_out, input int pause_at = -1);
    shift(1'b0, data_in, length, data_out, pause_at);
  endtask

endmodule

// Small design for the ECO signal matcher's tests
module eco_tiny (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [1:0] request,
  input  logic       enable,
  output logic       grant,
  output logic       busy_out
);

  logic [1:0] pending;
  logic       busy;
  logic [1:0] stage [2];
  logic       either;
  logic       winner;
  logic       both;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      busy <= 1'b0;
    end else begin
      pending <= request;
      busy <= either;
    end
  end

  always_ff @(posedge clk) begin
    stage[0] <= pending;
    stage[1] <= stage[0];
  end

  assign either = |pending;
  assign winner = pending[0] & enable;
  assign both = stage[1][0] & stage[1][1] & enable;
  assign grant = winner | both;
  assign busy_out = busy;

endmodule

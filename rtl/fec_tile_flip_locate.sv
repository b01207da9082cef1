// Where one flip of component k lands: the crossing component, the bit A[r][c]
// as macro, word and bit index, and which of the four crossing positions
// (128 + k, 128 + k + 1, k, k - 1) takes the delta
module fec_tile_flip_locate (
  input  logic [6:0] component,
  input  logic [7:0] power_k,
  input  logic [7:0] power_128k,
  input  logic [7:0] element,
  input  logic       parity,
  input  logic [7:0] position,
  input  logic [1:0] position_group_mod3,
  output logic       row_part,
  output logic       diagonal,
  output logic [6:0] crossing,
  output logic [2:0] macro,
  output logic [4:0] word,
  output logic [1:0] word_mod3,
  output logic [5:0] bit_index
);

  logic       last_component;
  logic       diagonal_row;
  logic       diagonal_column;
  logic [6:0] next_component;
  logic [6:0] previous_component;
  logic [6:0] bit_row;
  logic [6:0] bit_column;

  assign last_component = (component == 7'd127);
  assign next_component = component + 7'd1;
  assign previous_component = component - 7'd1;

  // p = k and p = 128 + k, found from the element so that they do not wait
  // for the logarithm; alpha^(128 + 127) is 1 and stands for position 0
  assign row_part = ~position[7];
  assign diagonal_row = ~parity & (element == power_k);
  assign diagonal_column = parity ? last_component : (~last_component & (element == power_128k));
  assign diagonal = diagonal_row | diagonal_column;

  always_comb begin
    if (diagonal_row) begin
      crossing = next_component;
    end else if (diagonal_column) begin
      crossing = previous_component;
    end else begin
      crossing = position[6:0];
    end
  end

  always_comb begin
    if (diagonal_column) begin
      bit_row = previous_component;
      bit_column = previous_component;
    end else if (row_part) begin
      bit_row = component;
      bit_column = position[6:0];
    end else begin
      bit_row = position[6:0];
      bit_column = component;
    end
  end

  assign macro = {bit_row[1:0], bit_column[6]};
  assign word = bit_row[6:2];

  always_comb begin
    if (diagonal_column) begin
      word_mod3 = 2'(previous_component[6:2] % 5'd3);
    end else if (row_part) begin
      word_mod3 = 2'(component[6:2] % 5'd3);
    end else begin
      word_mod3 = position_group_mod3;
    end
  end
  assign bit_index = bit_column[5:0];

endmodule

// Unit testbench of fec_tile_fold: folds of tiles 0 to 3 and a disabled fold
// take random windows, and every ship register is compared with the entries
// of the tile's rows computed bit by bit from the code's position map.
// +corrupt flips one fold input bit of tile 2 in the second window.
module fec_tile_fold_tb;

  localparam int TILES = 5;
  localparam int WINDOWS = 12;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [127:0] fold_data [TILES];
  logic         fold_valid = 1'b0;
  logic [4:0]   fold_word = '0;
  logic [543:0] ship_data [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    fec_tile_fold dut (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (1'b0),
      .tile_id     (3'(t)),
      .fold_enable (t < 4),
      .fold_data   (fold_data[t]),
      .fold_valid  (t < 4 ? fold_valid : 1'b0),
      .fold_word   (fold_word),
      .ship_data   (ship_data[t])
    );
  end

  always #5 clk = ~clk;

  // Field
  int power_of [255];

  function automatic void build_field();
    int value;
    value = 1;
    for (int n = 0; n < 255; n++) begin
      power_of[n] = value;
      value = value << 1;
      if (value >= 256)
        value = value ^ 'h11d;
    end
  endfunction

  function automatic logic [16:0] delta_of(input int p);
    if (p == 255)
      return 17'h10000;
    return {1'b1, 8'(power_of[(3 * p) % 255]), 8'(power_of[p])};
  endfunction

  // Windows: a random array, or nothing in this frame
  logic [127:0] rows [WINDOWS][128];
  logic         present [WINDOWS];
  logic [16:0]  expected [WINDOWS][4][128];

  function automatic void fill_window(input int n);
    int density;
    density = $urandom_range(4);
    for (int r = 0; r < 128; r++) begin
      for (int c = 0; c < 128; c++) begin
        case (density)
          0: rows[n][r][c] = ($urandom_range(199) == 0);
          1: rows[n][r][c] = $urandom_range(1);
          2: rows[n][r][c] = 1'b1;
          3: rows[n][r][c] = (r == c) || (($urandom_range(63)) == 0);
          default: rows[n][r][c] = ($urandom_range(15) == 0);
        endcase
      end
    end
  endfunction

  // Each set bit A[r][c] enters its row owner r at position c and its column
  // owner at 128 + r, or, on the diagonal, component r + 1 at 128 + r + 1
  function automatic void expected_entries(input int n);
    int column_owner;
    int column_position;
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 128; k++)
        expected[n][t][k] = '0;
      for (int r = t; r < 128; r += 4) begin
        for (int c = 0; c < 128; c++) begin
          if (!rows[n][r][c])
            continue;
          expected[n][t][r] ^= delta_of(c);
          if (r != c) begin
            column_owner = c;
            column_position = 128 + r;
          end else begin
            column_owner = (r + 1) % 128;
            column_position = 128 + column_owner;
          end
          expected[n][t][column_owner] ^= delta_of(column_position);
        end
      end
    end
  endfunction

  int checked = 0;
  int failures = 0;

  task automatic check_ship(input int edge_number, input int window, input int quarter);
    logic [543:0] want;
    for (int t = 0; t < TILES; t++) begin
      for (int i = 0; i < 32; i++)
        want[17 * i +: 17] = (window >= 0 && t < 4) ? expected[window][t][32 * quarter + i] : 17'd0;
      if (ship_data[t] !== want) begin
        failures++;
        if (failures <= 10)
          $display("FAIL edge %0d tile %0d window %0d quarter %0d", edge_number, t, window, quarter);
      end
      checked++;
    end
  endtask

  initial begin
    int seed;
    int corrupt;
    int frame;
    int offset;
    int window;
    int quarter;
    build_field();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    corrupt = $test$plusargs("corrupt");
    for (int n = 0; n < WINDOWS; n++) begin
      present[n] = (n == 0) || (n == 1) || ($urandom_range(3) != 0);
      fill_window(n);
      expected_entries(n);
    end
    for (int t = 0; t < TILES; t++)
      fold_data[t] = '0;

    // reset, then frame n starts at edge 32 n after the reset is released
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    for (int e = 0; e < 32 * WINDOWS + 48; e++) begin
      // inputs for the cycle after edge e: word e - X of the window at X
      frame = e / 32;
      offset = e % 32;
      fold_valid = (frame < WINDOWS) && present[frame];
      fold_word = 5'(offset);
      for (int t = 0; t < TILES; t++) begin
        fold_data[t] = (frame < WINDOWS && t < 4) ? rows[frame][4 * offset + t] : '0;
        if (corrupt && frame == 1 && offset == 7 && t == 2)
          fold_data[t][19] = ~fold_data[t][19];
      end
      @(posedge clk);
      #1;

      // ship register after edge e + 1 holds quarter e + 1 - X - 35
      window = -1;
      quarter = 0;
      for (int n = 0; n < WINDOWS; n++) begin
        if (present[n] && e + 1 - 32 * n >= 35 && e + 1 - 32 * n <= 38) begin
          window = n;
          quarter = e + 1 - 32 * n - 35;
        end
      end
      check_ship(e + 1, window, quarter);
    end

    $display("%0d passed, %0d failed", checked - failures, failures);
    if (failures != 0)
      $fatal(1, "fec_tile_fold_tb failed");
    $finish;
  end

endmodule

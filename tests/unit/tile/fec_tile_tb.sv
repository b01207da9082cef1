// Tile testbench: replays one tile's port trace from the reference model and
// compares every output after every edge. +trace=FILE names the trace,
// +tile=N the tile, and +corrupt=E flips a read data bit from edge E on.
// +break=usable, reserved, banks, pending, flips or late forces a fault into
// the tile so that its own assertions can be seen to fire. +unknown_idle drives
// X on every data input whose valid bit is low, to show that no X reaches an
// output in a four-state simulator.
module fec_tile_tb;

  logic         clk = 1'b0;
  logic         rst;
  logic [2:0]   tile_id;
  logic         fold_enable;
  logic [127:0] fold_data;
  logic         fold_valid;
  logic [4:0]   fold_word;
  logic [543:0] ship_data;
  logic [9:0]   cycle_count;
  logic         turn_valid;
  logic [4:0]   turn_index;
  logic [4:0]   turn_frame;
  logic         turn_lowpower;
  logic [45:0]  read_data_a;
  logic [45:0]  read_data_b;
  logic         read_valid_a;
  logic         read_valid_b;
  logic [127:0] anchor_mirror;
  logic [3:0]   delta_valid;
  logic [15:0]  delta_word;
  logic [135:0] delta_data;
  logic [1:0]   flip_valid;
  logic [11:0]  flip_address;
  logic [11:0]  flip_bit_a;
  logic [11:0]  flip_bit_b;
  logic [1:0]   flip_bit_b_valid;
  logic [3:0]   lane_commit;
  logic [3:0]   lane_correct;
  logic [3:0]   lane_withdraw;
  logic [7:0]   scan_out;

  fec_tile dut (
    .clk              (clk),
    .rst              (rst),
    .tile_id          (tile_id),
    .fold_enable      (fold_enable),
    .fold_data        (fold_data),
    .fold_valid       (fold_valid),
    .fold_word        (fold_word),
    .ship_data        (ship_data),
    .cycle_count      (cycle_count),
    .turn_valid       (turn_valid),
    .turn_index       (turn_index),
    .turn_frame       (turn_frame),
    .turn_lowpower    (turn_lowpower),
    .read_data_a      (read_data_a),
    .read_data_b      (read_data_b),
    .read_valid_a     (read_valid_a),
    .read_valid_b     (read_valid_b),
    .anchor_mirror    (anchor_mirror),
    .delta_valid      (delta_valid),
    .delta_word       (delta_word),
    .delta_data       (delta_data),
    .flip_valid       (flip_valid),
    .flip_address     (flip_address),
    .flip_bit_a       (flip_bit_a),
    .flip_bit_b       (flip_bit_b),
    .flip_bit_b_valid (flip_bit_b_valid),
    .lane_commit      (lane_commit),
    .lane_correct     (lane_correct),
    .lane_withdraw    (lane_withdraw),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  always #5 clk = ~clk;

  logic late_flips = 1'b0;

  // flip registers that miss their crossbar slot for 20 edges out of every 40
  always @(negedge clk) begin
    if (late_flips) begin
      if ($time % 400 < 200)
        force dut.flip_send_now = '0;
      else
        release dut.flip_send_now;
    end
  end

  int failures = 0;
  int checked = 0;
  int corrections = 0;
  int withdrawals = 0;

  task automatic compare(input string name, input logic [543:0] got, input logic [543:0] want, input int line);
    if (got !== want) begin
      failures++;
      if (failures <= 20)
        $display("FAIL line %0d %s: got %0h want %0h", line, name, got, want);
    end
  endtask

  initial begin
    string path;
    int tile;
    int corrupt;
    logic unknown_idle;
    int handle;
    int line;
    int count;
    logic         e_rst;
    logic         e_fold_valid;
    logic [4:0]   e_fold_word;
    logic [127:0] e_fold_data;
    logic [9:0]   e_cycle;
    logic         e_turn_valid;
    logic [4:0]   e_turn_index;
    logic [4:0]   e_turn_frame;
    logic         e_lowpower;
    logic [45:0]  e_data_a;
    logic [45:0]  e_data_b;
    logic         e_valid_a;
    logic         e_valid_b;
    logic [127:0] e_mirror;
    logic [3:0]   x_commit;
    logic [3:0]   x_correct;
    logic [3:0]   x_withdraw;
    logic [3:0]   x_delta_valid;
    logic [15:0]  x_delta_word;
    logic [135:0] x_delta_data;
    logic [1:0]   x_flip_valid;
    logic [11:0]  x_flip_address;
    logic [11:0]  x_bit_a;
    logic [11:0]  x_bit_b;
    logic [1:0]   x_bit_b_valid;
    logic [543:0] x_ship;

    tile = 0;
    corrupt = -1;
    void'($value$plusargs("tile=%d", tile));
    void'($value$plusargs("corrupt=%d", corrupt));
    unknown_idle = $test$plusargs("unknown_idle");
    tile_id = 3'(tile);
    if ($value$plusargs("break=%s", path)) begin
      case (path)
        "usable": force dut.slot_usable = 8'hff;
        "reserved": begin
          force dut.slot_usable = 8'hff;
          force dut.next_usable = 1'b1;
          force dut.bank_send_now = {4{dut.u_schedule.next_slot}};
        end
        "banks": force dut.need_bank = '0;
        "flips": force dut.flip_ok = '1;
        "pending": force dut.bank_ok = '1;
        "late": late_flips = 1'b1;
        default: $fatal(1, "unknown +break=%s", path);
      endcase
    end
    fold_enable = (tile < 4);
    if (!$value$plusargs("trace=%s", path))
      $fatal(1, "no +trace=FILE");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);

    line = 0;
    while (!$feof(handle)) begin
      count = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                      e_rst, e_fold_valid, e_fold_word, e_fold_data, e_cycle, e_turn_valid, e_turn_index,
                      e_turn_frame, e_lowpower, e_data_a, e_data_b, e_valid_a, e_valid_b, e_mirror,
                      x_commit, x_correct, x_withdraw, x_delta_valid, x_delta_word, x_delta_data,
                      x_flip_valid, x_flip_address, x_bit_a, x_bit_b, x_bit_b_valid, x_ship);
      if (count != 26)
        break;

      // inputs for the cycle before this edge
      rst = e_rst;
      fold_valid = e_fold_valid;
      fold_word = e_fold_word;
      fold_data = fold_enable ? e_fold_data : 128'd0;
      cycle_count = e_cycle;
      turn_valid = e_turn_valid;
      turn_index = e_turn_index;
      turn_frame = e_turn_frame;
      turn_lowpower = e_lowpower;
      read_data_a = (corrupt >= 0 && line >= corrupt) ? e_data_a ^ 46'h4 : e_data_a;
      read_data_b = e_data_b;
      read_valid_a = e_valid_a;
      read_valid_b = e_valid_b;
      anchor_mirror = e_mirror;
      if (unknown_idle) begin
        if (!e_fold_valid) begin
          fold_data = 'x;
          fold_word = 'x;
        end
        if (!e_turn_valid) begin
          turn_index = 'x;
          turn_frame = 'x;
          turn_lowpower = 1'bx;
        end
        if (!e_turn_valid || !e_valid_a)
          read_data_a = 'x;
        if (!e_turn_valid || !e_valid_b)
          read_data_b = 'x;
      end
      @(posedge clk);
      #1;

      compare("lane_commit", 544'(lane_commit), 544'(x_commit), line);
      compare("lane_correct", 544'(lane_correct), 544'(x_correct), line);
      compare("lane_withdraw", 544'(lane_withdraw), 544'(x_withdraw), line);
      compare("delta_valid", 544'(delta_valid), 544'(x_delta_valid), line);
      compare("delta_word", 544'(delta_word), 544'(x_delta_word), line);
      compare("delta_data", 544'(delta_data), 544'(x_delta_data), line);
      compare("flip_valid", 544'(flip_valid), 544'(x_flip_valid), line);
      compare("flip_address", 544'(flip_address), 544'(x_flip_address), line);
      compare("flip_bit_a", 544'(flip_bit_a), 544'(x_bit_a), line);
      compare("flip_bit_b", 544'(flip_bit_b), 544'(x_bit_b), line);
      compare("flip_bit_b_valid", 544'(flip_bit_b_valid), 544'(x_bit_b_valid), line);
      compare("ship_data", ship_data, x_ship, line);
      compare("scan_out", 544'(scan_out), 544'd0, line);
      corrections += $countones(x_correct);
      withdrawals += $countones(x_withdraw);
      checked++;
      line++;
    end
    $fclose(handle);

    $display("tile %0d: %0d edges, %0d corrections, %0d withdrawals in the trace", tile, checked,
             corrections, withdrawals);
    $display("%0d passed, %0d failed", checked - failures, failures);
    if (failures != 0 || checked == 0)
      $fatal(1, "fec_tile_tb failed");
    $finish;
  end

endmodule

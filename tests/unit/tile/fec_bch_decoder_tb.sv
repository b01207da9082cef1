// Unit testbench of fec_bch_decoder against a brute-force decoder: every
// single error, every pair of errors, sampled triples and, with +exhaustive,
// all 2^17 entries. +corrupt=N flips one entry bit of pattern N at the DUT.
module fec_bch_decoder_tb;

  logic        clk = 1'b0;
  logic [16:0] entry = '0;
  logic        clean;
  logic        flip_a_valid;
  logic        flip_a_parity;
  logic [7:0]  flip_a_element;
  logic [7:0]  flip_a_position;
  logic        flip_b_valid;
  logic        flip_b_parity;
  logic [7:0]  flip_b_element;
  logic [7:0]  flip_b_position;
  logic [1:0]  flip_a_group_mod3;
  logic [1:0]  flip_b_group_mod3;

  fec_bch_decoder dut (
    .clk               (clk),
    .entry             (entry),
    .clean             (clean),
    .flip_a_valid      (flip_a_valid),
    .flip_a_parity     (flip_a_parity),
    .flip_a_element    (flip_a_element),
    .flip_a_position   (flip_a_position),
    .flip_b_valid      (flip_b_valid),
    .flip_b_parity     (flip_b_parity),
    .flip_b_element    (flip_b_element),
    .flip_b_position   (flip_b_position),
    .flip_a_group_mod3 (flip_a_group_mod3),
    .flip_b_group_mod3 (flip_b_group_mod3)
  );

  always #5 clk = ~clk;

  // Field tables
  int power_of [510];
  int log_of [256];

  function automatic void build_field();
    int value;
    value = 1;
    for (int n = 0; n < 255; n++) begin
      power_of[n] = value;
      power_of[n + 255] = value;
      log_of[value] = n;
      value = value << 1;
      if (value >= 256)
        value = value ^ 'h11d;
    end
    log_of[0] = -1;
  endfunction

  function automatic logic [16:0] delta_of(input int p);
    if (p == 255)
      return 17'h10000;
    return {1'b1, 8'(power_of[(3 * p) % 255]), 8'(power_of[p])};
  endfunction

  // Brute-force reference: outcome 0 clean, 1 correct, 2 uncorrectable
  function automatic void reference(input logic [16:0] value, output int outcome,
                                    output int count, output int first, output int second);
    int s1;
    int s3;
    int parity;
    s1 = value[7:0];
    s3 = value[15:8];
    parity = value[16];
    outcome = 2;
    count = 0;
    first = -1;
    second = -1;
    if (s1 == 0 && s3 == 0) begin
      if (parity == 0) begin
        outcome = 0;
      end else begin
        outcome = 1;
        count = 1;
        first = 255;
      end
      return;
    end
    if (s1 == 0)
      return;
    for (int p = 0; p < 255; p++) begin
      if (power_of[p] == s1 && power_of[(3 * p) % 255] == s3) begin
        outcome = 1;
        first = p;
        count = (parity == 1) ? 1 : 2;
        second = (parity == 1) ? -1 : 255;
        return;
      end
    end
    if (parity == 1)
      return;
    for (int p = 0; p < 255; p++) begin
      int other;
      other = s1 ^ power_of[p];
      if (other == 0)
        continue;
      if ((power_of[(3 * p) % 255] ^ power_of[(3 * log_of[other]) % 255]) == s3) begin
        outcome = 1;
        count = 2;
        first = p;
        second = log_of[other];
        return;
      end
    end
  endfunction

  int checked = 0;
  int failures = 0;
  int corrupt_pattern = -1;

  task automatic apply(input logic [16:0] value, input string name);
    int outcome;
    int count;
    int first;
    int second;
    int got_count;
    logic ok;
    entry = (checked == corrupt_pattern) ? value ^ 17'h00008 : value;
    @(posedge clk);
    #1;
    reference(value, outcome, count, first, second);
    got_count = int'(flip_a_valid) + int'(flip_b_valid);
    ok = 1'b1;
    if (clean != (outcome == 0))
      ok = 1'b0;
    if (outcome != 1 && (flip_a_valid || flip_b_valid))
      ok = 1'b0;
    if (outcome == 1) begin
      if (got_count != count || !flip_a_valid)
        ok = 1'b0;
      else if (count == 1 && int'(flip_a_position) != first)
        ok = 1'b0;
      else if (count == 2 && second == 255
               && (int'(flip_a_position) != first || int'(flip_b_position) != 255))
        ok = 1'b0;
      else if (count == 2 && second != 255
               && !((int'(flip_a_position) == first && int'(flip_b_position) == second)
                    || (int'(flip_a_position) == second && int'(flip_b_position) == first)))
        ok = 1'b0;
      if (flip_a_valid && (flip_a_parity != (flip_a_position == 8'hff)))
        ok = 1'b0;
      if (flip_b_valid && (flip_b_parity != (flip_b_position == 8'hff)))
        ok = 1'b0;
      if (flip_a_valid && !flip_a_parity && int'(flip_a_element) != power_of[flip_a_position])
        ok = 1'b0;
      if (flip_b_valid && !flip_b_parity && int'(flip_b_element) != power_of[flip_b_position])
        ok = 1'b0;
      if (flip_a_valid && int'(flip_a_group_mod3) != ((int'(flip_a_position) % 128) / 4) % 3)
        ok = 1'b0;
      if (flip_b_valid && int'(flip_b_group_mod3) != ((int'(flip_b_position) % 128) / 4) % 3)
        ok = 1'b0;
    end
    if (!ok) begin
      failures++;
      if (failures <= 10)
        $display("FAIL %s entry %05h: expected outcome %0d positions %0d %0d, got clean %0d a %0d:%0d b %0d:%0d",
                 name, value, outcome, first, second, clean, flip_a_valid, flip_a_position,
                 flip_b_valid, flip_b_position);
    end
    checked++;
  endtask

  initial begin
    int seed;
    logic [16:0] value;
    int a;
    int b;
    int c;
    build_field();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt_pattern));
    void'($urandom(seed));
    @(negedge clk);

    apply(17'd0, "clean");

    for (int p = 0; p < 256; p++)
      apply(delta_of(p), "single");

    for (int p = 0; p < 256; p++) begin
      for (int q = p + 1; q < 256; q++)
        apply(delta_of(p) ^ delta_of(q), "pair");
    end

    // triples, with position 255 in every fourth
    for (int n = 0; n < 20000; n++) begin
      a = $urandom_range(254);
      b = $urandom_range(254);
      c = (n % 4 == 0) ? 255 : $urandom_range(254);
      if (a == b || b == c || a == c)
        continue;
      apply(delta_of(a) ^ delta_of(b) ^ delta_of(c), "triple");
    end

    if ($test$plusargs("exhaustive")) begin
      for (int n = 0; n < (1 << 17); n++)
        apply(17'(n), "entry");
    end

    $display("%0d passed, %0d failed", checked - failures, failures);
    if (failures != 0)
      $fatal(1, "fec_bch_decoder_tb failed");
    $finish;
  end

endmodule

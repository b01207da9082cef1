// Component syndromes of a window, for the testbench's own data checks
package fec_code_pkg;

  typedef logic [511:0] word_t;
  typedef logic [16:0] entry_t;

  // GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] times_alpha(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  function automatic void position_delta(input int position, input logic [7:0] powers[255],
                                         output entry_t delta);
    if (position == 255)
      delta = 17'h10000;
    else
      delta = {1'b1, powers[(3 * position) % 255], powers[position]};
  endfunction

  // Entry of every component, from the bits of the window
  function automatic void window_entries(input word_t words[32], output entry_t entries[128]);
    logic [7:0] powers[255];
    entry_t row_delta[128];
    entry_t column_delta[128];
    entry_t diagonal_delta[128];
    logic [7:0] power;
    int r;
    int next;

    power = 8'h01;
    for (int p = 0; p < 255; p++) begin
      powers[p] = power;
      power = times_alpha(power);
    end

    // Row bit c of its owner, column bit 128 + r of the other
    for (int i = 0; i < 128; i++) begin
      position_delta(i, powers, row_delta[i]);
      position_delta(128 + i, powers, column_delta[i]);
      next = (i + 1) % 128;
      position_delta(128 + next, powers, diagonal_delta[i]);
      entries[i] = '0;
    end

    for (int w = 0; w < 32; w++) begin
      for (int s = 0; s < 4; s++) begin
        r = 4 * w + s;
        for (int c = 0; c < 128; c++) begin
          if (words[w][128 * s + c] === 1'b1) begin
            entries[r] ^= row_delta[c];
            if (r != c)
              entries[c] ^= column_delta[r];
            else
              entries[(r + 1) % 128] ^= diagonal_delta[r];
          end
        end
      end
    end
  endfunction

  function automatic bit window_is_codeword(input word_t words[32]);
    entry_t entries[128];
    window_entries(words, entries);
    foreach (entries[k])
      if (entries[k] != '0)
        return 1'b0;
    return 1'b1;
  endfunction

endpackage

// Unit testbench of the macro models and the two SRAM wrappers
module fec_sram_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANK = 0;
  localparam int CODEWORD = 1;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int seed = 1;

  logic        bank_read_enable;
  logic [4:0]  bank_read_address;
  logic [45:0] bank_read_data;
  logic        bank_write_enable;
  logic [4:0]  bank_write_address;
  logic [45:0] bank_write_data;
  logic [45:0] bank_write_mask;
  logic        bank_fail;

  logic        codeword_read_enable;
  logic [5:0]  codeword_read_address;
  logic [63:0] codeword_read_data;
  logic        codeword_write_enable;
  logic [5:0]  codeword_write_address;
  logic [63:0] codeword_write_data;
  logic [63:0] codeword_write_mask;
  logic        codeword_fail;

  logic        bist_active;
  logic [15:0] bist_command;

  fec_sram_32x46 u_bank (
    .clk           (clk),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .write_mask    (bank_write_mask),
    .bist_active   (bist_active),
    .bist_command  (bist_command),
    .bist_fail     (bank_fail)
  );

  fec_sram_64x64 u_codeword (
    .clk           (clk),
    .read_enable   (codeword_read_enable),
    .read_address  (codeword_read_address),
    .read_data     (codeword_read_data),
    .write_enable  (codeword_write_enable),
    .write_address (codeword_write_address),
    .write_data    (codeword_write_data),
    .write_mask    (codeword_write_mask),
    .bist_active   (bist_active),
    .bist_command  (bist_command),
    .bist_fail     (codeword_fail)
  );

  // Reference contents, kept from the writes the bench makes
  logic [63:0] bank_words [32];
  logic [63:0] codeword_words [64];

  function automatic logic [63:0] width_mask(int which);
    return which == BANK ? 64'h0000_3FFF_FFFF_FFFF : '1;
  endfunction

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  task automatic idle_inputs();
    bank_read_enable = 1'b0;
    bank_read_address = '0;
    bank_write_enable = 1'b0;
    bank_write_address = '0;
    bank_write_data = '0;
    bank_write_mask = '0;
    codeword_read_enable = 1'b0;
    codeword_read_address = '0;
    codeword_write_enable = 1'b0;
    codeword_write_address = '0;
    codeword_write_data = '0;
    codeword_write_mask = '0;
  endtask

  // Inputs change on the falling edge and are taken at the next rising edge
  task automatic next_edge();
    @(posedge clk);
    @(negedge clk);
  endtask

  function automatic logic [63:0] read_data_of(int which);
    return which == BANK ? {18'd0, bank_read_data} : codeword_read_data;
  endfunction

  task automatic drive_write(int which, int address, logic [63:0] data, logic [63:0] mask);
    if (which == BANK) begin
      bank_write_enable = 1'b1;
      bank_write_address = 5'(address);
      bank_write_data = data[45:0];
      bank_write_mask = mask[45:0];
      bank_words[address] = ((bank_words[address] & ~mask) | (data & mask)) & width_mask(BANK);
    end else begin
      codeword_write_enable = 1'b1;
      codeword_write_address = 6'(address);
      codeword_write_data = data;
      codeword_write_mask = mask;
      codeword_words[address] = (codeword_words[address] & ~mask) | (data & mask);
    end
  endtask

  task automatic drive_read(int which, int address);
    if (which == BANK) begin
      bank_read_enable = 1'b1;
      bank_read_address = 5'(address);
    end else begin
      codeword_read_enable = 1'b1;
      codeword_read_address = 6'(address);
    end
  endtask

  task automatic functional_read(int which, int address, output logic [63:0] data);
    drive_read(which, address);
    next_edge();
    idle_inputs();
    data = read_data_of(which);
  endtask

  function automatic logic [63:0] word_of(int which, int address);
    return which == BANK ? bank_words[address] : codeword_words[address];
  endfunction

  // Command word as the test access document gives it
  function automatic logic [15:0] command(int address, bit read, bit write, bit polarity, bit stripe,
                                          bit mask_stripe, bit mask_odd, bit clear);
    logic [15:0] word;
    word = '0;
    word[5:0] = 6'(address);
    word[6] = read;
    word[7] = write;
    word[8] = polarity;
    word[9] = stripe;
    word[10] = mask_stripe;
    word[11] = mask_odd;
    word[12] = clear;
    return word;
  endfunction

  function automatic logic [63:0] pattern(bit polarity, bit stripe);
    logic [63:0] word;
    for (int i = 0; i < 64; i++)
      word[i] = polarity ^ (stripe & (i % 2 == 1));
    return word;
  endfunction

  function automatic logic [63:0] mask_of(bit mask_stripe, bit mask_odd);
    logic [63:0] word;
    for (int i = 0; i < 64; i++)
      word[i] = !mask_stripe || ((i % 2 == 1) == mask_odd);
    return word;
  endfunction

  task automatic send_command(logic [15:0] word);
    bist_active = 1'b1;
    bist_command = word;
    next_edge();
  endtask

  task automatic end_commands();
    bist_active = 1'b0;
    bist_command = '0;
    next_edge();
  endtask

  task automatic fill_random(int which);
    int depth;
    depth = which == BANK ? 32 : 64;
    for (int address = 0; address < depth; address++) begin
      drive_write(which, address, {$urandom(), $urandom()}, '1);
      next_edge();
      idle_inputs();
    end
  endtask

  // Functional side
  task automatic test_functional(int which, string name);
    logic [63:0] data;
    logic [63:0] held;
    int depth;
    depth = which == BANK ? 32 : 64;
    fill_random(which);
    for (int address = 0; address < depth; address++) begin
      functional_read(which, address, data);
      check(data == word_of(which, address), $sformatf("%s word %0d reads back", name, address));
    end

    // Masked writes change only the masked bits
    for (int trial = 0; trial < 40; trial++) begin
      int address;
      address = $urandom_range(depth - 1);
      drive_write(which, address, {$urandom(), $urandom()}, {$urandom(), $urandom()});
      next_edge();
      idle_inputs();
      functional_read(which, address, data);
      check(data == word_of(which, address), $sformatf("%s masked write to word %0d", name, address));
    end

    // A read at the edge of a write to the same word returns the old word
    for (int trial = 0; trial < 8; trial++) begin
      int address;
      logic [63:0] old_word;
      address = $urandom_range(depth - 1);
      old_word = word_of(which, address);
      drive_read(which, address);
      drive_write(which, address, ~old_word, '1);
      next_edge();
      idle_inputs();
      data = read_data_of(which);
      check(data == old_word, $sformatf("%s read at the write edge of word %0d gives the old word", name, address));
      functional_read(which, address, data);
      check(data == word_of(which, address), $sformatf("%s word %0d holds the new word", name, address));
    end

    // With the read enable low the output holds
    held = read_data_of(which);
    drive_write(which, 3, ~word_of(which, 3), '1);
    next_edge();
    idle_inputs();
    repeat (3)
      next_edge();
    check(read_data_of(which) == held, $sformatf("%s read data holds while not read", name));
  endtask

  // Writes through the BIST side
  task automatic test_bist_writes(int which, string name);
    logic [63:0] data;
    int depth;
    depth = which == BANK ? 32 : 64;
    fill_random(which);
    for (int trial = 0; trial < 48; trial++) begin
      int address;
      bit polarity;
      bit stripe;
      bit mask_stripe;
      bit mask_odd;
      logic [63:0] mask;
      address = $urandom_range(depth - 1);
      polarity = 1'($urandom());
      stripe = 1'($urandom());
      mask_stripe = 1'($urandom());
      mask_odd = 1'($urandom());
      mask = mask_of(mask_stripe, mask_odd);
      send_command(command(address, 1'b0, 1'b1, polarity, stripe, mask_stripe, mask_odd, 1'b0));
      end_commands();
      if (which == BANK)
        bank_words[address] = ((bank_words[address] & ~mask) | (~pattern(polarity, stripe) & mask)) & width_mask(BANK);
      else
        codeword_words[address] = (codeword_words[address] & ~mask) | (~pattern(polarity, stripe) & mask);
      functional_read(which, address, data);
      check(data == word_of(which, address),
            $sformatf("%s BIST write p%0d s%0d m%0d%0d to word %0d", name, polarity, stripe, mask_stripe, mask_odd, address));
    end

    // Functional writes are ignored while BIST has the macro
    data = word_of(which, 5);
    bist_active = 1'b1;
    bist_command = '0;
    next_edge();
    drive_write(which, 5, ~data, '1);
    next_edge();
    idle_inputs();
    if (which == BANK)
      bank_words[5] = data;
    else
      codeword_words[5] = data;
    end_commands();
    functional_read(which, 5, data);
    check(data == word_of(which, 5), $sformatf("%s ignores functional writes during BIST", name));
  endtask

  // Compare, sticky flag and clear
  task automatic test_compare(int which, string name);
    logic [63:0] data;
    bit fail;
    int set_edge;
    int depth;
    depth = which == BANK ? 32 : 64;

    // Known contents: word a holds the pattern of (a mod 4)
    for (int address = 0; address < depth; address++) begin
      drive_write(which, address, pattern(address % 2 == 1, address % 4 >= 2), '1);
      next_edge();
      idle_inputs();
    end

    send_command(command(0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1));
    end_commands();
    next_edge();
    fail = which == BANK ? bank_fail : codeword_fail;
    check(fail == 1'b0, $sformatf("%s clear command clears the fail flag", name));

    // Matching reads keep the flag low
    for (int address = 0; address < depth; address++)
      send_command(command(address, 1'b1, 1'b0, address % 2 == 1, address % 4 >= 2, 1'b0, 1'b0, 1'b0));
    end_commands();
    next_edge();
    fail = which == BANK ? bank_fail : codeword_fail;
    check(fail == 1'b0, $sformatf("%s matching reads leave the fail flag low", name));

    // BIST reads reach the functional read data unchanged
    send_command(command(6, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0));
    end_commands();
    check(read_data_of(which) == word_of(which, 6), $sformatf("%s BIST read data is seen on read_data", name));

    // One wrong bit sets the flag two edges after the wrapper takes the read
    set_edge = -1;
    bist_active = 1'b1;
    bist_command = command(9, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    next_edge();
    bist_command = '0;
    for (int edge_count = 0; edge_count < 4; edge_count++) begin
      fail = which == BANK ? bank_fail : codeword_fail;
      if (fail && set_edge < 0)
        set_edge = edge_count;
      next_edge();
    end
    bist_active = 1'b0;
    check(set_edge == 2, $sformatf("%s mismatch sets the fail flag at the second edge (seen at %0d)", name, set_edge));

    // The flag is sticky until the next clear
    repeat (5)
      send_command(command(0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0));
    end_commands();
    next_edge();
    fail = which == BANK ? bank_fail : codeword_fail;
    check(fail == 1'b1, $sformatf("%s fail flag is sticky", name));
    send_command(command(0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1));
    end_commands();
    fail = which == BANK ? bank_fail : codeword_fail;
    check(fail == 1'b0, $sformatf("%s fail flag clears one edge after the clear command", name));

    // A single flipped bit in any position is seen
    for (int trial = 0; trial < 12; trial++) begin
      int address;
      int bit_index;
      address = $urandom_range(depth - 1);
      bit_index = $urandom_range(which == BANK ? 45 : 63);
      data = word_of(which, address);
      data[bit_index] = ~data[bit_index];
      drive_write(which, address, data, '1);
      next_edge();
      idle_inputs();
      send_command(command(0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1));
      send_command(command(address, 1'b1, 1'b0, address % 2 == 1, address % 4 >= 2, 1'b0, 1'b0, 1'b0));
      end_commands();
      next_edge();
      fail = which == BANK ? bank_fail : codeword_fail;
      check(fail == 1'b1, $sformatf("%s flipped bit %0d of word %0d is seen", name, bit_index, address));
      drive_write(which, address, pattern(address % 2 == 1, address % 4 >= 2), '1);
      next_edge();
      idle_inputs();
    end
  endtask

  // The 32-word bank takes no part above address 31
  task automatic test_bank_range();
    logic [63:0] data;
    fill_random(BANK);
    send_command(command(0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1));
    for (int address = 32; address < 64; address++)
      send_command(command(address, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0));
    end_commands();
    next_edge();
    check(bank_fail == 1'b0, "bank ignores reads above word 31");
    for (int address = 0; address < 32; address++) begin
      functional_read(BANK, address, data);
      check(data == word_of(BANK, address), $sformatf("bank word %0d is not written by address %0d", address, address + 32));
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    idle_inputs();
    bist_active = 1'b0;
    bist_command = '0;
    repeat (3)
      next_edge();

    test_functional(BANK, "bank");
    test_functional(CODEWORD, "codeword");
    test_bist_writes(BANK, "bank");
    test_bist_writes(CODEWORD, "codeword");
    test_compare(BANK, "bank");
    test_compare(CODEWORD, "codeword");
    test_bank_range();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "fec_sram_tb failed");
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "fec_sram_tb watchdog");
  end
endmodule

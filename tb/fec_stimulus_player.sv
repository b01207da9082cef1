// West port, reset and supply status, one table line per core_clk edge
module fec_stimulus_player (
  input  logic         core_clk,
  input  int           edge_number,
  output logic         rst_n,
  output logic         in_valid,
  output logic         in_sow,
  output logic         in_cfg,
  output logic         pwr_sw_good,
  output logic [511:0] in_data
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic         rst_n;
    logic         valid;
    logic         sow;
    logic         cfg;
    logic         supply_good;
    logic [511:0] data;
  } line_t;

  // Set by declaration, not by an initial block, which could run after the first start()
  line_t lines[$];
  bit    running = 1'b0;

  function automatic int line_count();
    return lines.size();
  endfunction

  // Table from a file: "rst_n in_valid in_sow in_cfg pwr_sw_good in_data"
  function automatic int load(string path);
    int    file;
    int    fields;
    int    number;
    string text;
    line_t entry;
    logic  reset_n;
    logic  valid;
    logic  sow;
    logic  cfg;
    logic  supply_good;
    logic [511:0] data;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("stimulus: cannot open %s", path);
      return -1;
    end
    number = 0;
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      number++;
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n" || text[0] == "\r")
        continue;
      fields = $sscanf(text, "%b %b %b %b %b %h", reset_n, valid, sow, cfg, supply_good, data);
      if (fields != 6) begin
        $display("stimulus: %s line %0d cannot be read", path, number);
        $fclose(file);
        return -1;
      end
      entry = '{reset_n, valid, sow, cfg, supply_good, data};
      lines.push_back(entry);
    end
    $fclose(file);
    return lines.size();
  endfunction

  // Generated lines, for runs without a table
  function automatic void append(logic reset_n, logic valid, logic sow, logic cfg,
                                 logic [511:0] data, int count = 1);
    line_t entry;
    entry.rst_n       = reset_n;
    entry.valid       = valid;
    entry.sow         = sow;
    entry.cfg         = cfg;
    entry.supply_good = 1'b1;
    entry.data        = data;
    repeat (count)
      lines.push_back(entry);
  endfunction

  function automatic void append_idle(int count);
    append(1'b1, 1'b0, 1'b0, 1'b0, '0, count);
  endfunction

  function automatic void append_reset(int count);
    append(1'b0, 1'b0, 1'b0, 1'b0, '0, count);
  endfunction

  function automatic void append_config(logic [511:0] data);
    append(1'b1, 1'b1, 1'b0, 1'b1, data);
    append_idle(31);
  endfunction

  function automatic void append_window(logic [511:0] words[32]);
    append(1'b1, 1'b1, 1'b1, 1'b0, words[0]);
    for (int w = 1; w < 32; w++)
      append(1'b1, 1'b1, 1'b0, 1'b0, words[w]);
  endfunction

  // Past the table the last reset and supply levels are held and the port is idle
  function automatic void drive(int number);
    line_t entry;
    if (lines.size() == 0)
      return;
    if (number < lines.size()) begin
      entry = lines[number];
    end else begin
      entry       = lines[lines.size() - 1];
      entry.valid = 1'b0;
      entry.sow   = 1'b0;
      entry.cfg   = 1'b0;
      entry.data  = '0;
    end
    rst_n       = entry.rst_n;
    in_valid    = entry.valid;
    in_sow      = entry.sow;
    in_cfg      = entry.cfg;
    pwr_sw_good = entry.supply_good;
    in_data     = entry.data;
  endfunction

  function automatic logic reset_level(int number);
    if (number < lines.size())
      return lines[number].rst_n;
    return lines[lines.size() - 1].rst_n;
  endfunction

  // A falling edge on rst_n at power-up, as a power-on reset gives, so that the
  // reset synchronizer's asynchronous clear acts before the first clock edge.
  task automatic start();
    rst_n = 1'b1;
    #0.1ns;
    running = 1'b1;
    drive(0);
  endtask

  // Line n + 1 goes on after edge n
  always @(negedge core_clk)
    if (running)
      drive(edge_number + 1);

endmodule

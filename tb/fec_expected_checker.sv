// East port and pwr_sw_req against expected.txt, cycle by cycle
module fec_expected_checker (
  input logic         strobe,
  input int           edge_number,
  input logic         judge,
  input logic         out_valid,
  input logic         out_sow,
  input logic         out_status,
  input logic         pwr_sw_req,
  input logic [511:0] out_data
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINT_LIMIT = 8;

  typedef struct packed {
    logic         compare;
    logic         valid;
    logic         sow;
    logic         status;
    logic         supply_request;
    logic [511:0] data;
  } line_t;

  // Set by declaration, not by an initial block, which could run after load()
  line_t lines[$];
  bit    loaded     = 1'b0;
  int    compared   = 0;
  int    mismatches = 0;

  function automatic int line_count();
    return lines.size();
  endfunction

  // One line per edge: "out_valid out_sow out_status pwr_sw_req out_data", or "-"
  function automatic int load(string path);
    int    file;
    int    fields;
    int    number;
    string text;
    line_t entry;
    logic  valid;
    logic  sow;
    logic  status;
    logic  supply_request;
    logic [511:0] data;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("expected: cannot open %s", path);
      return -1;
    end
    number = 0;
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      number++;
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n" || text[0] == "\r")
        continue;
      entry = '0;
      if (text[0] == "-") begin
        lines.push_back(entry);
        continue;
      end
      fields = $sscanf(text, "%b %b %b %b %h", valid, sow, status, supply_request, data);
      if (fields != 5) begin
        $display("expected: %s line %0d cannot be read", path, number);
        $fclose(file);
        return -1;
      end
      entry = '{1'b1, valid, sow, status, supply_request, data};
      lines.push_back(entry);
    end
    $fclose(file);
    loaded = 1'b1;
    return lines.size();
  endfunction

  function automatic int first_difference(logic [511:0] seen, logic [511:0] wanted);
    for (int i = 0; i < 512; i++)
      if (seen[i] !== wanted[i])
        return i;
    return -1;
  endfunction

  function automatic int bit_differences(logic [511:0] seen, logic [511:0] wanted);
    int count = 0;
    for (int i = 0; i < 512; i++)
      if (seen[i] !== wanted[i])
        count++;
    return count;
  endfunction

  always @(posedge strobe) begin
    line_t wanted;
    if (loaded && judge && edge_number >= 0 && edge_number < lines.size()) begin
      wanted = lines[edge_number];
      if (wanted.compare) begin
        compared++;
        if (out_valid !== wanted.valid || out_sow !== wanted.sow || out_status !== wanted.status
            || pwr_sw_req !== wanted.supply_request || out_data !== wanted.data) begin
          mismatches++;
          if (mismatches <= PRINT_LIMIT)
            $display("expected: cycle %0d: valid/sow/status/req %b%b%b%b, wanted %b%b%b%b, data %0d bits off (first bit %0d)",
                     edge_number, out_valid, out_sow, out_status, pwr_sw_req, wanted.valid,
                     wanted.sow, wanted.status, wanted.supply_request,
                     bit_differences(out_data, wanted.data), first_difference(out_data, wanted.data));
          if (mismatches == PRINT_LIMIT)
            $display("expected: further mismatches are counted, not printed");
        end
      end
    end
  end

endmodule

// Framing, latency, ring order, power sequence and status fields, judged at the ports
module fec_port_monitor (
  input  logic         core_clk,
  input  logic         strobe,
  input  int           edge_number,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_sow,
  input  logic         in_cfg,
  input  logic [511:0] in_data,
  input  logic         pwr_sw_good,
  input  logic         out_valid,
  input  logic         out_sow,
  input  logic         out_status,
  input  logic [511:0] out_data,
  input  logic         pwr_sw_req,
  output logic         judge
);
  timeunit 1ns;
  timeprecision 1ps;
  import fec_code_pkg::*;

  localparam int LATENCY     = 190;
  localparam int IDLE_EDGES  = 224;
  // full_windows_busy is a register that is 1 after edges X to X + 189, so the
  // sequencer samples its fall at X + 191.
  localparam int FULL_BUSY   = 191;
  localparam int HORIZON     = 512;
  localparam int SLOTS       = 8;
  localparam int PRINT_LIMIT = 8;
  localparam int MAX_FLIPS   = 256;

  localparam logic [7:0] OPCODE_MODE   = 8'h01;
  localparam logic [7:0] OPCODE_STATUS = 8'h02;
  localparam logic [7:0] OPCODE_CLEAR  = 8'h03;

  typedef enum logic [1:0] {
    EXPECT_ZERO,
    EXPECT_WORD,
    EXPECT_STATUS,
    EXPECT_ANY
  } expect_kind_t;

  fec_power_reference u_power ();

  // What the east port must carry after each edge
  expect_kind_t expect_kind[HORIZON];
  int           expect_slot[HORIZON];
  int           expect_word[HORIZON];
  logic         expect_request[HORIZON];

  // Windows in flight
  int           window_start[SLOTS];
  int           window_phase[SLOTS];
  logic         window_lowpower[SLOTS];
  logic [511:0] window_words[SLOTS][32];
  bit           window_clean[SLOTS];
  int           window_distance[SLOTS];
  int           windows_total;
  int           current_slot;
  int           last_expected;
  int           starts_waiting[$];
  int           slots_waiting[$];
  int           full_starts[$];

  // Status requests and what they must show
  int           request_edge[SLOTS];
  logic [31:0]  request_accepted[SLOTS];
  logic [31:0]  request_framing[SLOTS];
  logic [31:0]  request_faults[SLOTS];
  logic [2:0]   request_state[SLOTS];
  logic         request_active[SLOTS];
  logic         request_lowpower[SLOTS];
  bit           request_decode_known[SLOTS];
  logic [31:0]  request_commits[SLOTS];
  int           requests_total;

  // Reset synchronizer as the specification gives it
  int           low_samples;
  logic [1:0]   reset_history;
  bit           live;
  int           first_live_edge;

  // Frame grid
  int           cycle_counter;
  bit           ever_accepted;
  int           last_accept;
  bit           frame_window;

  // Counters, events added two edges after they happen
  logic [31:0]  accepted_count;
  logic [31:0]  framing_count;
  logic [31:0]  commit_count;
  logic [31:0]  fault_count;
  logic [1:0]   accepted_pipe;
  logic [1:0]   framing_pipe;
  int           commit_due[HORIZON];
  int           fault_due[HORIZON];
  int           clear_due;
  int           counted_from;
  logic         lowpower_request;
  int           mode_due;
  logic         mode_value;
  int           dirty_starts[$];

  // Results
  int           errors;
  int           windows_out;
  int           lowpower_windows;
  int           status_out;
  int           first_edge_accepts;
  int           framing_seen;
  int           power_faults;
  int           latency_min;
  int           latency_max;
  int           lowpower_latency_max;
  int           payload_words;
  int           payload_first;
  int           payload_last;
  int           decode_checks;

  initial begin
    judge                = 1'b0;
    windows_total        = 0;
    last_expected        = 0;
    current_slot         = 0;
    requests_total       = 0;
    low_samples          = 0;
    reset_history        = 2'b00;
    live                 = 1'b0;
    first_live_edge      = -1;
    errors               = 0;
    windows_out          = 0;
    lowpower_windows     = 0;
    status_out           = 0;
    first_edge_accepts   = 0;
    framing_seen         = 0;
    power_faults         = 0;
    latency_min          = 0;
    latency_max          = 0;
    lowpower_latency_max = 0;
    payload_words        = 0;
    payload_first        = -1;
    payload_last         = -1;
    decode_checks        = 0;
    for (int i = 0; i < HORIZON; i++) begin
      expect_kind[i]    = EXPECT_ANY;
      expect_slot[i]    = 0;
      expect_word[i]    = 0;
      expect_request[i] = 1'b1;
    end
    for (int s = 0; s < SLOTS; s++) begin
      window_start[s]         = 0;
      window_phase[s]         = 0;
      window_lowpower[s]      = 1'b0;
      window_clean[s]         = 1'b0;
      window_distance[s]      = 0;
      request_edge[s]         = -1;
      request_accepted[s]     = '0;
      request_framing[s]      = '0;
      request_faults[s]       = '0;
      request_state[s]        = '0;
      request_active[s]       = 1'b0;
      request_lowpower[s]     = 1'b0;
      request_decode_known[s] = 1'b0;
      request_commits[s]      = '0;
      for (int w = 0; w < 32; w++)
        window_words[s][w] = '0;
    end
    clear_state(0);
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("monitor: cycle %0d: %s", edge_number, text);
    if (errors == PRINT_LIMIT)
      $display("monitor: further errors are counted, not printed");
  endfunction

  // Everything that reset clears
  function automatic void clear_state(int at_edge);
    cycle_counter    = 0;
    ever_accepted    = 1'b0;
    last_accept      = 0;
    frame_window     = 1'b0;
    accepted_count   = '0;
    framing_count    = '0;
    commit_count     = '0;
    fault_count      = '0;
    accepted_pipe    = '0;
    framing_pipe     = '0;
    clear_due        = -1;
    counted_from     = at_edge;
    lowpower_request = 1'b0;
    mode_due         = -1;
    mode_value       = 1'b0;
    dirty_starts.delete();
    starts_waiting.delete();
    slots_waiting.delete();
    full_starts.delete();
    for (int i = 0; i < HORIZON; i++) begin
      commit_due[i] = 0;
      fault_due[i]  = 0;
    end
    for (int s = 0; s < SLOTS; s++)
      request_edge[s] = -1;
    u_power.reset();
  endfunction

  function automatic void expect_at(int at_edge, expect_kind_t kind, int slot, int word);
    if ((kind == EXPECT_WORD || kind == EXPECT_STATUS) && at_edge > last_expected)
      last_expected = at_edge;
    expect_kind[at_edge % HORIZON] = kind;
    expect_slot[at_edge % HORIZON] = slot;
    expect_word[at_edge % HORIZON] = word;
  endfunction

  // Input side

  function automatic void accept_window(int at_edge);
    current_slot = windows_total % SLOTS;
    windows_total++;
    window_start[current_slot]    = at_edge;
    window_phase[current_slot]    = (cycle_counter / 32) % 4;
    window_lowpower[current_slot] = u_power.lowpower_active;
    window_words[current_slot][0] = in_data;
    window_distance[current_slot] = 0;
    window_clean[current_slot]    = 1'b0;
    for (int w = 0; w < 32; w++)
      expect_at(at_edge + w + LATENCY, EXPECT_WORD, current_slot, w);
    starts_waiting.push_back(at_edge);
    slots_waiting.push_back(current_slot);
    if (!u_power.lowpower_active)
      full_starts.push_back(at_edge);
    frame_window     = 1'b1;
    accepted_pipe[0] = 1'b1;
    if (at_edge == first_live_edge)
      first_edge_accepts++;
  endfunction

  function automatic void accept_config(int at_edge);
    int slot;
    frame_window = 1'b0;
    if (at_edge == first_live_edge)
      first_edge_accepts++;
    case (in_data[7:0])
      OPCODE_MODE: begin
        mode_due   = at_edge + 1;
        mode_value = in_data[8];
      end
      OPCODE_STATUS: begin
        slot = requests_total % SLOTS;
        requests_total++;
        request_edge[slot] = at_edge;
        expect_at(at_edge + LATENCY, EXPECT_STATUS, slot, 0);
      end
      OPCODE_CLEAR:
        clear_due = at_edge + 2;
      default: ;
    endcase
  endfunction

  // A clean window commits every component at its first read: at E4 of turns 0 to 3 with
  // 32 lanes in full mode, of turns 0 to 7 with 16 lanes in low-power mode.
  function automatic void window_complete(int slot);
    word_t words[32];
    int    turns;
    int    commit_edge;
    for (int w = 0; w < 32; w++)
      words[w] = window_words[slot][w];
    window_clean[slot] = window_is_codeword(words);
    if (!window_clean[slot]) begin
      dirty_starts.push_back(window_start[slot]);
      return;
    end
    turns = window_lowpower[slot] ? 8 : 4;
    for (int i = 0; i < turns; i++) begin
      commit_edge = window_start[slot] + 42 + window_phase[slot] + 4 * i + 4;
      commit_due[(commit_edge + 2) % HORIZON] += 128 / turns;
    end
  endfunction

  function automatic void framing_error();
    framing_pipe[0] = 1'b1;
    framing_seen++;
  endfunction

  function automatic void sample_inputs(int at_edge, bit idle);
    int offset;
    offset = cycle_counter % 32;

    if (idle || offset == 0) begin
      frame_window = 1'b0;
      if (in_valid && in_sow && !in_cfg)
        accept_window(at_edge);
      else if (in_valid && in_cfg && !in_sow)
        accept_config(at_edge);
      else if (in_valid)
        framing_error();
    end else if (frame_window) begin
      window_words[current_slot][offset] = in_data;
      if (!in_valid || in_sow || in_cfg)
        framing_error();
      if (offset == 31)
        window_complete(current_slot);
    end else if (in_valid) begin
      framing_error();
    end
  endfunction

  // Power sequencer step, and the full-mode windows that a fall of the supply cuts
  function automatic void step_power(int at_edge);
    int in_flight;
    while (full_starts.size() > 0 && full_starts[0] + FULL_BUSY <= at_edge)
      void'(full_starts.pop_front());

    // The top registers frame_start, so the sequencer sees a frame's start one edge
    // after its first edge, and a change there applies from the next frame's window.
    u_power.step(pwr_sw_good === 1'b1, cycle_counter % 32 == 1, lowpower_request,
                 full_starts.size() > 0);

    if (u_power.supply_fell) begin
      in_flight = 0;
      foreach (full_starts[i]) begin
        if (full_starts[i] + LATENCY > at_edge) begin
          in_flight++;
          dirty_starts.push_back(full_starts[i]);
        end
      end
      if (u_power.power_fault) begin
        power_faults++;
        fault_due[(at_edge + 2) % HORIZON] += in_flight;
      end
    end
  endfunction

  // A window with errors makes decode events up to X + 184, and its RMWs can skip reads of
  // clean windows that start up to X + 182 and so move their commits as late as X + 357.
  function automatic bit decode_counts_known(int at_edge);
    foreach (dirty_starts[i])
      if (dirty_starts[i] + 42 <= at_edge && dirty_starts[i] + 360 > counted_from)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void update_counters(int at_edge);
    int index;
    index = at_edge % HORIZON;

    if (at_edge == clear_due) begin
      accepted_count = '0;
      framing_count  = '0;
      commit_count   = '0;
      fault_count    = '0;
      counted_from   = at_edge;
      clear_due      = -1;
    end else begin
      accepted_count += accepted_pipe[1];
      framing_count  += framing_pipe[1];
      commit_count   += commit_due[index];
      fault_count    += fault_due[index];
    end
    commit_due[index] = 0;
    fault_due[index]  = 0;
    accepted_pipe = {accepted_pipe[0], 1'b0};
    framing_pipe  = {framing_pipe[0], 1'b0};

    if (at_edge == mode_due) begin
      lowpower_request = mode_value;
      mode_due         = -1;
    end
  endfunction

  // The status word shows the state after the edge before it is registered
  function automatic void take_snapshots(int at_edge);
    for (int s = 0; s < SLOTS; s++) begin
      if (request_edge[s] >= 0 && request_edge[s] + LATENCY - 1 == at_edge) begin
        request_accepted[s]     = accepted_count;
        request_framing[s]      = framing_count;
        request_faults[s]       = fault_count;
        request_state[s]        = u_power.state;
        request_active[s]       = u_power.lowpower_active;
        request_lowpower[s]     = lowpower_request;
        request_commits[s]      = commit_count;
        request_decode_known[s] = decode_counts_known(at_edge);
        request_edge[s]         = -1;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    int at_edge;
    bit idle;
    at_edge = edge_number;

    if (rst_n !== 1'b1) begin
      low_samples++;
      if (low_samples >= 3)
        judge = 1'b1;
      if (live || low_samples == 1) begin
        // Outputs after this edge and the next one may still show the old data
        for (int i = 0; i < HORIZON; i++)
          expect_kind[i] = EXPECT_ZERO;
        expect_at(at_edge, EXPECT_ANY, 0, 0);
        expect_at(at_edge + 1, EXPECT_ANY, 0, 0);
      end
      live = 1'b0;
    end else begin
      low_samples = 0;
      if (!live && reset_history == 2'b11) begin
        live            = 1'b1;
        first_live_edge = at_edge;
      end
    end
    reset_history = {reset_history[0], rst_n === 1'b1};

    if (!live) begin
      clear_state(at_edge);
    end else begin
      if (in_valid === 1'bx || in_sow === 1'bx || in_cfg === 1'bx)
        fail("unknown level on in_valid, in_sow or in_cfg");
      idle = !ever_accepted || at_edge - last_accept > IDLE_EDGES;
      if (idle && in_valid && (in_sow ^ in_cfg))
        cycle_counter = 0;
      else
        cycle_counter = (cycle_counter + 1) % 768;
      if (in_valid && (in_sow ^ in_cfg) && (idle || cycle_counter % 32 == 0)) begin
        ever_accepted = 1'b1;
        last_accept   = at_edge;
      end

      step_power(at_edge);
      update_counters(at_edge);
      take_snapshots(at_edge);
      sample_inputs(at_edge, idle);
    end
    expect_request[at_edge % HORIZON] = u_power.supply_request;
  end

  // Output side

  function automatic int bit_differences(logic [511:0] seen, logic [511:0] wanted);
    int count = 0;
    for (int i = 0; i < 512; i++)
      if (seen[i] !== wanted[i])
        count++;
    return count;
  endfunction

  function automatic void check_word(int slot, int word);
    if (out_valid !== 1'b1 || out_sow !== (word == 0) || out_status !== 1'b0) begin
      fail($sformatf("word %0d of the window from cycle %0d: valid/sow/status %b%b%b",
                     word, window_start[slot], out_valid, out_sow, out_status));
      return;
    end
    if (window_clean[slot]) begin
      if (out_data !== window_words[slot][word])
        fail($sformatf("word %0d of the codeword window from cycle %0d changed in %0d bits",
                       word, window_start[slot],
                       bit_differences(out_data, window_words[slot][word])));
    end else begin
      window_distance[slot] += bit_differences(out_data, window_words[slot][word]);
      if (word == 31 && window_distance[slot] > MAX_FLIPS)
        fail($sformatf("window from cycle %0d left with %0d bits changed, more than one correction per component allows",
                       window_start[slot], window_distance[slot]));
    end
    if (word == 0) begin
      windows_out++;
      if (window_lowpower[slot])
        lowpower_windows++;
    end
  endfunction

  function automatic void check_status(int slot);
    logic [511:0] word;
    word = out_data;
    if (out_valid !== 1'b1 || out_sow !== 1'b0 || out_status !== 1'b1) begin
      fail($sformatf("status word: valid/sow/status %b%b%b", out_valid, out_sow, out_status));
      return;
    end
    status_out++;
    if (word[31:0] !== request_accepted[slot])
      fail($sformatf("status: windows accepted %0d, counted %0d", word[31:0], request_accepted[slot]));
    if (word[223:192] !== request_framing[slot])
      fail($sformatf("status: framing errors %0d, counted %0d", word[223:192], request_framing[slot]));
    if (word[255:224] !== request_faults[slot])
      fail($sformatf("status: power-fault windows %0d, counted %0d", word[255:224], request_faults[slot]));
    if (word[258:256] !== request_state[slot])
      fail($sformatf("status: power state %0d, sequence gives %0d", word[258:256], request_state[slot]));
    if (word[259] !== request_active[slot])
      fail($sformatf("status: lowpower_active %b, sequence gives %b", word[259], request_active[slot]));
    if (word[260] !== request_lowpower[slot])
      fail($sformatf("status: lowpower_request %b, requested %b", word[260], request_lowpower[slot]));
    if (word[511:261] !== '0)
      fail("status: bits 511 to 261 are not zero");
    if (request_decode_known[slot]) begin
      decode_checks++;
      if (word[63:32] !== '0 || word[95:64] !== '0 || word[159:128] !== '0 || word[191:160] !== '0)
        fail($sformatf("status: codeword windows only, yet failed %0d corrections %0d withdrawals %0d skipped %0d",
                       word[63:32], word[95:64], word[159:128], word[191:160]));
      if (word[127:96] !== request_commits[slot])
        fail($sformatf("status: commits %0d, codeword windows give %0d", word[127:96],
                       request_commits[slot]));
    end
  endfunction

  always @(posedge strobe) begin
    int at_edge;
    int index;
    at_edge = edge_number;
    index   = at_edge % HORIZON;

    if (judge && at_edge >= 0 && expect_kind[index] != EXPECT_ANY) begin
      case (expect_kind[index])
        EXPECT_ZERO:
          if (out_valid !== 1'b0 || out_sow !== 1'b0 || out_status !== 1'b0 || out_data !== '0)
            fail($sformatf("east port must be idle, valid/sow/status %b%b%b", out_valid, out_sow,
                           out_status));
        EXPECT_WORD:
          check_word(expect_slot[index], expect_word[index]);
        EXPECT_STATUS:
          check_status(expect_slot[index]);
        default: ;
      endcase

      if (pwr_sw_req !== expect_request[index])
        fail($sformatf("pwr_sw_req %b, the power sequence gives %b", pwr_sw_req,
                       expect_request[index]));

      // Latency and rate, measured apart from the prediction
      if (out_sow === 1'b1) begin
        if (starts_waiting.size() == 0) begin
          fail("out_sow without a window in flight");
        end else begin
          int latency;
          int slot;
          slot    = slots_waiting.pop_front();
          latency = at_edge - starts_waiting.pop_front();
          if (latency_max == 0 || latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          if (window_lowpower[slot] && latency > lowpower_latency_max)
            lowpower_latency_max = latency;
        end
      end
      if (out_valid === 1'b1 && out_status === 1'b0) begin
        payload_words++;
        if (payload_first < 0)
          payload_first = at_edge;
        payload_last = at_edge;
      end
    end
    expect_kind[index] = EXPECT_ZERO;
  end

  // Last edge with a window word or status word due
  function automatic int last_due_edge();
    return last_expected;
  endfunction

endmodule

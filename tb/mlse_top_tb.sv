// Anapaest-MLSE top-level testbench

module mlse_top_tb;

  localparam int WINDOW = 24;
  localparam int LANES = 26;
  localparam int RING_DEPTH = 9;
  localparam int RING_RESET_SETTLE = 6;
  localparam int RING_QUEUE = 4096;
  localparam int MAX_OPS = 4096;
  localparam int MAX_WORDS = 2048;
  localparam int MAX_EXPECT = 32768;
  localparam int MAX_SEGMENTS = 256;
  localparam int MAX_REPORTS = 20;
  localparam int MAX_ERRORS = 200;

  localparam logic [7:0] OP_ACCEPT = 8'h01;
  localparam logic [7:0] OP_DROP = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_POLL = 8'h12;
  localparam logic [7:0] OP_RAW = 8'h13;
  localparam logic [7:0] OP_SENT = 8'h14;
  localparam logic [7:0] OP_CORE_RESET = 8'h20;
  localparam logic [7:0] OP_RING_RESET = 8'h21;
  localparam logic [7:0] OP_DRAIN = 8'h30;
  localparam logic [7:0] OP_MEASURE = 8'h31;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam logic [3:0] KIND_SYMBOL = 4'd1;
  localparam logic [3:0] KIND_SEGMENT = 4'd2;
  localparam logic [3:0] KIND_END = 4'd15;
  localparam int CAUSE_CORE_RESET = 1;

  // Ports of the design
  logic core_clk;
  logic ring_clk;
  logic scan_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic eq_valid;
  logic [1023:0] eq_sample;
  logic eq_align_lock;
  logic [3:0] eq_align_phase;
  logic [25:0] fec_valid;
  logic [259:0] fec_data;
  logic [103:0] fec_min_rel;
  logic [103:0] fec_weak_idx;
  logic ring_in_valid;
  logic ring_in_sof;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_sof;
  logic [15:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  mlse_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .eq_valid       (eq_valid),
    .eq_sample      (eq_sample),
    .eq_align_lock  (eq_align_lock),
    .eq_align_phase (eq_align_phase),
    .fec_valid      (fec_valid),
    .fec_data       (fec_data),
    .fec_min_rel    (fec_min_rel),
    .fec_weak_idx   (fec_weak_idx),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  string run_name;
  int error_count;
  int report_count;
  bit run_loaded;
  bit run_finished;
  bit core_checks_on;
  bit ring_checks_on;
  event never_event;
  int op_index;
  logic [7:0] op_code;

  // Case files
  logic [31:0] info_mem [0:15];
  logic [95:0] op_mem [0:MAX_OPS-1];
  logic [1023:0] word_mem [0:MAX_WORDS-1];
  logic [79:0] expect_mem [0:MAX_EXPECT-1];
  int op_count;
  int word_lines;
  int expect_lines;
  int accept_total;
  bit exact_decisions;
  bit measure_run;

  // Expected stream, cut into segments
  int segment_count;
  int segment_first [0:MAX_SEGMENTS-1];
  int segment_length [0:MAX_SEGMENTS-1];
  int segment_cause [0:MAX_SEGMENTS-1];
  bit segment_prefix [0:MAX_SEGMENTS-1];
  int segment_received [0:MAX_SEGMENTS-1];
  int segment_declared [0:MAX_SEGMENTS-1];
  int symbol_count;
  logic [9:0] symbol_data [0:MAX_EXPECT-1];
  logic [9:0] symbol_sent [0:MAX_EXPECT-1];
  logic [3:0] symbol_min_rel [0:MAX_EXPECT-1];
  logic [3:0] symbol_weak_idx [0:MAX_EXPECT-1];
  logic [15:0] symbol_first_word [0:MAX_EXPECT-1];
  logic [15:0] symbol_last_word [0:MAX_EXPECT-1];
  bit symbol_dont_care [0:MAX_EXPECT-1];
  int symbol_arrival [0:MAX_EXPECT-1];

  // Words driven and symbols seen
  int word_next;
  int accepted_count;
  int accept_edge [0:MAX_WORDS-1];
  int word_out_edge [0:MAX_WORDS-1];
  int word_tail_edge [0:MAX_WORDS-1];
  int last_valid_edge;
  int current_segment;
  int received_total;
  int decision_errors;
  int previous_symbol;
  int previous_edge;
  int measure_first_word;
  int measure_end_word;

  // Cycle counters, advanced on the rising edges
  int core_cycle;
  int ring_cycle;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Clocks
  real core_period_ns;
  int core_high_ps;
  int core_low_ps;

  initial begin
    core_period_ns = 1.205;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("bench: core_clk period %0.3f ns", core_period_ns);
    end
    core_high_ps = $rtoi(core_period_ns * 500.0 + 0.5);
    core_low_ps = $rtoi(core_period_ns * 1000.0 + 0.5) - core_high_ps;
    core_clk = 1'b0;
    // The delays are set from the plusarg, so they cannot be checked statically.
    /* verilator lint_off ZERODLY */
    forever begin
      #(core_low_ps * 1ps) core_clk = 1'b1;
      #(core_high_ps * 1ps) core_clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  // At 1.205 ns every core edge falls on 0 or 2 ps modulo 5 ps. Starting the ring and scan clocks at 3 and 1 ps
  // modulo 5 ps keeps their edges off every core edge, so that no bench process races another.
  initial begin
    ring_clk = 1'b0;
    #3333ps;
    forever begin
      ring_clk = 1'b1;
      #5ns ring_clk = 1'b0;
      #5ns;
    end
  end

  initial begin
    scan_clk = 1'b0;
    #7771ps;
    forever begin
      scan_clk = 1'b1;
      #5ns scan_clk = 1'b0;
      #5ns;
    end
  end

  // Errors and the end of the run
  task automatic report(input string message);
    if (run_finished) begin
      return;
    end
    error_count++;
    if (report_count < MAX_REPORTS) begin
      $display("%s: ERROR at core cycle %0d: %s", run_name, core_cycle, message);
      report_count++;
    end
    if (error_count >= MAX_ERRORS) begin
      $display("%s: stopped after %0d errors", run_name, error_count);
      finish_run();
    end
  endtask

  // Nothing may print after the verdict, so the caller is held until the simulator stops
  task automatic finish_run();
    if (run_finished) begin
      @(never_event);
    end
    run_finished = 1'b1;
    $display("%s: %0d symbols checked, %0d words accepted, %0d errors", run_name, received_total,
             accepted_count, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
    @(never_event);
  endtask

  // Ring driver
  typedef struct packed {
    logic        valid;
    logic        sof;
    logic [15:0] data;
  } ring_word_t;

  localparam ring_word_t RING_IDLE = '0;

  ring_word_t queue_first [0:RING_QUEUE-1];
  ring_word_t queue_second [0:RING_QUEUE-1];
  bit queue_pair [0:RING_QUEUE-1];
  int queue_head;
  int queue_tail;
  int item_driven;
  bit item_last;
  ring_word_t ring_result [0:RING_QUEUE-1];
  int ring_done;

  function automatic ring_word_t ring_header(input logic [1:0] op, input logic bcast, input logic [3:0] hops,
                                             input logic [7:0] addr);
    ring_word_t word;
    word.valid = 1'b1;
    word.sof = 1'b1;
    word.data = {op, bcast, hops, 1'b0, addr};
    return word;
  endfunction

  function automatic ring_word_t ring_data(input logic [15:0] data);
    ring_word_t word;
    word.valid = 1'b1;
    word.sof = 1'b0;
    word.data = data;
    return word;
  endfunction

  // Queue a frame or a single word; returns the item's number
  function automatic int ring_push(input ring_word_t first, input ring_word_t second, input bit pair);
    int slot;
    slot = queue_tail % RING_QUEUE;
    queue_first[slot] = first;
    queue_second[slot] = second;
    queue_pair[slot] = pair;
    queue_tail++;
    return queue_tail - 1;
  endfunction

  // Count rising edges since the ring reset pin rose
  localparam int RING_RESET_END = 4;
  int ring_high_edges = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_high_edges <= 0;
    end else if (ring_high_edges < RING_RESET_END) begin
      ring_high_edges <= ring_high_edges + 1;
    end
  end

  // Drive a word at once, hold it through one rising edge, then go on at the falling edge
  task automatic ring_drive(input ring_word_t word, input int item, input bit last);
    ring_in_valid = word.valid;
    ring_in_sof = word.sof;
    ring_in_data = word.data;
    item_driven = item;
    item_last = last;
    @(posedge ring_clk);
    @(negedge ring_clk);
  endtask

  initial begin
    int slot;
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = 16'h0000;
    item_driven = -1;
    item_last = 1'b0;
    queue_head = 0;
    queue_tail = 0;
    forever begin
      if (queue_head == queue_tail) begin
        ring_in_valid = 1'b0;
        ring_in_sof = 1'b0;
        ring_in_data = 16'h0000;
        item_driven = -1;
        item_last = 1'b0;
        wait (queue_head != queue_tail);
      end
      // Hold the next header until the ring reset has ended: four rising edges with ring_rst_n high
      while (ring_high_edges < RING_RESET_END) begin
        ring_in_valid = 1'b0;
        ring_in_sof = 1'b0;
        ring_in_data = 16'h0000;
        item_driven = -1;
        item_last = 1'b0;
        @(negedge ring_clk);
      end
      slot = queue_head % RING_QUEUE;
      if (queue_pair[slot]) begin
        ring_drive(queue_first[slot], queue_head, 1'b0);
        ring_drive(queue_second[slot], queue_head, 1'b1);
      end else begin
        ring_drive(queue_first[slot], queue_head, 1'b1);
      end
      queue_head++;
    end
  end

  // Ring monitor: every word entering on a rising edge is expected on ring_out nine edges later
  typedef struct packed {
    ring_word_t  wanted;
    logic        capture;
    logic        loose;
    logic        last;
    logic [31:0] item;
  } ring_slot_t;

  ring_slot_t flight [0:RING_DEPTH-1];
  bit read_pending;
  int ring_reset_edges;

  // Reads that do not wait, checked when their data word comes back
  bit queued_read [0:RING_QUEUE-1];
  logic [3:0] queued_hops [0:RING_QUEUE-1];
  logic [7:0] queued_addr [0:RING_QUEUE-1];
  logic [15:0] queued_value [0:RING_QUEUE-1];
  logic [15:0] queued_mask [0:RING_QUEUE-1];
  int queued_checked;

  initial begin
    for (int i = 0; i < RING_DEPTH; i++) begin
      flight[i] = '0;
      flight[i].loose = 1'b1;
    end
    for (int i = 0; i < RING_QUEUE; i++) begin
      queued_read[i] = 1'b0;
    end
    read_pending = 1'b0;
    ring_reset_edges = 0;
    ring_done = 0;
    queued_checked = 0;
  end

  always @(posedge ring_clk) begin
    ring_slot_t slot;
    logic [3:0] hops;

    for (int i = RING_DEPTH - 1; i > 0; i--) begin
      flight[i] = flight[i-1];
    end

    slot = '0;
    slot.item = item_driven;
    slot.last = item_last;

    // Mark the words in flight when the ring reset pin falls
    if (ring_rst_n !== 1'b1) begin
      if (ring_reset_edges == 0) begin
        for (int i = 1; i < RING_DEPTH; i++) begin
          flight[i].loose = 1'b1;
        end
      end
      ring_reset_edges++;
      read_pending = 1'b0;
      slot.wanted = RING_IDLE;
      slot.loose = (ring_reset_edges <= RING_RESET_SETTLE);
      if (slot.loose && ring_in_valid) begin
        slot.wanted = ring_expect_word(ring_in_sof, ring_in_data, slot.capture);
      end
    end else begin
      ring_reset_edges = 0;
      if (ring_in_valid === 1'b1) begin
        slot.wanted = ring_expect_word(ring_in_sof, ring_in_data, slot.capture);
        if (ring_in_sof) begin
          hops = ring_in_data[12:9];
          read_pending = (ring_in_data[15:14] == 2'd2) && !ring_in_data[13] && (hops < 4'(RING_DEPTH));
        end else begin
          read_pending = 1'b0;
        end
      end else begin
        slot.wanted = RING_IDLE;
      end
    end

    flight[0] = slot;
  end

  // A header comes back with hops less nine; a taken read's data word comes back with the register's value
  function automatic ring_word_t ring_expect_word(input logic sof, input logic [15:0] data, output logic capture);
    ring_word_t word;
    word.valid = 1'b1;
    word.sof = sof;
    word.data = data;
    capture = 1'b0;
    if (sof) begin
      word.data[12:9] = data[12:9] - 4'(RING_DEPTH);
    end else begin
      capture = read_pending;
    end
    return word;
  endfunction

  always @(negedge ring_clk) begin
    ring_slot_t slot;
    ring_word_t got;
    bit match;
    string note;

    slot = flight[RING_DEPTH-1];
    got.valid = ring_out_valid;
    got.sof = ring_out_sof;
    got.data = ring_out_data;

    if (!slot.wanted.valid) begin
      match = (got === RING_IDLE);
    end else if (slot.capture) begin
      match = (got.valid === 1'b1) && (got.sof === 1'b0) && !$isunknown(got.data);
    end else begin
      match = (got === slot.wanted);
    end
    if (slot.loose && got === RING_IDLE) begin
      match = 1'b1;
    end
    if (!match && ring_checks_on) begin
      note = "";
      if (slot.capture) begin
        note = " (read data)";
      end
      report($sformatf("ring_out at ring cycle %0d: expected valid %b sof %b data %04h%s, got valid %b sof %b data %04h",
                       ring_cycle, slot.wanted.valid, slot.wanted.sof, slot.wanted.data, note, got.valid,
                       got.sof, got.data));
    end

    if (slot.last) begin
      ring_result[slot.item % RING_QUEUE] = got;
      ring_done = slot.item + 1;
      check_queued_read(slot.item % RING_QUEUE, got);
    end
  end

  task automatic check_queued_read(input int slot, input ring_word_t got);
    if (!queued_read[slot]) begin
      return;
    end
    queued_read[slot] = 1'b0;
    queued_checked++;
    if (got.valid !== 1'b1 || got.sof !== 1'b0
        || (got.data & queued_mask[slot]) !== (queued_value[slot] & queued_mask[slot])) begin
      report($sformatf("read of node %0d address %02h: expected %04h under mask %04h, got valid %b sof %b data %04h",
                       queued_hops[slot], queued_addr[slot], queued_value[slot], queued_mask[slot], got.valid,
                       got.sof, got.data));
    end
  endtask

  // Wait for an item to come back; returns what came back in place of its last word
  task automatic ring_wait(input int item, output ring_word_t got, output bit timed_out);
    int deadline;
    deadline = ring_cycle + 2 * (item - ring_done + 1) + RING_DEPTH + 16;
    wait (ring_done > item || ring_cycle >= deadline);
    timed_out = (ring_done <= item);
    got = ring_result[item % RING_QUEUE];
    if (timed_out) begin
      report($sformatf("ring item %0d did not come back by ring cycle %0d", item, deadline));
    end
  endtask

  // Core-side drive, one word per falling edge
  logic core_reset_change;
  logic core_reset_level;

  task automatic apply_core_reset();
    if (core_reset_change) begin
      core_rst_n = core_reset_level;
      core_reset_change = 1'b0;
      if (core_reset_level) begin
        $display("%s: core reset released at core cycle %0d", run_name, core_cycle);
        core_checks_on = 1'b1;
        enter_reset_segment();
      end else begin
        $display("%s: core reset asserted at core cycle %0d", run_name, core_cycle);
      end
    end
  endtask

  task automatic drive_core(input logic valid, input logic [1023:0] sample, input logic lock,
                            input logic [3:0] phase);
    @(negedge core_clk);
    apply_core_reset();
    eq_valid = valid;
    eq_sample = sample;
    eq_align_lock = lock;
    eq_align_phase = phase;
    if (valid) begin
      last_valid_edge = core_cycle + 1;
    end
  endtask

  task automatic drive_idle();
    drive_core(1'b0, '0, 1'b0, 4'd0);
  endtask

  // Symbol checker
  task automatic enter_reset_segment();
    int next;
    next = current_segment + 1;
    while (next < segment_count && segment_cause[next] != CAUSE_CORE_RESET) begin
      next++;
    end
    if (next >= segment_count) begin
      report($sformatf("core reset release with no segment left for it (segment %0d of %0d)",
                       current_segment, segment_count));
      return;
    end
    if (!segment_prefix[current_segment] && segment_received[current_segment] < segment_length[current_segment]) begin
      report($sformatf("segment %0d was cut by the core reset but is not marked as a prefix", current_segment));
    end
    current_segment = next;
    previous_symbol = -1;
  endtask

  task automatic check_symbol(input logic [9:0] data, input logic [3:0] min_rel, input logic [3:0] weak_idx,
                              input int lane, input int edge_index);
    int index;
    int first_word;
    int last_word;

    if (segment_received[current_segment] >= segment_length[current_segment]) begin
      if (current_segment + 1 < segment_count && segment_cause[current_segment + 1] != CAUSE_CORE_RESET) begin
        current_segment++;
        previous_symbol = -1;
      end else begin
        report($sformatf("symbol beyond the expected stream on lane %0d: data %03h min_rel %h weak_idx %h",
                         lane, data, min_rel, weak_idx));
        return;
      end
    end

    index = segment_first[current_segment] + segment_received[current_segment];
    segment_received[current_segment]++;
    received_total++;
    symbol_arrival[index] = edge_index;
    first_word = int'(symbol_first_word[index]);
    last_word = int'(symbol_last_word[index]);

    if (!symbol_dont_care[index]) begin
      if (data !== symbol_data[index] || min_rel !== symbol_min_rel[index] || weak_idx !== symbol_weak_idx[index]) begin
        report($sformatf("run %s symbol %0d (segment %0d, word %0d, lane %0d): expected data %03h min_rel %h weak_idx %h, got data %03h min_rel %h weak_idx %h",
                         run_name, index, current_segment, last_word, lane, symbol_data[index],
                         symbol_min_rel[index], symbol_weak_idx[index], data, min_rel, weak_idx));
      end
      if (data !== symbol_sent[index]) begin
        decision_errors++;
        if (exact_decisions) begin
          report($sformatf("run %s symbol %0d (word %0d, lane %0d): decided data %03h differs from the sent data %03h",
                           run_name, index, last_word, lane, data, symbol_sent[index]));
        end
      end
    end

    // Every symbol that ends in one word leaves in one cycle
    if (previous_symbol >= 0 && previous_symbol == index - 1) begin
      if (previous_edge == edge_index && symbol_last_word[previous_symbol] != symbol_last_word[index]) begin
        report($sformatf("symbols %0d and %0d end in words %0d and %0d but left in the same cycle",
                         previous_symbol, index, symbol_last_word[previous_symbol], last_word));
      end
      if (previous_edge != edge_index && symbol_last_word[previous_symbol] == symbol_last_word[index]) begin
        report($sformatf("the symbols of word %0d left in two cycles (symbols %0d and %0d)", last_word,
                         previous_symbol, index));
      end
    end
    previous_symbol = index;
    previous_edge = edge_index;

    if (last_word < MAX_WORDS && word_out_edge[last_word] < 0) begin
      word_out_edge[last_word] = edge_index;
    end
    if (first_word < MAX_WORDS) begin
      word_tail_edge[first_word] = edge_index;
    end
  endtask

  // Collect the RS symbols, sampled on the falling edge: they are at the ports on the next rising edge
  always @(negedge core_clk) begin
    int lanes;
    if (core_checks_on && run_loaded && !$isunknown(fec_valid)) begin
      lanes = $countones(fec_valid);
      for (int k = 0; k < lanes; k++) begin
        check_symbol(fec_data[10*k +: 10], fec_min_rel[4*k +: 4], fec_weak_idx[4*k +: 4], k, core_cycle + 1);
      end
    end
  end

  // Steady traffic window
  // It opens at the first core edge that samples a word while symbols leave, so that every pipeline stage holds
  // a valid word, and closes at the first edge after it that lacks either. The power harness takes the same
  // two events, so its window and the figures printed here are one.
  localparam int FULL_LOAD_CYCLES = 1000;

  event traffic_window_opens;
  event traffic_window_closes;
  bit traffic_window_open;
  bit traffic_window_done;
  realtime traffic_from_ns;
  realtime traffic_to_ns;
  int traffic_cycles;

  initial begin
    traffic_window_open = 1'b0;
    traffic_window_done = 1'b0;
    traffic_cycles = 0;
  end

  always @(posedge core_clk) begin
    bit busy;
    busy = (eq_valid === 1'b1) && (fec_valid[0] === 1'b1);
    if (core_checks_on && run_loaded && !traffic_window_done && core_rst_n === 1'b1) begin
      if (!traffic_window_open && busy) begin
        traffic_window_open = 1'b1;
        traffic_from_ns = $realtime;
        traffic_cycles = 1;
        if (measure_run) begin
          $display("FIGURE full_load_from_ns %0.3f", traffic_from_ns);
        end
        -> traffic_window_opens;
      end else if (traffic_window_open && busy) begin
        traffic_cycles++;
      end else if (traffic_window_open) begin
        traffic_window_done = 1'b1;
        traffic_to_ns = $realtime;
        $display("%s: steady traffic from %0.3f ns to %0.3f ns, %0d core cycles", run_name, traffic_from_ns,
                 traffic_to_ns, traffic_cycles);
        if (measure_run) begin
          $display("FIGURE full_load_to_ns %0.3f", traffic_to_ns);
          $display("FIGURE full_load_cycles %0d", traffic_cycles);
        end
        -> traffic_window_closes;
      end
    end
  end

  // Output invariants
  logic [259:0] lane_bits;
  logic [103:0] lane_nibbles;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_bits[10*k +: 10] = {10{fec_valid[k]}};
      lane_nibbles[4*k +: 4] = {4{fec_valid[k]}};
    end
  end

  fec_valid_thermometer: assert property (@(posedge core_clk) disable iff (!core_checks_on)
      (fec_valid & (fec_valid + 26'd1)) == 26'd0)
    else begin
      error_count++;
      $error("%s: fec_valid %07h is not a thermometer code", run_name, $sampled(fec_valid));
    end

  fec_idle_lanes_zero: assert property (@(posedge core_clk) disable iff (!core_checks_on)
      (fec_data & ~lane_bits) == '0 && (fec_min_rel & ~lane_nibbles) == '0 && (fec_weak_idx & ~lane_nibbles) == '0)
    else begin
      error_count++;
      $error("%s: a lane that is not valid is not zero: fec_valid %07h fec_data %065h fec_min_rel %026h fec_weak_idx %026h",
             run_name, $sampled(fec_valid), $sampled(fec_data), $sampled(fec_min_rel), $sampled(fec_weak_idx));
    end

  // Allow the synchronizer and the reset pipeline before the valid outputs must clear
  int core_reset_cycles;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_cycles <= core_reset_cycles + 1;
    end else begin
      core_reset_cycles <= 0;
    end
  end

  fec_quiet_in_reset: assert property (@(posedge core_clk) disable iff (!core_checks_on)
      core_reset_cycles >= 8 |-> fec_valid == '0)
    else begin
      error_count++;
      $error("%s: fec_valid %07h while the core reset is asserted", run_name, $sampled(fec_valid));
    end

  fec_known: assert property (@(posedge core_clk) disable iff (!core_checks_on)
      !$isunknown({fec_valid, fec_data, fec_min_rel, fec_weak_idx}))
    else begin
      error_count++;
      $error("%s: an fec output is unknown after reset", run_name);
    end

  ring_idle_zero: assert property (@(posedge ring_clk) disable iff (!ring_checks_on)
      !ring_out_valid |-> (!ring_out_sof && ring_out_data == 16'h0000))
    else begin
      error_count++;
      $error("%s: an idle ring_out word is not zero", run_name);
    end

  ring_known: assert property (@(posedge ring_clk) disable iff (!ring_checks_on)
      !$isunknown({ring_out_valid, ring_out_sof, ring_out_data}))
    else begin
      error_count++;
      $error("%s: a ring output is unknown after reset", run_name);
    end

  // Case loading
  task automatic load_run();
    string folder;
    int symbol_index;
    logic [79:0] line;

    folder = {"tests/cases/", run_name, "/"};
    for (int i = 0; i < 16; i++) begin
      info_mem[i] = '0;
    end
    $readmemh({folder, "info.hex"}, info_mem);
    if (info_mem[0] !== 32'd1) begin
      report($sformatf("%sinfo.hex is missing or not format 1", folder));
      finish_run();
    end
    if (info_mem[1] != 32'(WINDOW)) begin
      report($sformatf("the run was generated for WINDOW %0d, the bench has %0d", info_mem[1], WINDOW));
      finish_run();
    end
    op_count = int'(info_mem[2]);
    word_lines = int'(info_mem[3]);
    expect_lines = int'(info_mem[4]);
    exact_decisions = info_mem[5][0];
    measure_run = info_mem[5][1];
    accept_total = int'(info_mem[6]);
    if (op_count > MAX_OPS || word_lines > MAX_WORDS || expect_lines > MAX_EXPECT) begin
      report("the run's files are larger than the bench holds");
      finish_run();
    end

    $readmemh({folder, "ops.hex"}, op_mem);
    if (word_lines > 0) begin
      $readmemh({folder, "words.hex"}, word_mem);
    end
    $readmemh({folder, "expect.hex"}, expect_mem);

    // Cut the expected stream into segments
    segment_count = 0;
    symbol_count = 0;
    for (int i = 0; i < expect_lines; i++) begin
      line = expect_mem[i];
      if (line[79:76] == KIND_END) begin
        break;
      end else if (line[79:76] == KIND_SEGMENT) begin
        if (segment_count >= MAX_SEGMENTS) begin
          report("too many segments in expect.hex");
          finish_run();
        end
        segment_first[segment_count] = symbol_count;
        segment_length[segment_count] = 0;
        segment_cause[segment_count] = int'(line[71:56]);
        segment_prefix[segment_count] = line[72];
        segment_received[segment_count] = 0;
        segment_declared[segment_count] = int'(line[15:0]);
        segment_count++;
      end else if (line[79:76] == KIND_SYMBOL && segment_count > 0) begin
        symbol_index = symbol_count;
        symbol_dont_care[symbol_index] = line[72];
        symbol_first_word[symbol_index] = line[71:56];
        symbol_last_word[symbol_index] = line[55:40];
        symbol_sent[symbol_index] = line[37:28];
        symbol_data[symbol_index] = line[25:16];
        symbol_min_rel[symbol_index] = line[7:4];
        symbol_weak_idx[symbol_index] = line[3:0];
        symbol_arrival[symbol_index] = -1;
        segment_length[segment_count - 1]++;
        symbol_count++;
      end else begin
        report($sformatf("expect.hex line %0d has an unknown kind %0d", i, line[79:76]));
        finish_run();
      end
    end
    for (int s = 0; s < segment_count; s++) begin
      if (segment_length[s] != segment_declared[s]) begin
        report($sformatf("segment %0d holds %0d symbol lines, its header says %0d", s, segment_length[s],
                         segment_declared[s]));
      end
    end
    if (symbol_count != int'(info_mem[7]) || segment_count == 0) begin
      report($sformatf("expect.hex holds %0d symbols in %0d segments, info.hex says %0d symbols", symbol_count,
                       segment_count, info_mem[7]));
      finish_run();
    end

    for (int w = 0; w < MAX_WORDS; w++) begin
      accept_edge[w] = -1;
      word_out_edge[w] = -1;
      word_tail_edge[w] = -1;
    end
    $display("%s: %0d operations, %0d words, %0d symbols in %0d segments", run_name, op_count, word_lines,
             symbol_count, segment_count);
  endtask

  // Watchdog, sized from the operation list
  int watchdog_cycles;

  task automatic size_watchdog();
    logic [95:0] op;
    longint cycles;
    cycles = 4000;
    for (int i = 0; i < op_count; i++) begin
      op = op_mem[i];
      case (op[95:88])
        OP_ACCEPT, OP_DROP: cycles += 1;
        OP_IDLE, OP_DRAIN, OP_END: cycles += longint'(op[15:0]) + 2;
        OP_POLL: cycles += (longint'(op[15:0]) + 1) * 160;
        default: cycles += 200;
      endcase
    end
    watchdog_cycles = int'(cycles);
  endtask

  always @(posedge core_clk) begin
    if (run_loaded && core_cycle > watchdog_cycles) begin
      report($sformatf("watchdog: %0d core cycles, stuck in operation %0d (opcode %02h)", core_cycle, op_index,
                       op_code));
      finish_run();
    end
  end

  // Operations
  task automatic do_ring_op(input logic [95:0] op);
    logic [7:0] flags;
    logic [3:0] hops;
    logic [7:0] addr;
    logic [15:0] data;
    logic [15:0] value;
    logic [15:0] mask;
    int item;
    int reads;
    ring_word_t got;
    ring_word_t raw;
    bit timed_out;
    bit wait_back;

    flags = op[87:80];
    hops = op[75:72];
    addr = op[71:64];
    data = op[63:48];
    value = op[47:32];
    mask = op[31:16];

    // Let a pending core reset change meet this access
    if (core_reset_change) begin
      apply_core_reset();
    end

    case (op[95:88])
      OP_WRITE: begin
        if (op_index == 0 || op_mem[op_index - 1][95:88] != OP_WRITE) begin
          $display("%s: writing registers, first node %0d address %02h", run_name, hops, addr);
        end
        item = ring_push(ring_header(2'd1, flags[0], hops, addr), ring_data(data), 1'b1);
        wait_back = !flags[1];
        if (wait_back) begin
          drive_idle();
          ring_wait(item, got, timed_out);
          if (!timed_out && got !== ring_data(data)) begin
            report($sformatf("write of %04h to node %0d address %02h came back as valid %b sof %b data %04h",
                             data, hops, addr, got.valid, got.sof, got.data));
          end
        end
      end
      OP_READ: begin
        item = ring_push(ring_header(2'd2, flags[0], hops, addr), ring_data(data), 1'b1);
        if (flags[1]) begin
          if (op_index == 0 || op_mem[op_index - 1][95:88] != OP_READ || !op_mem[op_index - 1][81]) begin
            $display("%s: reading registers without waiting, first node %0d address %02h", run_name, hops, addr);
          end
          queued_read[item % RING_QUEUE] = 1'b1;
          queued_hops[item % RING_QUEUE] = hops;
          queued_addr[item % RING_QUEUE] = addr;
          queued_value[item % RING_QUEUE] = value;
          queued_mask[item % RING_QUEUE] = mask;
          return;
        end
        drive_idle();
        ring_wait(item, got, timed_out);
        if (!timed_out && (got.valid !== 1'b1 || got.sof !== 1'b0 || (got.data & mask) !== (value & mask))) begin
          report($sformatf("read of node %0d address %02h: expected %04h under mask %04h, got valid %b sof %b data %04h",
                           hops, addr, value, mask, got.valid, got.sof, got.data));
        end else if (!timed_out) begin
          $display("%s: node %0d address %02h reads %04h", run_name, hops, addr, got.data);
        end
      end
      OP_POLL: begin
        reads = 0;
        do begin
          item = ring_push(ring_header(2'd2, 1'b0, hops, addr), ring_data(16'h0000), 1'b1);
          if (reads == 0) begin
            drive_idle();
          end
          ring_wait(item, got, timed_out);
          reads++;
        end while (!timed_out && reads < int'(op[15:0]) &&
                   !(got.valid === 1'b1 && got.sof === 1'b0 && (got.data & mask) === (value & mask)));
        if (!timed_out && got.valid === 1'b1 && got.sof === 1'b0 && (got.data & mask) === (value & mask)) begin
          $display("%s: node %0d address %02h reads %04h after %0d reads", run_name, hops, addr, got.data, reads);
        end else if (!timed_out) begin
          report($sformatf("poll of node %0d address %02h for %04h under mask %04h: still %04h after %0d reads",
                           hops, addr, value, mask, got.data, reads));
        end
      end
      OP_RAW: begin
        raw.valid = !flags[3];
        raw.sof = flags[2];
        raw.data = data;
        item = ring_push(raw, RING_IDLE, 1'b0);
      end
      default: ;
    endcase
  endtask

  task automatic do_drain(input int segment, input int limit);
    int deadline;
    drive_idle();
    deadline = core_cycle + limit;
    $display("%s: draining segment %0d", run_name, segment);
    if (segment >= segment_count) begin
      report($sformatf("drain of segment %0d, which expect.hex does not have", segment));
      return;
    end
    while (segment_received[segment] < segment_length[segment] && core_cycle < deadline) begin
      @(posedge core_clk);
    end
    if (segment_received[segment] < segment_length[segment]) begin
      report($sformatf("segment %0d: %0d of %0d symbols after %0d cycles", segment, segment_received[segment],
                       segment_length[segment], limit));
    end
  endtask

  function automatic bit stream_complete();
    for (int s = 0; s < segment_count; s++) begin
      if (!segment_prefix[s] && segment_received[s] < segment_length[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic do_end(input int limit);
    int deadline;
    ring_word_t got;
    bit timed_out;

    drive_idle();
    deadline = core_cycle + limit;
    $display("%s: draining at core cycle %0d", run_name, core_cycle);
    while (!(stream_complete() && core_cycle >= last_valid_edge + WINDOW + 32) && core_cycle < deadline) begin
      @(posedge core_clk);
    end
    if (queue_tail > 0) begin
      ring_wait(queue_tail - 1, got, timed_out);
    end

    for (int s = 0; s < segment_count; s++) begin
      if (!segment_prefix[s] && segment_received[s] < segment_length[s]) begin
        report($sformatf("segment %0d: %0d of %0d symbols arrived; the first missing is symbol %0d (word %0d)", s,
                         segment_received[s], segment_length[s], segment_first[s] + segment_received[s],
                         symbol_last_word[segment_first[s] + segment_received[s]]));
      end
    end
    if (accepted_count != accept_total || word_next > word_lines) begin
      report($sformatf("%0d words accepted and %0d lines taken, info.hex gives %0d and %0d", accepted_count,
                       word_next, accept_total, word_lines));
    end
    if (queued_checked > 0) begin
      $display("%s: %0d reads checked without waiting", run_name, queued_checked);
    end
    if (!exact_decisions) begin
      $display("%s: %0d decision errors among the checked symbols", run_name, decision_errors);
    end
    if (measure_run) begin
      report_figures();
    end
  endtask

  // Throughput over the marked words and the worst latency in continuous traffic
  task automatic report_figures();
    int first_word;
    int last_word;
    int first_edge;
    int last_edge;
    int symbols;
    int worst;
    int latency;
    int worst_word;
    real per_cycle;

    // Count whole periods of five full-rate words (exactly 128 RS symbols each), leaving out the first marked
    // word because it aligns the gearbox and drops the bits before its phase
    first_word = measure_first_word + 1;
    last_word = first_word + 5 * ((measure_end_word - first_word) / 5) - 1;
    if (measure_first_word < 0 || last_word < first_word) begin
      report($sformatf("no throughput interval of five words or more was marked (words %0d to %0d)",
                       measure_first_word, measure_end_word - 1));
      return;
    end
    first_edge = word_out_edge[first_word];
    last_edge = word_out_edge[last_word];
    if (first_edge < 0 || last_edge < first_edge) begin
      report($sformatf("the symbols of words %0d to %0d did not arrive", first_word, last_word));
      return;
    end
    symbols = 0;
    for (int i = 0; i < symbol_count; i++) begin
      if (symbol_arrival[i] >= first_edge && symbol_arrival[i] <= last_edge) begin
        symbols++;
      end
    end
    per_cycle = real'(symbols) * 5.0 / real'(last_edge - first_edge + 1);
    $display("%s: %0d RS symbols in %0d cycles from words %0d to %0d", run_name, symbols,
             last_edge - first_edge + 1, first_word, last_word);

    worst = -1;
    worst_word = -1;
    for (int w = 0; w + 1 < accepted_count && w + 1 < MAX_WORDS; w++) begin
      if (accept_edge[w + 1] == accept_edge[w] + 1 && word_tail_edge[w] >= 0) begin
        latency = word_tail_edge[w] - accept_edge[w];
        if (latency > worst) begin
          worst = latency;
          worst_word = w;
        end
      end
    end
    if (worst < 0) begin
      report("no word in continuous traffic to measure latency on");
      return;
    end
    $display("%s: worst latency at word %0d", run_name, worst_word);
    $display("FIGURE symbols_per_cycle %0.2f", per_cycle);
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE window_symbols %0d", WINDOW);
    if (per_cycle < 127.5) begin
      report($sformatf("%0.2f symbols per cycle is below 127.5", per_cycle));
    end
    if (worst > WINDOW + 14) begin
      report($sformatf("latency of %0d cycles is above WINDOW + 14 = %0d", worst, WINDOW + 14));
    end
    if (!traffic_window_done) begin
      report("the steady full-load window never closed");
    end else if (traffic_cycles < FULL_LOAD_CYCLES) begin
      report($sformatf("the steady full-load window lasts %0d core cycles, fewer than %0d", traffic_cycles,
                       FULL_LOAD_CYCLES));
    end
  endtask

  // A ring reset that the pin holds for exactly one rising ring edge, while the operations go on
  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    $display("%s: ring reset pulse at ring cycle %0d", run_name, ring_cycle);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Operation interpreter
  initial begin
    logic [95:0] op;
    logic [7:0] flags;

    error_count = 0;
    report_count = 0;
    run_finished = 1'b0;
    run_loaded = 1'b0;
    op_index = -1;
    op_code = 8'h00;
    core_cycle = 0;
    ring_cycle = 0;
    core_reset_cycles = 0;
    word_next = 0;
    accepted_count = 0;
    last_valid_edge = 0;
    current_segment = 0;
    received_total = 0;
    decision_errors = 0;
    previous_symbol = -1;
    previous_edge = -1;
    measure_first_word = -1;
    measure_end_word = -1;
    watchdog_cycles = 0;
    core_checks_on = 1'b0;
    ring_checks_on = 1'b0;
    core_reset_change = 1'b0;
    core_reset_level = 1'b0;

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    eq_valid = 1'b0;
    eq_sample = '0;
    eq_align_lock = 1'b0;
    eq_align_phase = 4'd0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "none";
      report("no +test=NAME given");
      finish_run();
    end
    $display("%s: loading tests/cases/%s", run_name, run_name);
    load_run();
    size_watchdog();
    run_loaded = 1'b1;

    // Reset both domains together for twelve ring cycles, so that the reset reaches every node before release
    repeat (100) drive_idle();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_checks_on = 1'b1;
    ring_checks_on = 1'b1;
    $display("%s: both resets released at core cycle %0d", run_name, core_cycle);
    repeat (24) @(posedge ring_clk);

    for (op_index = 0; op_index < op_count; op_index++) begin
      op = op_mem[op_index];
      op_code = op[95:88];
      flags = op[87:80];
      case (op_code)
        OP_ACCEPT, OP_DROP: begin
          if (op_index == 0 || op_mem[op_index - 1][95:88] != op_code
              || (op_code == OP_DROP && op_mem[op_index - 1][81] != flags[1])) begin
            if (op_code == OP_ACCEPT) begin
              $display("%s: driving words from word %0d, lock %b phase %0d", run_name, accepted_count, flags[0],
                       op[75:72]);
            end else if (flags[1]) begin
              $display("%s: driving words that may be accepted, lock %b", run_name, flags[0]);
            end else begin
              $display("%s: driving words that must be dropped, lock %b", run_name, flags[0]);
            end
          end
          if (word_next >= word_lines) begin
            report($sformatf("operation %0d needs word %0d, words.hex has %0d", op_index, word_next, word_lines));
            finish_run();
          end
          drive_core(1'b1, word_mem[word_next], flags[0], op[75:72]);
          word_next++;
          if (op_code == OP_ACCEPT) begin
            if (accepted_count < MAX_WORDS) begin
              accept_edge[accepted_count] = core_cycle + 1;
            end
            accepted_count++;
            if (accepted_count % 256 == 0) begin
              $display("%s: %0d words accepted, %0d symbols checked", run_name, accepted_count, received_total);
            end
          end
        end
        OP_IDLE: begin
          for (int i = 0; i < int'(op[15:0]); i++) begin
            drive_core(1'b0, {128{op[71:64]}}, flags[0], op[75:72]);
          end
        end
        OP_WRITE, OP_READ, OP_POLL, OP_RAW: do_ring_op(op);
        OP_CORE_RESET: begin
          core_reset_change = 1'b1;
          core_reset_level = !flags[0];
        end
        OP_RING_RESET: begin
          if (flags[1]) begin
            fork
              ring_reset_pulse();
            join_none
          end else begin
            ring_rst_n = !flags[0];
            if (flags[0]) begin
              $display("%s: ring reset asserted at ring cycle %0d", run_name, ring_cycle);
            end else begin
              $display("%s: ring reset released at ring cycle %0d", run_name, ring_cycle);
            end
          end
        end
        OP_SENT: begin
          drive_idle();
          wait (queue_head == queue_tail);
          $display("%s: every ring word sent by ring cycle %0d, core cycle %0d", run_name, ring_cycle, core_cycle);
        end
        OP_DRAIN: do_drain(int'(op[63:48]), int'(op[15:0]));
        OP_MEASURE: begin
          if (flags[0]) begin
            measure_first_word = accepted_count;
            $display("%s: throughput interval starts at word %0d", run_name, accepted_count);
          end else begin
            measure_end_word = accepted_count;
            $display("%s: throughput interval ends at word %0d", run_name, accepted_count);
          end
        end
        OP_END: begin
          do_end(int'(op[15:0]));
          finish_run();
        end
        default: begin
          report($sformatf("operation %0d has an unknown opcode %02h", op_index, op_code));
          finish_run();
        end
      endcase
    end
    report("ops.hex ended without END");
    finish_run();
  end

endmodule

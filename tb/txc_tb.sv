`timescale 1ns/1ps

module txc_tb;
  import txc_model_pkg::*;

  // register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_COAL_COUNT = 12'h008;
  localparam bit [11:0] ADDR_COAL_TIMER = 12'h00C;
  localparam bit [11:0] ADDR_RSVD_DROPS = 12'h010;
  localparam bit [11:0] ADDR_BIST_FAIL0 = 12'h020;
  localparam bit [11:0] ADDR_BIST_FAIL1 = 12'h024;
  localparam bit [31:0] ID_VALUE = 32'h54584301;

  localparam int CLEAR_CYCLES = 128;
  localparam int REG_TIMEOUT_CYCLES = 400;
  localparam real SPECIFIED_CORE_PERIOD = 1.176;

  // clocks
  real core_period = 1.176;
  real reg_period = 8.0;
  logic clk = 0;
  logic reg_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk = ~clk;
  end

  // the register clock starts at an odd phase against the core clock
  real reg_stretch = 0.0;

  initial begin
    #3.3;
    forever begin
      #(reg_period / 2.0) reg_clk = ~reg_clk;
      if (!reg_clk && reg_stretch > 0.0) begin
        #(reg_stretch);
        reg_stretch = 0.0;
      end
    end
  end

  // design
  logic         rst_n = 0;
  logic         reg_rst_n = 0;
  logic         cpl_valid [4];
  logic         cpl_ready [4];
  logic [47:0]  cpl_data [4];
  logic         upd_valid;
  logic         upd_ready = 0;
  logic [127:0] upd_data;
  logic         reg_req = 0;
  logic         reg_ack;
  logic         reg_write = 0;
  logic [11:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic [31:0]  reg_rdata;
  logic [19:0]  scan_out;
  logic         mbist_en = 0;
  logic         mbist_done;
  logic         mbist_fail;

  initial begin
    for (int p = 0; p < 4; p++) begin
      cpl_valid[p] = 0;
      cpl_data[p] = 0;
      taken[p] = 0;
    end
  end

  txc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .cpl0_valid (cpl_valid[0]),
    .cpl0_ready (cpl_ready[0]),
    .cpl0_data  (cpl_data[0]),
    .cpl1_valid (cpl_valid[1]),
    .cpl1_ready (cpl_ready[1]),
    .cpl1_data  (cpl_data[1]),
    .cpl2_valid (cpl_valid[2]),
    .cpl2_ready (cpl_ready[2]),
    .cpl2_data  (cpl_data[2]),
    .cpl3_valid (cpl_valid[3]),
    .cpl3_ready (cpl_ready[3]),
    .cpl3_data  (cpl_data[3]),
    .upd_valid  (upd_valid),
    .upd_ready  (upd_ready),
    .upd_data   (upd_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'b0),
    .scan_out   (scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // a slice of its own, driven by the bench through the slice ports; its clock runs only while a test uses it
  logic        single_on;
  logic        single_clk;
  logic        single_rst_n = 0;
  logic        single_in0_valid = 0;
  logic [34:0] single_in0_data = 0;
  logic        single_in1_valid = 0;
  logic [34:0] single_in1_data = 0;
  logic [1:0]  single_in_credit;
  logic        single_rcl_valid;
  logic        single_rcl_ready = 0;
  logic [31:0] single_rcl_data;
  logic        single_cfg_valid = 0;
  logic [2:0]  single_cfg_addr = 0;
  logic [31:0] single_cfg_rdata;
  logic        single_init_done;
  logic        single_bist_en = 0;
  logic        single_bist_we = 0;
  logic [6:0]  single_bist_addr = 0;
  logic        single_bist_wdata = 0;
  logic [6:0]  single_bist_fail;
  logic [7:0]  single_scan_out;

  assign single_clk = clk & single_on;

  // Every run resets the slice with its clock running and then stops the clock. The sign-off of the slice reads
  // the first slice's reset in the bench, which is this one, and a reset held for the whole run would fail there.
  initial begin
    single_on = 1;
    repeat (8) @(negedge clk);
    single_on = 0;
    @(negedge clk);
    single_rst_n = 1;
  end

  txc_slice single_slice (
    .clk           (single_clk),
    .rst_n         (single_rst_n),
    .clk_en        (single_on),
    .in0_valid     (single_in0_valid),
    .in0_data      (single_in0_data),
    .in1_valid     (single_in1_valid),
    .in1_data      (single_in1_data),
    .in_credit     (single_in_credit),
    .rcl_valid     (single_rcl_valid),
    .rcl_ready     (single_rcl_ready),
    .rcl_data      (single_rcl_data),
    .cfg_valid     (single_cfg_valid),
    .cfg_write     (1'b0),
    .cfg_addr      (single_cfg_addr),
    .cfg_rdata     (single_cfg_rdata),
    .cfg_init_done (single_init_done),
    .bist_en       (single_bist_en),
    .bist_we       (single_bist_we),
    .bist_re       (1'b0),
    .bist_addr     (single_bist_addr),
    .bist_wdata    (single_bist_wdata),
    .bist_cmp      (1'b0),
    .bist_exp      (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (single_bist_fail),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'b0),
    .scan_out      (single_scan_out)
  );

  txc_model model = new();

  // verdict
  int    errors = 0;
  string test_name = "workload";
  string sweep_case = "";
  string first_error = "";

  // the first errors tell the story, and a broken design would otherwise run into every time-out
  function automatic void fail(string text);
    if (finished) begin
      return;
    end
    errors++;
    if (sweep_case != "") begin
      text = {sweep_case, ": ", text};
    end
    if (first_error == "") begin
      first_error = text;
    end
    $display("ERROR at %0t ns, cycle %0d: %s", $time, cycle, text);
    if (errors >= 25) begin
      $display("INFO stopped after %0d errors", errors);
      finish_bench();
    end
  endfunction

  function automatic void note(string text);
    $display("INFO at %0t ns, cycle %0d: %s", $time, cycle, text);
  endfunction

  bit finished = 0;

  function automatic void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("INFO %0d core cycles, %0d records accepted, %0d completions and %0d issues accepted by the model", cycle,
             records_accepted, model.completions_accepted, model.issues_accepted);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("INFO %0d errors, the first: %s", errors, first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // random numbers of the bench's own, so that a seed gives the same stimulus in every simulator
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return limit == 0 ? 0 : int'((random_state >> 11) % limit);
  endfunction

  // records
  function automatic bit [47:0] issue_record(bit [9:0] queue, bit [9:0] buffer, bit [15:0] slot);
    return {2'd0, queue, buffer, 10'd0, slot};
  endfunction

  function automatic bit [47:0] completion_record(bit [9:0] queue, bit [9:0] buffer);
    return {2'd1, queue, buffer, 10'd0, 16'(random_below(65536))};
  endfunction

  // core clock domain state
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  typedef struct {
    bit        idle;
    int        cycles;
    bit [47:0] record;
    int        intended;
  } item_t;

  typedef struct {
    bit [9:0]  queue;
    bit [9:0]  buffer;
    bit [15:0] slot;
  } descriptor_t;

  typedef struct {
    bit [9:0]  queue;
    bit [15:0] head;
    longint    presented;
  } update_t;

  item_t       pending [4][$];
  item_t       offered [4];
  longint      accept_edge [4];
  longint      first_accept [4];
  bit          taken [4];
  int          port_accepts [4] = '{0, 0, 0, 0};
  longint      completion_edge [8][1024];
  longint      records_accepted = 0;
  longint      completions_seen = 0;
  longint      issues_seen = 0;
  bit          checking = 0;
  int          core_reset_request = 0;
  longint      reset_fall_cycle = -1000;
  longint      reset_rise_cycle = -1000;
  realtime     reset_rise_time = 0;
  bit          mbist_request = 0;
  longint      mbist_change_cycle = 0;

  // update stream state
  int          ready_percent = 100;
  bit          beat_held = 0;
  bit [127:0]  beat_data;
  longint      beat_presented;
  update_t     update_log [$];
  longint      beats_transferred = 0;

  // core domain process at every falling edge: what is driven now is judged with the outputs seen now,
  // since both stand until the next rising edge, where the transfer happens
  always @(negedge clk) begin
    if (core_reset_request > 0) begin
      if (rst_n) begin
        core_reset_fall();
      end
      rst_n = 0;
      core_reset_request--;
    end else if (!rst_n && checking) begin
      rst_n = 1;
      reset_rise_cycle = cycle;
      reset_rise_time = $realtime;
    end
    if (mbist_request != mbist_en) begin
      mbist_en = mbist_request;
      mbist_change_cycle = cycle;
    end

    upd_ready = checking && rst_n && random_below(100) < ready_percent;
    if (checking) begin
      watch_resets();
      if (rst_n) begin
        watch_updates();
        if (stuck_limit > 0 && cycle % 64 == 0) begin
          watch_stuck();
        end
        for (int p = 0; p < 4; p++) begin
          if (taken[p]) begin
            cpl_valid[p] = 0;
            taken[p] = 0;
          end
          if (!cpl_valid[p]) begin
            offer(p);
          end
          if (cpl_valid[p] && cpl_ready[p]) begin
            take(p);
          end
        end
      end
    end
  end

  // a completed slot at a queue's head must reach the update stream within stuck_limit cycles
  int stuck_limit = 4000;
  bit stuck_reported [1024];

  longint longest_wait = 0;

  function automatic void watch_stuck();
    longint since;
    for (int q = 0; q < 1024; q++) begin
      since = model.waiting_since(q);
      if (since >= 0 && cycle - since > longest_wait) begin
        longest_wait = cycle - since;
      end
      if (since >= 0 && cycle - since > stuck_limit && !stuck_reported[q]) begin
        stuck_reported[q] = 1;
        fail($sformatf("queue %0d: slot %0d completed at edge %0d, and no update has moved the head past it since", q,
                       model.reported[q], since));
      end
    end
  endfunction

  function automatic void core_reset_fall();
    reset_fall_cycle = cycle;
    model.reset();
    generator_reset();
    for (int p = 0; p < 4; p++) begin
      cpl_valid[p] = 0;
      taken[p] = 0;
      pending[p].delete();
      first_accept[p] = -1;
    end
    beat_held = 0;
    update_log.delete();
  endfunction

  // every reset and BIST rule on the port handshakes
  function automatic void watch_resets();
    bit any_ready = 0;
    for (int p = 0; p < 4; p++) begin
      any_ready |= cpl_ready[p];
    end
    if (!rst_n && cycle >= reset_fall_cycle + 4) begin
      if (any_ready) begin
        fail("cplN_ready is high while rst_n is low");
      end
      if (upd_valid) begin
        fail("upd_valid is high while rst_n is low");
      end
    end
    if (rst_n && cycle <= reset_rise_cycle + CLEAR_CYCLES && any_ready) begin
      fail($sformatf("cplN_ready is high %0d cycles after rst_n rose, before the memory clear can have finished",
                     cycle - reset_rise_cycle));
    end
    if (mbist_en && cycle >= mbist_change_cycle + 4 && any_ready) begin
      fail("cplN_ready is high while mbist_en is high");
    end
  endfunction

  function automatic void watch_updates();
    bit [31:0] word;
    bit        ended;
    string     problem;

    if (!upd_valid) begin
      if (beat_held) begin
        fail("upd_valid fell before its beat was transferred");
      end
      beat_held = 0;
      return;
    end
    if (beat_held && upd_data != beat_data) begin
      fail($sformatf("held beat changed from %h to %h", beat_data, upd_data));
    end
    if (!beat_held) begin
      beat_presented = cycle;
      ended = 0;
      for (int i = 0; i < 4; i++) begin
        word = upd_data[32 * i +: 32];
        if (word[31] && ended) begin
          fail($sformatf("beat %h has a valid word after an empty one", upd_data));
        end
        if (!word[31] && word != 0) begin
          fail($sformatf("beat %h has an unused word that is not zero", upd_data));
        end
        if (word[30:26] != 0) begin
          fail($sformatf("beat %h has nonzero bits 30:26", upd_data));
        end
        ended |= !word[31];
      end
      if (!upd_data[31]) begin
        fail($sformatf("beat %h holds no update", upd_data));
      end
    end
    beat_held = 1;
    beat_data = upd_data;
    if (!upd_ready) begin
      return;
    end

    // transferred at the coming edge
    beat_held = 0;
    beats_transferred++;
    for (int i = 0; i < 4; i++) begin
      word = upd_data[32 * i +: 32];
      if (word[31]) begin
        problem = model.update(word[25:16], word[15:0]);
        if (problem != "") begin
          fail(problem);
        end
        update_log.push_back('{queue: word[25:16], head: word[15:0], presented: beat_presented});
      end
    end
  endfunction

  function automatic void take(int p);
    outcome_e outcome;
    longint   edge_number = cycle + 1;
    item_t    item = offered[p];

    taken[p] = 1;
    port_accepts[p]++;
    outcome = model.accept(p, item.record, edge_number);
    accept_edge[p] = edge_number;
    if (first_accept[p] < 0) begin
      first_accept[p] = edge_number;
    end
    if (item.record[47:46] == 1) begin
      completion_edge[slice_of(item.record[45:36])][item.record[35:26]] = edge_number;
    end
    if (item.intended < 0 && item.record[47:46] == 1) begin
      shared_outcomes[outcome] = shared_outcomes.exists(outcome) ? shared_outcomes[outcome] + 1 : 1;
    end
    if (outcome == UNPREDICTABLE) begin
      fail({"bench stimulus outside the model's reach: ", model.reason});
    end else if (item.intended >= 0 && outcome != outcome_e'(item.intended)) begin
      fail($sformatf("bench stimulus on port %0d meant %s but the model gives %s for record %h", p,
                     model.outcome_name(outcome_e'(item.intended)), model.outcome_name(outcome), item.record));
    end
    if (!model.is_reserved(item.record)) begin
      records_accepted++;
      if (item.record[46]) begin
        completions_seen++;
      end else begin
        issues_seen++;
      end
    end
  endfunction

  function automatic void offer(int p);
    item_t item;
    while (pending[p].size() > 0 && pending[p][0].idle && pending[p][0].cycles <= 0) begin
      void'(pending[p].pop_front());
    end
    if (pending[p].size() > 0) begin
      if (pending[p][0].idle) begin
        pending[p][0].cycles--;
        return;
      end
      item = pending[p].pop_front();
    end else if (!generate_record(p, item)) begin
      return;
    end
    offered[p] = item;
    cpl_data[p] = item.record;
    cpl_valid[p] = 1;
  endfunction

  // generator of issues and completions
  int          generator_queues [$];
  bit          generator_on = 0;
  bit          generator_draining = 0;
  int          generator_max_outstanding = 48;
  int          generator_min_outstanding = 8;
  int          generator_reorder = 8;
  int          generator_adjacent_percent = 0;
  int          generator_error_percent = 0;
  bit [15:0]   next_slot [1024];
  descriptor_t outstanding [4][$];
  int          free_buffers [32][$];
  bit          want_issue [4];

  // second and third buffers on issued slots, for the doubles test
  typedef struct {
    descriptor_t descriptor;
    int          port;
    int          distance;
  } late_t;

  int          generator_double_percent = 0;
  int          generator_swap_percent = 0;
  int          generator_jump_percent = 0;
  bit [15:0]   fill_slots [1024][$];
  int          fills_left = 0;
  int          fill_queues [$];
  int          jumps_issued = 0;
  bit          double_queue [1024];
  int          shared_slot [bit [25:0]];
  late_t       late_doubles [$];
  descriptor_t never_doubles [$];
  int          extras_issued = 0;
  int          thirds_issued = 0;
  int          swaps_issued = 0;
  int          late_sent [4] = '{0, 0, 0, 0};
  int          shared_outcomes [outcome_e];

  function automatic void generator_reset();
    for (int q = 0; q < 1024; q++) begin
      next_slot[q] = 0;
      stuck_reported[q] = 0;
      double_queue[q] = 0;
    end
    shared_slot.delete();
    late_doubles.delete();
    for (int q = 0; q < 1024; q++) begin
      fill_slots[q].delete();
    end
    fills_left = 0;
    fill_queues.delete();
    never_doubles.delete();
    for (int p = 0; p < 4; p++) begin
      outstanding[p].delete();
      want_issue[p] = 1;
    end
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 4; p++) begin
        free_buffers[4 * s + p].delete();
        for (int i = 0; i < 128; i++) begin
          free_buffers[4 * s + p].push_back(4 * i + p);
        end
      end
    end
  endfunction

  function automatic int window_room(int queue);
    return 256 - int'(16'(next_slot[queue] - model.reported[queue]));
  endfunction

  function automatic bit make_issue(int p, output item_t item);
    int queue;
    int pool;
    bit [9:0] buffer;
    bit [9:0] later;
    if (generator_double_percent > 0 && random_below(100) < generator_double_percent && make_double(p, item)) begin
      return 1;
    end
    for (int attempt = 0; attempt < 6; attempt++) begin
      queue = generator_queues[random_below(generator_queues.size())];
      while (fill_queues.size() > 0 && fill_slots[fill_queues[0]].size() == 0) begin
        void'(fill_queues.pop_front());
      end
      if (fill_queues.size() > 0 && random_below(2) == 0) begin
        queue = fill_queues[0];
      end
      pool = 4 * slice_of(10'(queue)) + p;

      // slots left open by a jump, in order
      if (fill_slots[queue].size() > 0 && free_buffers[pool].size() > 0) begin
        buffer = 10'(free_buffers[pool].pop_front());
        outstanding[p].push_back('{queue: 10'(queue), buffer: buffer, slot: fill_slots[queue][0]});
        item = '{idle: 0, cycles: 0, record: issue_record(10'(queue), buffer, fill_slots[queue].pop_front()), intended: ISSUE_ACCEPTED};
        fills_left--;
        return 1;
      end

      // A slot near the far end of the window, the slots before it opened as gaps. A stale entry's index then
      // names an issued or opened slot a window on, where the bank bit alone cannot tell.
      if (generator_jump_percent > 0 && double_queue[queue] && window_room(queue) > 32 && free_buffers[pool].size() > 0
          && fills_left < 300 && random_below(100) < generator_jump_percent) begin
        later = 10'(window_room(queue) - 1 - random_below(8));
        for (int k = 0; k < int'(later); k++) begin
          fill_slots[queue].push_back(next_slot[queue] + 16'(k));
        end
        fills_left += int'(later);
        fill_queues.push_back(queue);
        buffer = 10'(free_buffers[pool].pop_front());
        item = '{idle: 0, cycles: 0, record: issue_record(10'(queue), buffer, next_slot[queue] + 16'(later)), intended: ISSUE_ACCEPTED};
        outstanding[p].push_back('{queue: 10'(queue), buffer: buffer, slot: next_slot[queue] + 16'(later)});
        next_slot[queue] += 16'(later) + 1;
        jumps_issued++;
        return 1;
      end

      // two slots issued in falling order on one port, so that the second fills a gap
      if (generator_swap_percent > 0 && window_room(queue) > 1 && free_buffers[pool].size() > 1
          && random_below(100) < generator_swap_percent) begin
        buffer = 10'(free_buffers[pool].pop_front());
        later = 10'(free_buffers[pool].pop_front());
        item = '{idle: 0, cycles: 0, record: issue_record(10'(queue), later, next_slot[queue] + 1), intended: ISSUE_ACCEPTED};
        send_gap(p, random_below(4));
        send(p, issue_record(10'(queue), buffer, next_slot[queue]), ISSUE_ACCEPTED);
        outstanding[p].push_back('{queue: 10'(queue), buffer: later, slot: next_slot[queue] + 1});
        outstanding[p].push_back('{queue: 10'(queue), buffer: buffer, slot: next_slot[queue]});
        next_slot[queue] += 2;
        swaps_issued++;
        return 1;
      end

      if (window_room(queue) > 0 && free_buffers[pool].size() > 0) begin
        buffer = 10'(free_buffers[pool].pop_front());
        item = '{idle: 0, cycles: 0, record: issue_record(10'(queue), buffer, next_slot[queue]), intended: ISSUE_ACCEPTED};
        if (random_below(100) < generator_adjacent_percent) begin
          pending[p].push_back('{idle: 0, cycles: 0, record: completion_record(10'(queue), buffer), intended: COMPLETION_ACCEPTED});
          free_buffers[pool].push_back(buffer);
        end else begin
          outstanding[p].push_back('{queue: 10'(queue), buffer: buffer, slot: next_slot[queue]});
        end
        next_slot[queue]++;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void make_completion(int p, output item_t item);
    int limit = outstanding[p].size() < generator_reorder ? outstanding[p].size() : generator_reorder;
    int index = random_below(limit);
    descriptor_t descriptor = outstanding[p][index];
    outstanding[p].delete(index);
    free_buffers[4 * slice_of(descriptor.queue) + p].push_back(descriptor.buffer);
    item = '{idle: 0, cycles: 0, record: completion_record(descriptor.queue, descriptor.buffer), intended: COMPLETION_ACCEPTED};

    // a buffer of a shared slot is accepted only if it completes first, as the model decides
    if (shared_slot.exists({descriptor.queue, descriptor.slot})) begin
      item.intended = -1;
    end
  endfunction

  // Another buffer on an outstanding slot of this port, while no buffer of the slot has completed. Every buffer of
  // the slot stays on this port, so no record on another port can complete the slot or let the head pass it first.
  function automatic bit make_double(int p, output item_t item);
    descriptor_t first;
    descriptor_t extra;
    int          pool;
    int          buffers;

    if (outstanding[p].size() == 0) begin
      return 0;
    end
    first = outstanding[p][random_below(outstanding[p].size())];
    pool = 4 * slice_of(first.queue) + p;
    if (!double_queue[first.queue] || 16'(first.slot - model.reported[first.queue]) >= 256
        || model.done[first.queue][first.slot[8:0]] || free_buffers[pool].size() < 24) begin
      return 0;
    end
    buffers = random_below(4) == 0 ? 2 : 1;
    for (int k = 0; k < buffers; k++) begin
      extra = '{queue: first.queue, buffer: 10'(free_buffers[pool].pop_front()), slot: first.slot};
      if (k == 0) begin
        item = '{idle: 0, cycles: 0, record: issue_record(extra.queue, extra.buffer, extra.slot), intended: ISSUE_ACCEPTED};
      end else begin
        send(p, issue_record(extra.queue, extra.buffer, extra.slot), ISSUE_ACCEPTED);
        thirds_issued++;
      end
      extras_issued++;
      shared_slot[{first.queue, first.slot}] = 1;

      // completed in the usual order, right after the head passed the slot, a window or more after it, or never
      case (random_below(10))
        0, 1, 2, 3: outstanding[p].push_back(extra);
        4: late_doubles.push_back('{descriptor: extra, port: p, distance: random_below(8)});
        5, 6: late_doubles.push_back('{descriptor: extra, port: p, distance: 257 + random_below(200)});
        7: late_doubles.push_back('{descriptor: extra, port: p, distance: 513 + random_below(400)});
        8: late_doubles.push_back('{descriptor: extra, port: p, distance: 1000 + random_below(300)});
        default: never_doubles.push_back(extra);
      endcase
    end
    return 1;
  endfunction

  // slots that the reported head passed more than the chosen distance ago
  function automatic int late_band(int distance);
    return distance > 1000 ? 3 : distance > 512 ? 2 : distance > 256 ? 1 : 0;
  endfunction

  function automatic bit send_late(int p, output item_t item);
    descriptor_t descriptor;
    bit [15:0]   passed;
    foreach (late_doubles[i]) begin
      descriptor = late_doubles[i].descriptor;
      passed = model.reported[descriptor.queue] - descriptor.slot;
      if (late_doubles[i].port == p && passed < 16'h8000 && int'(passed) > late_doubles[i].distance) begin
        item = '{idle: 0, cycles: 0, record: completion_record(descriptor.queue, descriptor.buffer), intended: DUPLICATE};
        free_buffers[4 * slice_of(descriptor.queue) + p].push_back(descriptor.buffer);
        late_sent[late_band(late_doubles[i].distance)]++;
        late_doubles.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  // records that the design must drop and count
  function automatic bit make_error(int p, output item_t item);
    int queue = generator_queues[random_below(generator_queues.size())];
    int pool = 4 * slice_of(10'(queue)) + p;
    int other;
    descriptor_t descriptor;
    bit [47:0] record;
    case (random_below(4))
      0: begin
        if (free_buffers[pool].size() == 0) begin
          return 0;
        end
        record = completion_record(10'(queue), 10'(free_buffers[pool][random_below(free_buffers[pool].size())]));
        item = '{idle: 0, cycles: 0, record: record, intended: UNKNOWN_BUFFER};
      end
      1: begin
        if (outstanding[p].size() == 0) begin
          return 0;
        end
        descriptor = outstanding[p][random_below(outstanding[p].size())];
        record = issue_record(descriptor.queue, descriptor.buffer, 16'(random_below(65536)));
        item = '{idle: 0, cycles: 0, record: record, intended: REISSUE};
      end
      2: begin
        if (outstanding[p].size() == 0) begin
          return 0;
        end
        descriptor = outstanding[p][random_below(outstanding[p].size())];
        other = queue_of(slice_of(descriptor.queue), 7'(descriptor.queue[9:3] + 1 + random_below(127)));
        record = completion_record(10'(other), descriptor.buffer);
        item = '{idle: 0, cycles: 0, record: record, intended: QUEUE_MISMATCH};
      end
      default: begin
        record = {48{1'b0}} | 48'(random_below(65536)) | (48'(random_below(1024)) << 26) | (48'(random_below(1024)) << 36);
        if (random_below(2) == 1) begin
          record[47:46] = 2'(2 + random_below(2));
        end else begin
          record[47:46] = 2'(random_below(2));
          record[16 + random_below(10)] = 1;
        end
        item = '{idle: 0, cycles: 0, record: record, intended: RESERVED_DROP};
      end
    endcase
    return 1;
  endfunction

  function automatic bit generate_record(int p, output item_t item);
    bit issue_first;
    if (!generator_on || generator_queues.size() == 0) begin
      return 0;
    end
    if (late_doubles.size() > 0 && send_late(p, item)) begin
      return 1;
    end
    if (generator_draining) begin
      if (outstanding[p].size() == 0) begin
        return 0;
      end
      make_completion(p, item);
      return 1;
    end
    if (generator_error_percent > 0 && random_below(100) < generator_error_percent && make_error(p, item)) begin
      return 1;
    end
    if (outstanding[p].size() < generator_min_outstanding) begin
      issue_first = 1;
    end else if (outstanding[p].size() >= generator_max_outstanding) begin
      issue_first = 0;
    end else begin
      issue_first = want_issue[p];
    end
    if (issue_first && make_issue(p, item)) begin
      want_issue[p] = 0;
      return 1;
    end
    if (outstanding[p].size() > 0) begin
      make_completion(p, item);
      want_issue[p] = 1;
      return 1;
    end
    return make_issue(p, item);
  endfunction

  // register clock domain: one access at a time, driven by a small state machine
  typedef enum int {REG_IDLE, REG_WAIT_ACK, REG_HOLD, REG_WAIT_LOW} reg_state_e;

  reg_state_e  reg_state = REG_IDLE;
  bit          reg_command = 0;
  bit          reg_command_write;
  bit [11:0]   reg_command_addr;
  bit [31:0]   reg_command_wdata;
  bit [31:0]   reg_command_rdata;
  bit          reg_command_done = 0;
  bit          reg_command_aborted = 0;
  realtime     reg_command_ack_time;
  longint      reg_cycle = 0;
  longint      reg_command_ack_cycle;
  int          reg_wait = 0;
  int          reg_hold_cycles = 0;
  int          reg_held = 0;
  int          reg_reset_request = 0;
  int          reg_timeout = REG_TIMEOUT_CYCLES;
  longint      reg_reset_fall_cycle = -1000;
  longint      reg_reset_rise_cycle = -1000;
  bit          reg_checking = 0;
  longint      reg_request_cycle = 0;
  int          reg_cut_delay = -1;
  int          reg_cut_width = 4;
  bit          reg_keep_request = 0;

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  always @(negedge reg_clk) begin
    // a register reset armed to cut the access in flight after reg_cut_delay rising edges
    if (reg_cut_delay >= 0 && reg_state != REG_IDLE && reg_cycle >= reg_request_cycle + reg_cut_delay) begin
      reg_reset_request = reg_cut_width;
      reg_cut_delay = -1;
    end

    if (reg_reset_request > 0) begin
      if (reg_rst_n) begin
        reg_reset_fall_cycle = reg_cycle;
      end
      reg_rst_n = 0;
      reg_reset_request--;
      if (!reg_keep_request) begin
        reg_req = 0;
      end
      if (reg_state != REG_IDLE) begin
        reg_state = REG_IDLE;
        reg_command_aborted = 1;
        reg_command_done = 1;
        reg_command = 0;
      end
    end else if (!reg_rst_n && reg_checking) begin
      reg_rst_n = 1;
      reg_reset_rise_cycle = reg_cycle;
    end

    if (reg_checking) begin
      if (!reg_rst_n && reg_cycle >= reg_reset_fall_cycle + 4 && reg_ack) begin
        fail("reg_ack is high while reg_rst_n is low");
      end
      if (reg_rst_n && reg_state == REG_IDLE && reg_ack && reg_cycle >= reg_reset_rise_cycle + 4) begin
        fail("reg_ack is high with no request");
      end
    end

    if (reg_rst_n) begin
      case (reg_state)
        REG_IDLE: begin
          if (reg_command) begin
            reg_write = reg_command_write;
            reg_addr = reg_command_addr;
            reg_wdata = reg_command_write ? reg_command_wdata : 32'(random_below(65536));
            reg_req = 1;
            reg_request_cycle = reg_cycle;
            reg_wait = 0;
            reg_state = REG_WAIT_ACK;
          end
        end
        REG_WAIT_ACK: begin
          if (reg_ack) begin
            reg_command_rdata = reg_rdata;
            reg_command_ack_time = $realtime;
            reg_command_ack_cycle = reg_cycle;
            reg_wait = 0;
            reg_held = 0;
            if (reg_hold_cycles > 0) begin
              reg_state = REG_HOLD;
            end else begin
              reg_req = 0;
              reg_state = REG_WAIT_LOW;
            end
          end else if (++reg_wait > reg_timeout) begin
            fail($sformatf("no reg_ack for the access to %h", reg_command_addr));
            reg_req = 0;
            reg_state = REG_IDLE;
            reg_command_aborted = 1;
            reg_command_done = 1;
            reg_command = 0;
          end
        end
        // a slow host keeps reg_req high after reg_ack, and the read data must stay with it
        REG_HOLD: begin
          if (!reg_ack) begin
            fail($sformatf("reg_ack fell while reg_req was still high, access to %h", reg_command_addr));
          end else if (reg_rdata != reg_command_rdata) begin
            fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_command_rdata, reg_rdata));
          end
          if (++reg_held >= reg_hold_cycles) begin
            reg_req = 0;
            reg_state = REG_WAIT_LOW;
          end
        end
        REG_WAIT_LOW: begin
          if (!reg_ack) begin
            reg_state = REG_IDLE;
            reg_command_done = 1;
            reg_command = 0;
          end else if (++reg_wait > reg_timeout) begin
            fail($sformatf("reg_ack stays high after the access to %h", reg_command_addr));
            reg_state = REG_IDLE;
            reg_command_aborted = 1;
            reg_command_done = 1;
            reg_command = 0;
          end
        end
        default: ;
      endcase
    end
  end

  // reg_ack and reg_rdata come from flip-flops on the rising edge of reg_clk
  always @(reg_ack or reg_rdata) begin
    if (reg_checking && reg_clk !== 1'b1) begin
      fail($sformatf("reg_ack or reg_rdata changed with reg_clk at %b, away from its rising edge", reg_clk));
    end
  end

  // returns 0 when a register reset cut the access
  task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata, output bit performed);
    reg_command_write = write;
    reg_command_addr = addr;
    reg_command_wdata = wdata;
    reg_command_done = 0;
    reg_command_aborted = 0;
    reg_command = 1;
    while (!reg_command_done) begin
      @(negedge reg_clk);
    end
    rdata = reg_command_rdata;
    performed = !reg_command_aborted;
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit performed;
    reg_access(0, addr, 0, data, performed);
    if (!performed) begin
      fail($sformatf("read of %h was not performed", addr));
    end
  endtask

  task automatic reg_write_register(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] ignored;
    bit        performed;
    reg_access(1, addr, data, ignored, performed);
    if (!performed) begin
      fail($sformatf("write of %h was not performed", addr));
    end
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s at %h reads %h, expected %h", what, addr, data, expected));
    end
  endtask

  function automatic bit [11:0] counter_address(int slice, int kind);
    return 12'(12'h100 + 32 * slice + 4 * kind);
  endfunction

  // time
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(negedge reg_clk);
  endtask

  // start-up and resets
  task automatic wait_ports_ready(int limit);
    int waited = 0;
    while (!(cpl_ready[0] && cpl_ready[1] && cpl_ready[2] && cpl_ready[3])) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail("cplN_ready did not rise after reset");
        return;
      end
    end
  endtask

  task automatic core_reset(int cycles);
    core_reset_request = cycles;
    @(negedge clk);
    while (!rst_n) begin
      @(negedge clk);
    end
  endtask

  task automatic start_up();
    generator_reset();
    for (int p = 0; p < 4; p++) begin
      first_accept[p] = -1;
    end
    repeat (8) @(negedge reg_clk);
    checking = 1;
    reg_checking = 1;
    wait_ports_ready(CLEAR_CYCLES + 200);
    wait_cycles(2);
  endtask

  // traffic helpers
  function automatic bit [15:0] take_slot(int queue);
    bit [15:0] slot = next_slot[queue];
    next_slot[queue]++;
    return slot;
  endfunction

  function automatic void send(int p, bit [47:0] record, int intended);
    pending[p].push_back('{idle: 0, cycles: 0, record: record, intended: intended});
  endfunction

  function automatic void send_gap(int p, int cycles);
    pending[p].push_back('{idle: 1, cycles: cycles, record: 0, intended: -1});
  endfunction

  function automatic bit ports_idle();
    for (int p = 0; p < 4; p++) begin
      if (pending[p].size() > 0 || cpl_valid[p]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_ports_idle(int limit);
    int waited = 0;
    while (!ports_idle()) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail("the ports did not take the records offered");
        return;
      end
    end
  endtask

  function automatic int unsettled_queue();
    for (int q = 0; q < 1024; q++) begin
      if (model.frontier_distance(q) != 0) begin
        return q;
      end
    end
    return -1;
  endfunction

  // every completion accepted so far has reached the update stream
  task automatic settle(int limit);
    int waited = 0;
    int queue;
    wait_ports_idle(limit);
    forever begin
      wait_cycles(4);
      waited += 4;
      queue = unsettled_queue();
      if (queue < 0 && !upd_valid) begin
        wait_cycles(8);
        return;
      end
      if (waited > limit && queue < 0) begin
        fail("upd_valid stays high with every completion reported");
        return;
      end
      if (waited > limit) begin
        fail($sformatf("queue %0d: last update head %0d, but every slot before %0d is complete", queue, model.reported[queue],
                       model.frontier(10'(queue))));
        return;
      end
    end
  endtask

  task automatic drain_generator(int limit);
    generator_draining = 1;
    wait_ports_idle(limit);
    while (outstanding[0].size() + outstanding[1].size() + outstanding[2].size() + outstanding[3].size() > 0) begin
      wait_cycles(4);
      wait_ports_idle(limit);
    end
    generator_on = 0;
    generator_draining = 0;
  endtask

  // slice counters and the reserved-record counter against the model
  task automatic check_counters(bit [7:0] slices = 8'hFF);
    bit [31:0] data;
    for (int s = 0; s < 8; s++) begin
      if (!slices[s]) begin
        continue;
      end
      for (int k = 0; k < 8; k++) begin
        reg_read(counter_address(s, k), data);
        if (data !== (k == 7 ? 0 : model.counters[s][k])) begin
          fail($sformatf("slice %0d counter %0d reads %0d, model %0d", s, k, data, k == 7 ? 0 : model.counters[s][k]));
        end
      end
    end
    reg_read(ADDR_RSVD_DROPS, data);
    if (data !== model.reserved_drops) begin
      fail($sformatf("RSVD_DROPS reads %0d, model %0d", data, model.reserved_drops));
    end
  endtask

  task automatic set_thresholds(int count, int timer);
    reg_write_register(ADDR_COAL_COUNT, 32'(count));
    reg_write_register(ADDR_COAL_TIMER, 32'(timer));
    stuck_limit = timer > 1000 ? 0 : 4000 + timer;
  endtask

  function automatic void use_queues(int queues [$]);
    generator_queues = queues;
  endfunction

  function automatic int updates_of(int queue, longint since);
    int found = 0;
    foreach (update_log[i]) begin
      if (update_log[i].queue == queue && update_log[i].presented >= since) begin
        found++;
      end
    end
    return found;
  endfunction

  function automatic longint first_update_of(int queue, longint since);
    foreach (update_log[i]) begin
      if (update_log[i].queue == queue && update_log[i].presented >= since) begin
        return update_log[i].presented;
      end
    end
    return -1;
  endfunction

  task automatic expect_head(int queue, int head, string what);
    if (model.reported[queue] != 16'(head)) begin
      fail($sformatf("%s: queue %0d head %0d, expected %0d", what, queue, model.reported[queue], head));
    end
  endtask

  // sustained workload: half issues, half completions on queues 16k
  task automatic test_workload();
    int      queues [$];
    longint  start_cycle;
    longint  start_records;
    longint  start_completions;
    longint  start_issues;
    realtime start_time;
    real     rate;

    for (int k = 0; k < 64; k++) begin
      queues.push_back(16 * k);
    end
    start_up();
    use_queues(queues);
    generator_min_outstanding = 16;
    generator_max_outstanding = 48;
    generator_reorder = 8;
    generator_on = 1;
    wait_cycles(500);

    start_cycle = cycle;
    start_records = records_accepted;
    start_completions = completions_seen;
    start_issues = issues_seen;
    start_time = $realtime;
    wait_cycles(4000);
    rate = real'(records_accepted - start_records) / real'(cycle - start_cycle);
    note($sformatf("steady window of %0d cycles: %0d records, %0d completions and %0d issues", cycle - start_cycle,
                   records_accepted - start_records, completions_seen - start_completions, issues_seen - start_issues));
    $display("FIGURE completions_per_cycle %0.4f", rate);
    $display("FIGURE workload_start_ns %0.1f", start_time);
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    drain_generator(5000);
    settle(3000);
    check_counters();
  endtask

  // uncontended completion to update, every port to every slice
  task automatic test_latency();
    bit [6:0] sweep_queues [12] = '{7'd127, 7'd3, 7'd70, 7'd5, 7'd100, 7'd64, 7'd1, 7'd126, 7'd63, 7'd65, 7'd0, 7'd90};
    int     worst = 0;
    int     latency;
    int     queue;
    bit [9:0] buffer;
    longint since;
    int     waited;

    start_up();
    set_thresholds(1, 256);
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 4; p++) begin
        queue = queue_of(3'(s), 7'(16 + p));
        buffer = 10'(600 + p);
        send(p, issue_record(10'(queue), buffer, take_slot(queue)), ISSUE_ACCEPTED);
        wait_ports_idle(100);
        wait_cycles(20);
        since = cycle;
        send(p, completion_record(10'(queue), buffer), COMPLETION_ACCEPTED);
        waited = 0;
        while (updates_of(queue, since) == 0 && waited < 200) begin
          wait_cycles(1);
          waited++;
        end
        if (updates_of(queue, since) != 1) begin
          fail($sformatf("port %0d slice %0d: %0d updates for one completion", p, s, updates_of(queue, since)));
          continue;
        end
        latency = int'(update_log[$].presented - accept_edge[p]);
        note($sformatf("port %0d to slice %0d: completion accepted at edge %0d, update presented at edge %0d, %0d cycles", p, s,
                       accept_edge[p], update_log[$].presented, latency));
        if (latency > 16) begin
          fail($sformatf("port %0d slice %0d: update %0d cycles after its completion, over 16", p, s, latency));
        end
        worst = latency > worst ? latency : worst;
        wait_cycles(10);
      end
    end
    $display("FIGURE reclaim_latency_cycles %0d", worst);

    // one queue at a time, in an order that jumps about the scan scheduler's range
    foreach (sweep_queues[i]) begin
      for (int s = 0; s < 8; s += 7) begin
        queue = queue_of(3'(s), sweep_queues[i]);
        buffer = 10'(700 + i);
        send(0, issue_record(10'(queue), buffer, take_slot(queue)), ISSUE_ACCEPTED);
        wait_ports_idle(100);
        wait_cycles(20);
        since = cycle;
        send(0, completion_record(10'(queue), buffer), COMPLETION_ACCEPTED);
        waited = 0;
        while (updates_of(queue, since) == 0 && waited < 200) begin
          wait_cycles(1);
          waited++;
        end
        if (updates_of(queue, since) != 1) begin
          fail($sformatf("slice %0d local queue %0d: %0d updates for one completion", s, sweep_queues[i], updates_of(queue, since)));
          continue;
        end
        latency = int'(update_log[$].presented - accept_edge[0]);
        if (latency > 16) begin
          fail($sformatf("slice %0d local queue %0d: update %0d cycles after its completion, over 16", s, sweep_queues[i], latency));
        end
        wait_cycles(10);
      end
    end

    // every local queue of slice 0, each completed right after queue 127, within the latency bound
    for (int local_queue = 0; local_queue < 127; local_queue++) begin
      send(0, issue_record(10'(queue_of(3'd0, 7'(local_queue))), 10'(200 + local_queue),
                           take_slot(queue_of(3'd0, 7'(local_queue)))), ISSUE_ACCEPTED);
      send(0, issue_record(10'(queue_of(3'd0, 7'd127)), 10'(400 + local_queue), take_slot(queue_of(3'd0, 7'd127))),
           ISSUE_ACCEPTED);
    end
    wait_ports_idle(2000);
    wait_cycles(20);
    for (int local_queue = 0; local_queue < 127; local_queue++) begin
      queue = queue_of(3'd0, 7'd127);
      since = cycle;
      send(0, completion_record(10'(queue), 10'(400 + local_queue)), COMPLETION_ACCEPTED);
      waited = 0;
      while (updates_of(queue, since) == 0 && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
      queue = queue_of(3'd0, 7'(local_queue));
      since = cycle;
      send(0, completion_record(10'(queue), 10'(200 + local_queue)), COMPLETION_ACCEPTED);
      waited = 0;
      while (updates_of(queue, since) == 0 && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
      if (updates_of(queue, since) != 1) begin
        fail($sformatf("slice 0 local queue %0d after 127: %0d updates for one completion", local_queue, updates_of(queue, since)));
        continue;
      end
      latency = int'(update_log[$].presented - accept_edge[0]);
      if (latency > 16) begin
        fail($sformatf("slice 0 local queue %0d after 127: update %0d cycles after its completion, over 16", local_queue, latency));
      end
    end
    settle(1000);
    high_head_double_scan();
    run_lengths();
  endtask

  function automatic void random_queues(int count, ref int queues [$]);
    bit chosen [1024];
    int queue;
    queues.delete();
    while (queues.size() < count) begin
      queue = random_below(1024);
      if (!chosen[queue]) begin
        chosen[queue] = 1;
        queues.push_back(queue);
      end
    end
  endfunction

  // a random set of 64 queues, random thresholds, back-pressure and dropped records
  task automatic test_random();
    int queues [$];
    bit wrapped;

    start_up();
    random_queues(64, queues);
    use_queues(queues);
    set_thresholds(1 + random_below(40), 1 + random_below(300));
    generator_min_outstanding = 4;
    generator_max_outstanding = 40;
    generator_reorder = 16;
    generator_adjacent_percent = 10;
    generator_error_percent = 4;
    ready_percent = 60;
    generator_on = 1;
    wait_cycles(1500);
    set_thresholds(random_below(8), random_below(64));
    ready_percent = 20;
    stuck_limit = 0;
    wait_cycles(1000);
    ready_percent = 100;
    stuck_limit = 4000;
    generator_reorder = 2;
    wait_cycles(1000);
    drain_generator(5000);
    set_thresholds(32, 16);
    settle(3000);
    check_counters();

    // one queue a slice, so that every window wraps twice with holes everywhere
    queues.delete();
    for (int s = 0; s < 8; s++) begin
      queues.push_back(queue_of(3'(s), 7'(random_below(128))));
    end
    use_queues(queues);
    set_thresholds(1 + random_below(8), 1 + random_below(64));
    generator_reorder = 128;
    generator_max_outstanding = 128;
    ready_percent = 90;
    generator_on = 1;
    for (int waited = 0; waited < 8000; waited += 100) begin
      wrapped = 1;
      foreach (queues[i]) begin
        wrapped &= next_slot[queues[i]] >= 512;
      end
      if (wrapped) begin
        break;
      end
      wait_cycles(100);
    end
    if (!wrapped) begin
      fail("the windows did not wrap twice in 8,000 cycles");
    end
    drain_generator(5000);
    ready_percent = 100;
    set_thresholds(32, 16);
    settle(3000);
    check_counters();
  endtask

  // each reset alone, in mid-traffic, with an access in the first cycle after it
  longint ready_rise [4];

  task automatic check_first_accepts();
    bit seen [4];
    int waited = 0;
    for (int p = 0; p < 4; p++) begin
      seen[p] = 0;
    end
    while (!(seen[0] && seen[1] && seen[2] && seen[3]) && waited < CLEAR_CYCLES + 300) begin
      for (int p = 0; p < 4; p++) begin
        if (!seen[p] && cpl_ready[p]) begin
          seen[p] = 1;
          if (!cpl_valid[p]) begin
            fail($sformatf("port %0d had no record waiting when cplN_ready rose", p));
          end
          ready_rise[p] = cycle;
        end
      end
      @(negedge clk);
      waited++;
    end
    for (int p = 0; p < 4; p++) begin
      if (!seen[p]) begin
        fail($sformatf("cpl%0d_ready did not rise after reset", p));
      end else if (first_accept[p] != ready_rise[p] + 1) begin
        fail($sformatf("port %0d: first record after reset taken at edge %0d, ready at edge %0d", p, first_accept[p], ready_rise[p]));
      end
    end
  endtask

  task automatic test_resets();
    int        queues [$];
    int        first_cut;
    bit [31:0] data;
    bit [31:0] timer_value;
    bit        performed;

    start_up();
    random_queues(64, queues);
    use_queues(queues);
    set_thresholds(5, 40);
    generator_adjacent_percent = 5;
    generator_on = 1;
    ready_percent = 80;
    wait_cycles(800);

    // core reset with a beat held on the update stream, a register read in its first register cycle
    ready_percent = 0;
    wait_cycles(100);
    if (!upd_valid) begin
      fail("no beat held before the core reset");
    end
    fork
      core_reset(8);
      begin
        @(posedge rst_n);
        reg_access(0, ADDR_COAL_COUNT, 0, data, performed);
        if (!performed || data != 32) begin
          fail($sformatf("COAL_COUNT after core reset reads %0d, expected its reset value 32", data));
        end
        if (reg_command_ack_time < reset_rise_time + CLEAR_CYCLES * core_period) begin
          fail("reg_ack rose before the memory clear can have finished");
        end
      end
      begin
        @(posedge rst_n);
        ready_percent = 80;
        check_first_accepts();
      end
    join
    reg_expect(ADDR_COAL_TIMER, 256, "COAL_TIMER after core reset");
    reg_expect(ADDR_STATUS, 1, "STATUS after core reset");
    wait_cycles(800);

    // register reset with a read in flight
    set_thresholds(5, 40);
    fork
      reg_access(0, counter_address(2, 0), 0, data, performed);
      begin
        wait_reg_cycles(2);
        reg_reset_request = 6;
      end
    join
    @(posedge reg_rst_n);
    reg_access(0, ADDR_COAL_COUNT, 0, data, performed);
    if (!performed || data != 5) begin
      fail($sformatf("COAL_COUNT after register reset reads %0d, expected 5", data));
    end
    if (reg_command_ack_cycle < reg_reset_rise_cycle + 4) begin
      fail("a request was taken within four register cycles of reg_rst_n rising");
    end
    reg_expect(ADDR_COAL_TIMER, 40, "COAL_TIMER after register reset");

    // register reset cutting a write at each step of its handshake
    timer_value = 40;
    for (int delay = 0; delay < 8; delay++) begin
      fork
        reg_access(1, ADDR_COAL_TIMER, 32'(100 + delay), data, performed);
        begin
          wait_reg_cycles(delay);
          reg_reset_request = 5;
        end
      join
      while (!reg_rst_n || reg_reset_request > 0) begin
        @(negedge reg_clk);
      end
      reg_read(ADDR_COAL_TIMER, data);
      if (data != timer_value && data != 100 + delay) begin
        fail($sformatf("write cut after %0d register cycles left COAL_TIMER at %0d, neither %0d nor %0d", delay, data, timer_value,
                       100 + delay));
      end
      if (performed && data != 100 + delay) begin
        fail($sformatf("write acknowledged but COAL_TIMER reads %0d", data));
      end
      timer_value = data;
      reg_expect(ADDR_COAL_COUNT, 5, "COAL_COUNT after a cut write of COAL_TIMER");
      reg_expect(ADDR_ID, ID_VALUE, "ID after a cut write");
    end

    // A register reset of the shortest allowed length cuts a counter read that started on a quiet port, once
    // the core has had three core cycles to raise its busy level, and an ID read follows in the first register
    // cycle after the reset. On a core clock slowed to 32 ns the core is still busy with the cut read when the
    // four hold-off cycles have passed, so only the core-busy level keeps the ID read from taking the counter
    // read's acknowledge and data.
    first_cut = int'($ceil(3.0 * core_period / reg_period)) + 1;
    for (int delay = first_cut; delay < first_cut + 20; delay++) begin
      wait_cycles(6);
      wait_reg_cycles(4);
      fork
        reg_access(0, counter_address(delay % 8, 0), 0, data, performed);
        begin
          wait_reg_cycles(delay);
          reg_reset_request = 4;
        end
      join
      while (!reg_rst_n || reg_reset_request > 0) begin
        @(negedge reg_clk);
      end
      reg_access(0, ADDR_ID, 0, data, performed);
      if (!performed || data != ID_VALUE) begin
        fail($sformatf("ID read right after a register reset that cut a counter read after %0d register cycles gives %h",
                       delay, data));
      end
      reg_expect(ADDR_COAL_COUNT, 5, "COAL_COUNT after a cut counter read");
    end

    // core reset while a register read waits
    fork
      begin
        reg_access(0, ADDR_ID, 0, data, performed);
        if (data != ID_VALUE) begin
          fail($sformatf("ID read across a core reset gives %h", data));
        end
      end
      begin
        wait_cycles(3);
        core_reset(6);
      end
    join
    wait_ports_ready(CLEAR_CYCLES + 200);
    set_thresholds(5, 40);
    wait_cycles(600);

    drain_generator(5000);
    ready_percent = 100;
    set_thresholds(32, 16);
    settle(3000);
    check_counters();
  endtask

  // register and core resets at every ratio of the two clocks
  localparam bit [11:0] SWEEP_COUNTER = 12'h144;
  localparam int SWEEP_WATCHDOG_US = 8000;

  bit [31:0] sweep_timer;
  bit [31:0] sweep_count;
  int        sweep_serial = 0;
  int        sweep_length = 0;
  int        sweep_cases = 0;

  // the core process serves the request on a falling edge of clk, so wait for rst_n itself
  task automatic core_reset_pulse(int cycles);
    core_reset_request = cycles;
    wait (!rst_n);
    wait (rst_n);
  endtask

  // the accesses that follow a reset: ID, a slice counter (slice 2, issues accepted) and both thresholds
  task automatic sweep_reads(bit [31:0] timer_new, bit timer_either, bit thresholds);
    bit [31:0] data;
    bit        performed;

    reg_access(0, ADDR_ID, 0, data, performed);
    if (!performed || data !== ID_VALUE) begin
      fail($sformatf("the ID read that follows gives %h", data));
    end
    reg_access(0, SWEEP_COUNTER, 0, data, performed);
    if (!performed || data !== model.counters[2][1]) begin
      fail($sformatf("the counter read that follows gives %h, expected %h", data, model.counters[2][1]));
    end
    sweep_cases++;
    if (!thresholds) begin
      return;
    end
    reg_access(0, ADDR_COAL_TIMER, 0, data, performed);
    if (timer_either && data === timer_new) begin
      sweep_timer = timer_new;
    end
    if (!performed || data !== sweep_timer) begin
      fail(timer_either ? $sformatf("the cut write left COAL_TIMER at %h, neither %h nor %h", data, sweep_timer, timer_new)
                        : $sformatf("COAL_TIMER reads %h, expected %h", data, sweep_timer));
    end
    reg_access(0, ADDR_COAL_COUNT, 0, data, performed);
    if (!performed || data !== sweep_count) begin
      fail($sformatf("COAL_COUNT reads %h, expected %h", data, sweep_count));
    end
  endtask

  task automatic sweep_period(real period);
    descriptor_t issued [$];

    sweep_case = "";
    core_period = period;
    reg_timeout = int'($ceil(2.0 * (CLEAR_CYCLES + 200) * period / reg_period));
    if (reg_timeout < REG_TIMEOUT_CYCLES) begin
      reg_timeout = REG_TIMEOUT_CYCLES;
    end
    core_reset_pulse(8);
    wait_ports_ready(CLEAR_CYCLES + 200);
    issue_slots(0, queue_of(3'd2, 7'd5), 3, 0, issued);
    reg_write_register(ADDR_COAL_COUNT, 5);
    sweep_count = 5;
    sweep_timer = 256;
    sweep_case = $sformatf("core period %0.3f ns, before the sweep", core_period);
    sweep_reads(0, 0, 1);
  endtask

  // moves reg_clk so that its rising edges come phase ns after those of clk, modulo the register period
  task automatic set_reg_phase(real phase);
    realtime core_edge;
    real     offset;

    @(posedge clk);
    core_edge = $realtime;
    @(posedge reg_clk);
    offset = $realtime - core_edge;
    offset -= reg_period * $floor(offset / reg_period);
    reg_stretch = phase - offset;
    if (reg_stretch < 0.0) begin
      reg_stretch += reg_period;
    end
    @(posedge reg_clk);
  endtask

  // a register reset cuts a read or a write after each number of rising edges that see reg_req high
  task automatic sweep_register_cuts(bit write, int width);
    bit [11:0] addr = write ? ADDR_COAL_TIMER : SWEEP_COUNTER;
    string     access = "counter read";
    bit [31:0] wdata;
    bit [31:0] data;
    bit        performed;
    bit        acked;
    int        cases = 0;
    int        errors_before = errors;

    if (write) begin
      access = "COAL_TIMER write";
    end

    for (int delay = 1; delay < 1000; delay++) begin
      sweep_serial++;
      wdata = 32'h1000 + 32'(sweep_serial);
      sweep_case = $sformatf("core period %0.3f ns, %s cut by reg_rst_n low %0d cycles after %0d reg_clk edges with reg_req high",
                             core_period, access, width, delay);
      reg_cut_width = width;
      reg_cut_delay = delay;
      reg_access(write, addr, wdata, data, performed);

      // the handshake ended before the cut
      if (reg_cut_delay >= 0) begin
        reg_cut_delay = -1;
        if (!performed || (!write && data !== model.counters[2][1])) begin
          fail($sformatf("the access after the sweep gives %h", data));
        end
        if (write) begin
          sweep_timer = wdata;
        end
        break;
      end

      cases++;
      acked = reg_command_ack_cycle >= reg_request_cycle;
      if (acked && !write && reg_command_rdata !== model.counters[2][1]) begin
        fail($sformatf("reg_ack rose before the cut with %h, expected %h", reg_command_rdata, model.counters[2][1]));
      end
      if (acked && write) begin
        sweep_timer = wdata;
      end
      sweep_reads(wdata, write && !acked, write);
    end
    if (cases == 0) begin
      fail("no access was cut");
    end
    if (!write && width == 4) begin
      sweep_length = cases;
    end
    sweep_case = "";
    note($sformatf("core period %0.3f ns: reg_rst_n low %0d cycles cut %ss after 1 to %0d reg_clk edges, %0d errors",
                   core_period, width, access, cases, errors - errors_before));
  endtask

  // a write raised during a register reset and withdrawn withdraw edges after its end is never performed
  task automatic sweep_waiting_write(int width, int delay, int withdraw);
    bit [31:0] wdata;
    bit [31:0] data;
    bit        performed;

    sweep_serial++;
    wdata = 32'h2000 + 32'(sweep_serial);
    sweep_case = $sformatf("core period %0.3f ns, reg_rst_n low %0d cycles %s, a COAL_TIMER write raised in it and withdrawn %0d reg_clk edges after it",
                           core_period, width, delay > 0 ? $sformatf("cutting a counter read after %0d reg_clk edges", delay) : "with no access",
                           withdraw);
    if (delay > 0) begin
      reg_cut_width = width;
      reg_cut_delay = delay;
      reg_access(0, SWEEP_COUNTER, 0, data, performed);
      if (reg_cut_delay >= 0) begin
        reg_cut_delay = -1;
        fail("the counter read ended before the cut");
      end
    end else begin
      // On a slow core clock the core's acknowledge of the last read is still falling, and the front end
      // waits for it anyway, so let the handshake end before the reset.
      wait_cycles(4);
      wait_reg_cycles(4);
      reg_reset_request = width;
    end

    // two edges in, so that the front end's reset synchronizer has seen the reset
    wait (!reg_rst_n);
    repeat (2) @(negedge reg_clk);
    reg_keep_request = 1;
    reg_write = 1;
    reg_addr = ADDR_COAL_TIMER;
    reg_wdata = wdata;
    reg_req = 1;
    @(posedge reg_rst_n);
    repeat (withdraw) @(negedge reg_clk);
    reg_req = 0;
    reg_keep_request = 0;
    sweep_reads(0, 0, 1);
  endtask

  // a core reset of the shortest allowed length after each number of edges of the slower clock that see reg_req high
  task automatic sweep_core_cuts(real phase, bit write);
    bit [11:0] addr = write ? ADDR_COAL_TIMER : ADDR_ID;
    string     access = "ID read";
    string     step = "reg_clk";
    bit [31:0] wdata;
    bit [31:0] data;
    bit        performed;
    bit        ended;
    realtime   acked;
    int        cases = 0;
    int        errors_before = errors;

    if (write) begin
      access = "COAL_TIMER write";
    end
    if (core_period > reg_period) begin
      step = "clk";
    end

    set_reg_phase(phase);
    for (int position = 0; position < 400; position++) begin
      sweep_serial++;
      wdata = 32'h3000 + 32'(sweep_serial);
      sweep_case = $sformatf("core period %0.3f ns, reg_clk phase %0.1f ns, %s cut by rst_n low 4 cycles after %0d %s edges with reg_req high",
                             core_period, phase, access, position, step);
      fork
        reg_access(write, addr, wdata, data, performed);
        begin
          wait (reg_state != REG_IDLE);
          if (core_period > reg_period) begin
            repeat (position) @(negedge clk);
          end else begin
            repeat (position) @(negedge reg_clk);
          end
          ended = reg_command_done;
          core_reset_pulse(4);
        end
      join
      acked = reg_command_ack_time;
      wait_ports_ready(CLEAR_CYCLES + 200);
      cases++;
      sweep_count = 32;
      if (!performed) begin
        fail("the access was not completed");
      end else if (!write && data !== ID_VALUE) begin
        fail($sformatf("the cut ID read gives %h", data));
      end

      // a write acknowledged after the memory clear was performed after the core reset
      sweep_timer = 256;
      if (write && acked > reset_rise_time + CLEAR_CYCLES * core_period) begin
        sweep_timer = wdata;
      end
      sweep_reads(0, 0, write);
      if (ended) begin
        break;
      end
    end
    sweep_case = "";
    note($sformatf("core period %0.3f ns, reg_clk phase %0.1f ns: rst_n low 4 cycles cut %ss at %0d places, %0d errors",
                   core_period, phase, access, cases, errors - errors_before));
  endtask

  // both resets cut a counter read, the second falling offset register cycles after the first
  task automatic sweep_overlap(int delay, int offset, bit core_first);
    bit [31:0] counter_before = model.counters[2][1];
    string     order = "reg_rst_n low 4 cycles, then rst_n low 4 cycles";
    bit [31:0] data;
    bit        performed;

    if (core_first) begin
      order = "rst_n low 4 cycles, then reg_rst_n low 4 cycles";
    end
    sweep_case = $sformatf("core period %0.3f ns, counter read cut after %0d reg_clk edges by %s %0d reg_clk cycles later",
                           core_period, delay, order, offset);
    fork
      reg_access(0, SWEEP_COUNTER, 0, data, performed);
      begin
        wait (reg_state != REG_IDLE);
        repeat (delay) @(negedge reg_clk);
        if (core_first) begin
          core_reset_request = 4;
          wait (!rst_n);
          repeat (offset) @(negedge reg_clk);
          reg_reset_request = 4;
        end else begin
          reg_reset_request = 4;
          wait (!reg_rst_n);
          repeat (offset) @(negedge reg_clk);
          core_reset_pulse(4);
        end
      end
    join
    if (reg_command_ack_cycle >= reg_request_cycle && reg_command_rdata !== counter_before && reg_command_rdata !== 0) begin
      fail($sformatf("reg_ack rose for the cut read with %h, expected %h or 0", reg_command_rdata, counter_before));
    end
    sweep_count = 32;
    sweep_timer = 256;
    sweep_reads(0, 0, 0);
  endtask

  // a reset of either kind while the core clears its memories, with an ID read waiting for reg_ack
  task automatic sweep_during_clear(int at, bit core_again);
    bit [31:0] data;
    bit        performed;
    string     second = "reg_rst_n low 4 cycles";

    if (core_again) begin
      second = "rst_n low 4 cycles again";
    end
    sweep_case = $sformatf("core period %0.3f ns, %s %0d clk cycles after rst_n rose, an ID read waiting", core_period, second, at);
    core_reset_pulse(4);
    fork
      reg_access(0, ADDR_ID, 0, data, performed);
      begin
        wait_cycles(at);
        if (core_again) begin
          core_reset_pulse(4);
        end else begin
          reg_reset_request = 4;
        end
      end
    join
    sweep_count = 32;
    sweep_timer = 256;
    if (core_again && (!performed || data !== ID_VALUE)) begin
      fail($sformatf("the waiting ID read gives %h", data));
    end else if (core_again && reg_command_ack_time < reset_rise_time + CLEAR_CYCLES * core_period) begin
      fail("reg_ack rose before the second memory clear can have finished");
    end else if (!core_again && performed) begin
      fail("reg_ack rose during the memory clear");
    end
    sweep_reads(0, 0, 0);
  endtask

  // Every edge of every access is cut at the four periods. By default the longer register reset cuts reads
  // alone, and the core reset sweeps four reg_clk phases (two at 1.176 ns, where the phase drifts) with reads
  // and writes taking turns; +sweep_dense cuts both with both widths and sweeps eight phases for each.
  task automatic test_reset_sweep();
    real periods [$] = '{1.176, 8.0, 32.0, 80.0};
    real only;
    bit  dense = $test$plusargs("sweep_dense");
    real phase_step;
    int  phases;
    int  delays [3];
    int  offsets [3] = '{0, 1, 3};
    int  clear_points [3] = '{8, 64, 112};
    int  cases;
    int  errors_before;

    if ($value$plusargs("sweep_period_ns=%f", only)) begin
      periods = '{only};
    end
    watchdog_end = $realtime + SWEEP_WATCHDOG_US * 1000.0;
    if (!checking) begin
      start_up();
    end
    reg_hold_cycles = 2;
    foreach (periods[i]) begin
      sweep_period(periods[i]);

      // register reset at each cycle of an access
      sweep_register_cuts(0, 4);
      sweep_register_cuts(1, 4);
      sweep_register_cuts(0, 12);
      if (dense) begin
        sweep_register_cuts(1, 12);
      end

      // a write waiting on reg_req through a register reset
      cases = 0;
      errors_before = errors;
      for (int width = 4; width <= 12; width += 8) begin
        for (int delay = 0; delay <= 3; delay += 3) begin
          for (int withdraw = 0; withdraw <= 3; withdraw += 3) begin
            sweep_waiting_write(width, delay, withdraw);
            cases++;
          end
        end
      end
      sweep_case = "";
      note($sformatf("core period %0.3f ns: %0d writes waiting through a register reset, %0d errors", core_period, cases,
                     errors - errors_before));

      // a core reset at each cycle of an access, at several phases of reg_clk
      phase_step = dense ? 1.0 : core_period < reg_period ? 4.0 : 2.0;
      phases = int'(reg_period / phase_step);
      for (int step = 0; step < phases; step++) begin
        if (dense || step % 2 == 0) begin
          sweep_core_cuts(step * phase_step, 0);
        end
        if (dense || step % 2 == 1) begin
          sweep_core_cuts(step * phase_step, 1);
        end
      end

      // both resets, in either order
      cases = 0;
      errors_before = errors;
      delays = '{1, sweep_length / 3, 2 * sweep_length / 3};
      foreach (delays[d]) begin
        foreach (offsets[o]) begin
          if (dense || offsets[o] != 1) begin
            sweep_overlap(delays[d], offsets[o], 0);
            sweep_overlap(delays[d], offsets[o], 1);
            cases += 2;
          end
        end
      end
      sweep_case = "";
      note($sformatf("core period %0.3f ns: %0d cuts by both resets overlapping, %0d errors", core_period, cases,
                     errors - errors_before));

      // resets while the core clears its memories
      errors_before = errors;
      foreach (clear_points[c]) begin
        sweep_during_clear(clear_points[c], 0);
        sweep_during_clear(clear_points[c], 1);
      end
      sweep_case = "";
      note($sformatf("core period %0.3f ns: %0d resets during the memory clear, %0d errors", core_period, 2 * $size(clear_points),
                     errors - errors_before));
    end
    sweep_case = "";
    note($sformatf("reset sweep: %0d cases over %0d core periods, %0d errors", sweep_cases, periods.size(), errors));
  endtask

  // records that must be dropped and counted
  task automatic test_errors();
    int       a = queue_of(2, 5);
    int       b = queue_of(2, 9);
    int       c = queue_of(5, 5);
    int       head;
    int       buffer;
    bit [47:0] record;
    bit [31:0] data;

    start_up();
    set_thresholds(1, 16);

    // unknown buffer
    send(0, completion_record(10'(a), 700), UNKNOWN_BUFFER);
    send(1, completion_record(10'(c), 700), UNKNOWN_BUFFER);
    settle(500);

    // duplicate: two buffers issued for one slot
    send(0, issue_record(10'(a), 600, 0), ISSUE_ACCEPTED);
    send(0, issue_record(10'(a), 601, 1), ISSUE_ACCEPTED);
    send(0, issue_record(10'(a), 602, 1), ISSUE_ACCEPTED);
    send(0, completion_record(10'(a), 601), COMPLETION_ACCEPTED);
    send(0, completion_record(10'(a), 602), DUPLICATE);
    send(0, completion_record(10'(a), 602), UNKNOWN_BUFFER);
    settle(500);
    expect_head(a, 0, "slot 0 still incomplete");
    send(0, completion_record(10'(a), 600), COMPLETION_ACCEPTED);
    settle(500);
    expect_head(a, 2, "after the duplicate");
    check_counters(8'b0010_0100);

    // queue mismatch leaves the entry as it was
    send(1, issue_record(10'(a), 610, 2), ISSUE_ACCEPTED);
    send(1, completion_record(10'(b), 610), QUEUE_MISMATCH);
    send(1, completion_record(10'(c), 610), UNKNOWN_BUFFER);
    settle(500);
    expect_head(a, 2, "after the mismatch");
    send(1, completion_record(10'(a), 610), COMPLETION_ACCEPTED);
    settle(500);
    expect_head(a, 3, "after the mismatched buffer completed");
    check_counters(8'b0010_0100);

    // window overflow at exactly head + 256, with and without a completion right behind
    head = 3;
    send(2, issue_record(10'(a), 620, 16'(head + 256)), WINDOW_OVERFLOW);
    send(2, issue_record(10'(a), 621, 16'(head + 255)), ISSUE_ACCEPTED);
    send(2, issue_record(10'(a), 622, 16'(head - 1)), WINDOW_OVERFLOW);
    send(2, issue_record(10'(a), 623, 16'(head + 32768)), WINDOW_OVERFLOW);
    send(2, issue_record(10'(a), 624, 16'(head + 256)), WINDOW_OVERFLOW);
    send(2, completion_record(10'(a), 624), UNKNOWN_BUFFER);
    send(2, completion_record(10'(a), 620), UNKNOWN_BUFFER);
    settle(500);
    expect_head(a, head, "after the dropped issues");

    // the dropped issues set nothing: the head stops at head + 255, whose buffer waits
    for (int slot = head; slot < head + 255; slot++) begin
      buffer = 630 + slot - head;
      send(slot % 4, issue_record(10'(a), 10'(buffer), 16'(slot)), ISSUE_ACCEPTED);
      send(slot % 4, completion_record(10'(a), 10'(buffer)), COMPLETION_ACCEPTED);
    end
    settle(2000);
    expect_head(a, head + 255, "window filled up to its last slot");
    send(2, completion_record(10'(a), 621), COMPLETION_ACCEPTED);
    settle(500);
    expect_head(a, head + 256, "after the last slot of the window");
    check_counters(8'b0010_0100);

    // reissue of a valid buffer changes nothing
    head = head + 256;
    send(3, issue_record(10'(a), 640, 16'(head + 1)), ISSUE_ACCEPTED);
    send(3, issue_record(10'(a), 640, 16'(head + 2)), REISSUE);
    send(3, issue_record(10'(b), 640, 5), REISSUE);
    send(3, issue_record(10'(b), 640, 6), REISSUE);
    send(3, completion_record(10'(b), 640), QUEUE_MISMATCH);
    send(3, completion_record(10'(a), 640), COMPLETION_ACCEPTED);
    settle(500);
    expect_head(a, head, "reissued slot");
    send(3, issue_record(10'(a), 641, 16'(head)), ISSUE_ACCEPTED);
    send(3, completion_record(10'(a), 641), COMPLETION_ACCEPTED);
    settle(500);
    expect_head(a, head + 2, "after the slot before the reissued buffer");
    send(0, issue_record(10'(a), 642, 16'(head + 2)), ISSUE_ACCEPTED);
    send(0, completion_record(10'(a), 642), COMPLETION_ACCEPTED);
    settle(500);
    expect_head(a, head + 3, "the reissue wrote no slot");
    check_counters(8'b0010_0100);

    // reserved opcodes and bits, on records that would otherwise be taken
    head = head + 3;
    send(1, issue_record(10'(a), 650, 16'(head)), ISSUE_ACCEPTED);
    for (int i = 0; i < 10; i++) begin
      record = completion_record(10'(a), 650);
      record[16 + i] = 1;
      send(i % 4, record, RESERVED_DROP);
    end
    record = completion_record(10'(a), 650);
    record[47:46] = 2;
    send(1, record, RESERVED_DROP);
    record[47:46] = 3;
    send(1, record, RESERVED_DROP);
    record = issue_record(10'(a), 651, 16'(head + 1));
    record[25] = 1;
    send(2, record, RESERVED_DROP);
    record = issue_record(10'(a), 651, 16'(head + 1));
    record[47:46] = 2;
    send(2, record, RESERVED_DROP);
    settle(500);
    expect_head(a, head, "after the reserved records");
    send(2, completion_record(10'(a), 651), UNKNOWN_BUFFER);
    send(1, completion_record(10'(a), 650), COMPLETION_ACCEPTED);
    settle(500);
    expect_head(a, head + 1, "after the reserved records and the real completion");
    check_counters(8'b0010_0100);

    errors_every_slice();
    stale_completion();

    // the reserved-record counter stops at 65535, and a write clears it
    for (int i = 0; i < 65540; i++) begin
      record = {2'(2 + i % 2), 46'(random_below(1 << 30))};
      send(i % 4, record, RESERVED_DROP);
    end
    wait_ports_idle(40000);
    reg_expect(ADDR_RSVD_DROPS, 65535, "RSVD_DROPS after 65,540 reserved records");
    reg_write_register(ADDR_RSVD_DROPS, 32'h1234);
    model.reserved_drops = 0;
    reg_expect(ADDR_RSVD_DROPS, 0, "RSVD_DROPS after a clear");

    // slice counters cleared by a write of any value
    reg_write_register(counter_address(6, 3), 0);
    model.clear_counter(6, 3);
    reg_write_register(counter_address(2, 0), 32'hFFFF_FFFF);
    model.clear_counter(2, 0);
    check_counters();

    single_start();
    single_scheduler_wrap();
    single_stop();
    single_wrapped_window();
  endtask

  function automatic int last_head_of(int queue, longint since);
    int head = -1;
    foreach (update_log[i]) begin
      if (update_log[i].queue == queue && update_log[i].presented >= since) begin
        head = update_log[i].head;
      end
    end
    return head;
  endfunction

  // Two buffers issued on slot 0 of queue 559 (slice 2, local queue 69) and completed on port 0, the second after
  // the head has passed slot 0. That completion is a duplicate and sets no bit, and slot 256 on a buffer of its own
  // then takes the head to 257.
  task automatic stale_completion();
    int        queue = queue_of(3'd2, 7'd69);
    string     label = "stale completion";
    longint    since;
    int        head;
    bit [31:0] accepted;
    bit [31:0] duplicates;
    bit [31:0] overflows;

    set_thresholds(1, 16);
    expect_head(queue, 0, {label, ", before the first issue"});
    send(0, issue_record(10'(queue), 10'd500, 16'h0000), ISSUE_ACCEPTED);
    send(0, issue_record(10'(queue), 10'd501, 16'h0000), ISSUE_ACCEPTED);
    since = cycle;
    send(0, completion_record(10'(queue), 10'd500), COMPLETION_ACCEPTED);
    wait_update(queue, since, 200);
    expect_head(queue, 1, {label, ", slot 0 completed on buffer 500"});
    send(0, completion_record(10'(queue), 10'd501), DUPLICATE);
    wait_ports_idle(100);
    wait_cycles(40);
    reg_read(counter_address(2, COUNT_COMPLETIONS), accepted);
    reg_read(counter_address(2, COUNT_DUPLICATES), duplicates);
    if (accepted != model.counters[2][COUNT_COMPLETIONS] || duplicates != model.counters[2][COUNT_DUPLICATES]) begin
      fail($sformatf("%s: the completion of buffer 501 for slot 0 of queue %0d after head 1 passed the slot leaves slice 2 at %0d completions accepted and %0d duplicates, expected %0d and %0d, a duplicate",
                     label, queue, accepted, duplicates, model.counters[2][COUNT_COMPLETIONS], model.counters[2][COUNT_DUPLICATES]));
    end

    // slots 1 to 255, each issued on a free buffer and completed at once
    for (int slot = 1; slot < 256; slot++) begin
      send(0, issue_record(10'(queue), 10'(501 + slot), 16'(slot)), ISSUE_ACCEPTED);
      send(0, completion_record(10'(queue), 10'(501 + slot)), COMPLETION_ACCEPTED);
    end
    wait_ports_idle(2000);
    wait_cycles(100);
    head = last_head_of(queue, since);
    if (head != 256) begin
      fail($sformatf("%s: slots 0 to 255 of queue %0d complete and slot 256 never issued, so its last update must carry head 256 (0x0100), but it carries %0d (0x%04h)",
                     label, queue, head, 16'(head)));
    end

    // slot 256 on a free buffer takes the head to 257
    since = cycle;
    send(0, issue_record(10'(queue), 10'd757, 16'h0100), ISSUE_ACCEPTED);
    wait_ports_idle(100);
    wait_cycles(40);
    reg_read(counter_address(2, COUNT_WINDOW), overflows);
    if (overflows != model.counters[2][COUNT_WINDOW]) begin
      fail($sformatf("%s: the issue of slot 256 of queue %0d at head 256 leaves slice 2 at %0d window overflows, expected %0d",
                     label, queue, overflows, model.counters[2][COUNT_WINDOW]));
    end
    send(0, completion_record(10'(queue), 10'd757), COMPLETION_ACCEPTED);
    wait_update(queue, since, 200);
    wait_cycles(40);
    head = last_head_of(queue, since);
    if (head != 257) begin
      fail($sformatf("%s: the completion of slot 256 of queue %0d on buffer 757 must move the head to 257 (0x0101), but the last update carries %0d",
                     label, queue, head));
    end
  endtask

  // Stale entry cases, one queue each, every record on one port and every event flushed as an update. Buffers first and
  // second are issued on slot 0 a few cycles apart, first completes, and the update of head 1 follows.
  task automatic two_on_slot_zero(int p, int queue, int first, int second, string label);
    longint since;

    expect_head(queue, 0, {label, ", before the first issue"});
    send(p, issue_record(10'(queue), 10'(first), 16'h0000), ISSUE_ACCEPTED);
    send_gap(p, 4);
    send(p, issue_record(10'(queue), 10'(second), 16'h0000), ISSUE_ACCEPTED);
    send_gap(p, 4);
    since = cycle;
    send(p, completion_record(10'(queue), 10'(first)), COMPLETION_ACCEPTED);
    wait_update(queue, since, 200);
    if (last_head_of(queue, since) != 1) begin
      fail($sformatf("%s: slot 0 of queue %0d completed on buffer %0d, so an update must carry head 1, but the last carries %0d",
                     label, queue, first, last_head_of(queue, since)));
    end
  endtask

  // slots first to last, each issued on buffer first_buffer onward and completed at once
  task automatic complete_slots(int p, int queue, int first, int last, int first_buffer);
    for (int slot = first; slot <= last; slot++) begin
      send(p, issue_record(10'(queue), 10'(first_buffer + slot - first), 16'(slot)), ISSUE_ACCEPTED);
      send(p, completion_record(10'(queue), 10'(first_buffer + slot - first)), COMPLETION_ACCEPTED);
    end
    wait_ports_idle(4000);
    wait_cycles(100);
  endtask

  // one completion and the change it makes to the slice's counters 0 (accepted) and 2 (duplicates)
  task automatic lap_completion(int p, int queue, int buffer, outcome_e intended, string label);
    int        slice = slice_of(10'(queue));
    bit [31:0] accepted [2];
    bit [31:0] duplicates [2];
    bit        duplicate = intended == DUPLICATE;

    reg_read(counter_address(slice, COUNT_COMPLETIONS), accepted[0]);
    reg_read(counter_address(slice, COUNT_DUPLICATES), duplicates[0]);
    send(p, completion_record(10'(queue), 10'(buffer)), intended);
    wait_ports_idle(100);
    wait_cycles(40);
    reg_read(counter_address(slice, COUNT_COMPLETIONS), accepted[1]);
    reg_read(counter_address(slice, COUNT_DUPLICATES), duplicates[1]);
    if (accepted[1] - accepted[0] != 32'(!duplicate) || duplicates[1] - duplicates[0] != 32'(duplicate)) begin
      fail($sformatf("%s: the completion of buffer %0d of queue %0d adds %0d to slice %0d's completions accepted and %0d to its duplicates, expected %0d and %0d (%s)",
                     label, buffer, queue, accepted[1] - accepted[0], slice, duplicates[1] - duplicates[0], !duplicate, duplicate,
                     model.outcome_name(intended)));
    end
  endtask

  // the last update of a queue since a cycle, or none when head is -1
  task automatic expect_last_head(int queue, longint since, int head, string label);
    int last = last_head_of(queue, since);
    if (last != head && head < 0) begin
      fail($sformatf("%s: no update of queue %0d may follow, but one carries %0d (0x%04h)", label, queue, last, 16'(last)));
    end else if (last != head) begin
      fail($sformatf("%s: the last update of queue %0d must carry head %0d (0x%04h), but %s", label, queue, head, 16'(head),
                     last < 0 ? "none came" : $sformatf("it carries %0d (0x%04h)", last, 16'(last))));
    end
  endtask

  // Queue 709 (slice 6, local queue 88): buffer 501 of slot 0 completes after slot 256 was issued on buffer 502. The
  // completion is a duplicate, so the head stops at 256 until buffer 502 completes.
  task automatic test_stale_issued();
    int     queue = queue_of(3'd6, 7'd88);
    string  label = "slot 256 issued before the stale completion";
    longint since;

    start_up();
    set_thresholds(1, 50);
    since = cycle;
    two_on_slot_zero(1, queue, 500, 501, label);
    send(1, issue_record(10'(queue), 10'd502, 16'h0100), ISSUE_ACCEPTED);
    wait_ports_idle(100);
    wait_cycles(400);
    lap_completion(1, queue, 501, DUPLICATE, label);
    complete_slots(1, queue, 1, 255, 503);
    expect_last_head(queue, since, 256, {label, ", slots 0 to 255 complete"});
    since = cycle;
    lap_completion(1, queue, 502, COMPLETION_ACCEPTED, label);
    wait_update(queue, since, 200);
    wait_cycles(40);
    expect_last_head(queue, since, 257, {label, ", buffer 502 of slot 256 complete"});
    settle(500);
    check_counters(8'b0100_0000);
  endtask

  // Queue 112 (slice 7, local queue 14): slot 256 is opened by the issue of slot 257 on buffer 502 and never issued,
  // and buffer 501 of slot 0 then completes. The completion is a duplicate, so the head stops at 256.
  task automatic test_stale_opened();
    int     queue = queue_of(3'd7, 7'd14);
    string  label = "slot 256 opened before the stale completion";
    longint since;

    start_up();
    set_thresholds(1, 50);
    since = cycle;
    two_on_slot_zero(1, queue, 500, 501, label);
    complete_slots(1, queue, 1, 1, 503);
    expect_last_head(queue, since, 2, {label, ", slots 0 and 1 complete"});
    send(1, issue_record(10'(queue), 10'd502, 16'h0101), ISSUE_ACCEPTED);
    wait_ports_idle(100);
    wait_cycles(400);
    lap_completion(1, queue, 501, DUPLICATE, label);
    complete_slots(1, queue, 2, 255, 504);
    lap_completion(1, queue, 502, COMPLETION_ACCEPTED, label);
    wait_cycles(200);
    expect_last_head(queue, since, 256, {label, ", slots 0 to 255 and 257 complete"});
    settle(500);
    check_counters(8'b1000_0000);
  endtask

  // Queue 709 (slice 6, local queue 88) from head 0, the first slot of a lap: slots 0 to 199, each issued on its own
  // buffer and completed right after, one record a cycle on port 1. A scan may run at every completion, so each slot
  // must reach an update within the 16-cycle reclaim bound plus the coalescer's timer, and the head must not wait
  // at slot 0 for the issues to stop.
  task automatic test_stale_lap_latency();
    int     queue = queue_of(3'd6, 7'd88);
    int     slots = 200;
    int     timer = 50;
    int     bound = 16 + timer;
    int     worst = 0;
    int     late = 0;
    int     latency;
    longint since;
    longint covered;

    start_up();
    set_thresholds(1, timer);
    since = cycle;
    for (int slot = 0; slot < slots; slot++) begin
      send(1, issue_record(10'(queue), 10'(100 + slot), 16'(slot)), ISSUE_ACCEPTED);
      send(1, completion_record(10'(queue), 10'(100 + slot)), COMPLETION_ACCEPTED);
    end
    wait_ports_idle(4 * slots);
    wait_cycles(bound + 20);

    // the first update past each slot, against its completion's edge
    for (int slot = 0; slot < slots; slot++) begin
      covered = -1;
      foreach (update_log[i]) begin
        if (update_log[i].queue == queue && update_log[i].presented >= since && update_log[i].head > slot) begin
          covered = update_log[i].presented;
          break;
        end
      end
      latency = covered < 0 ? 1 << 30 : int'(covered - completion_edge[6][100 + slot]);
      if (latency > bound && late == 0) begin
        fail($sformatf("lap's first slot: slot %0d of queue %0d completed at edge %0d on buffer %0d, and %s", slot, queue,
                       completion_edge[6][100 + slot], 100 + slot,
                       covered < 0 ? "no update has passed it" : $sformatf("the first update past it came %0d cycles later, over %0d", latency, bound)));
      end
      late += latency > bound ? 1 : 0;
      worst = covered >= 0 && latency > worst ? latency : worst;
    end
    note($sformatf("lap's first slot: %0d updates for %0d slots, %0d slots passed later than %0d cycles after their completion, at most %0d cycles",
                   updates_of(queue, since), slots, late, bound, worst));
    expect_last_head(queue, since, slots, "lap's first slot, every slot complete");
    settle(500);
    check_counters(8'b0100_0000);
  endtask

  // seven slices keep the merge busy with events; the eighth slice's one event still passes within a few turns
  task automatic merge_fairness();
    descriptor_t slots [$];
    descriptor_t descriptor;
    descriptor_t probe;
    int          queue;
    int          latency;
    longint      since;

    set_thresholds(1, 16);
    for (int slice = 0; slice < 7; slice++) begin
      for (int j = 0; j < 8; j++) begin
        queue = queue_of(3'(slice), 7'(60 + j));
        for (int k = 0; k < 24; k++) begin
          descriptor = '{queue: 10'(queue), buffer: 10'(512 + 24 * j + k), slot: take_slot(queue)};
          slots.push_back(descriptor);
          send(slice % 4, issue_record(descriptor.queue, descriptor.buffer, descriptor.slot), ISSUE_ACCEPTED);
        end
      end
    end
    queue = queue_of(3'(7), 7'(60));
    probe = '{queue: 10'(queue), buffer: 10'(512), slot: take_slot(queue)};
    send(3, issue_record(probe.queue, probe.buffer, probe.slot), ISSUE_ACCEPTED);
    settle(4000);

    since = cycle;
    for (int k = 0; k < 24; k++) begin
      for (int j = 0; j < 8; j++) begin
        for (int slice = 0; slice < 7; slice++) begin
          send_completion(slice % 4, slots[(8 * slice + j) * 24 + k]);
        end
      end
      if (k == 8) begin
        send_completion(3, probe);
      end
    end
    wait_update(probe.queue, since, 1000);
    if (updates_of(probe.queue, since) == 0) begin
      fail("slice 7: no update while seven slices sent events");
    end else begin
      latency = int'(first_update_of(probe.queue, since) - completion_edge[7][probe.buffer]);
      note($sformatf("slice 7: update %0d cycles after its completion, the other slices sending events", latency));
      if (latency > 150) begin
        fail($sformatf("slice 7: update %0d cycles after its completion while seven slices kept the merge busy", latency));
      end
    end
    settle(4000);
  endtask

  // update stream held back until the coalescer and its output buffer are full
  task automatic test_backpressure();
    int     queues [$];
    longint start_records;
    longint start_beats;

    start_up();
    random_queues(64, queues);
    use_queues(queues);
    set_thresholds(2, 32);
    generator_min_outstanding = 8;
    generator_max_outstanding = 32;
    ready_percent = 0;
    stuck_limit = 0;
    generator_on = 1;
    wait_cycles(1200);
    if (!upd_valid) begin
      fail("no beat waits on the update stream after 1,200 cycles without upd_ready");
    end

    // the coalescer is full by now and holds the slices back, but records are still taken
    start_beats = beats_transferred;
    start_records = records_accepted;
    wait_cycles(600);
    note($sformatf("with the update stream held: %0d records accepted in 600 cycles", records_accepted - start_records));
    if (records_accepted - start_records < 300) begin
      fail($sformatf("only %0d records accepted in 600 cycles while the update stream was held", records_accepted - start_records));
    end
    if (beats_transferred != start_beats) begin
      fail("beats transferred without upd_ready");
    end

    // release, then short pulses of upd_ready
    ready_percent = 100;
    wait_cycles(500);
    ready_percent = 8;
    wait_cycles(1000);
    ready_percent = 50;
    wait_cycles(500);
    drain_generator(8000);
    ready_percent = 100;
    set_thresholds(32, 16);
    settle(3000);
    merge_fairness();
    check_counters();
  endtask

  // issue count slots of a queue on one port, with buffers from first
  task automatic issue_slots(int p, int queue, int count, int first_buffer, ref descriptor_t descriptors [$]);
    descriptor_t descriptor;
    descriptors.delete();
    for (int i = 0; i < count; i++) begin
      descriptor = '{queue: 10'(queue), buffer: 10'(first_buffer + i), slot: take_slot(queue)};
      descriptors.push_back(descriptor);
      send(p, issue_record(descriptor.queue, descriptor.buffer, descriptor.slot), ISSUE_ACCEPTED);
    end
    wait_ports_idle(2000);
    wait_cycles(30);
  endtask

  // one queue of slice 0 taken past slot 16384 in windows of 64 slots over the four ports, then the
  // double-scan cases there, so that a scan takes the head forwarded from the one before with bit 14 set
  task automatic high_head_double_scan();
    int          queue = queue_of(3'd0, 7'd60);
    descriptor_t window [$];
    descriptor_t descriptor;

    set_thresholds(32, 16);
    while (next_slot[queue] < 16'd16400) begin
      window.delete();
      for (int k = 0; k < 64; k++) begin
        descriptor.queue = 10'(queue);
        descriptor.slot = take_slot(queue);
        descriptor.buffer = 10'(768 + descriptor.slot % 128);
        window.push_back(descriptor);
        send(descriptor.slot % 4, issue_record(descriptor.queue, descriptor.buffer, descriptor.slot), ISSUE_ACCEPTED);
      end
      foreach (window[k]) begin
        send_completion(window[k].slot % 4, window[k]);
      end
    end
    wait_ports_idle(40000);
    settle(2000);
    expect_head(queue, next_slot[queue], "a queue taken past slot 16384");
    review_double_scan(queue, 900);
    settle(1000);
  endtask

  function automatic void send_completion(int p, descriptor_t descriptor);
    send(p, completion_record(descriptor.queue, descriptor.buffer), COMPLETION_ACCEPTED);
  endfunction

  task automatic wait_update(int queue, longint since, int limit);
    int waited = 0;
    while (updates_of(queue, since) == 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  // one write, and the core cycles at which it started and ended
  task automatic timed_write(bit [11:0] addr, bit [31:0] data, output longint started, output longint ended);
    started = cycle;
    reg_write_register(addr, data);
    ended = cycle;
  endtask

  task automatic test_registers();
    descriptor_t d [$];
    descriptor_t e [$];
    int          queue = queue_of(3, 20);
    int          evicted [$];
    longint      since;
    longint      started;
    longint      ended;
    int          latency;
    int          slice;
    int          kind;
    int          queues [$];
    bit [31:0]   data;
    bit [11:0]   unused [$] = '{12'h014, 12'h018, 12'h01C, 12'h028, 12'h02C, 12'h0FC, 12'h200, 12'h204, 12'h7FC, 12'hFFC};

    start_up();

    // reset values and the address map
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 1, "STATUS");
    reg_expect(ADDR_COAL_COUNT, 32, "COAL_COUNT reset value");
    reg_expect(ADDR_COAL_TIMER, 256, "COAL_TIMER reset value");
    reg_expect(ADDR_RSVD_DROPS, 0, "RSVD_DROPS reset value");
    reg_expect(ADDR_BIST_FAIL0, 0, "BIST_FAIL0 reset value");
    reg_expect(ADDR_BIST_FAIL1, 0, "BIST_FAIL1 reset value");
    foreach (unused[i]) begin
      reg_write_register(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], 0, "unused address");
    end
    reg_write_register(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 1, "STATUS after a write");
    reg_write_register(ADDR_BIST_FAIL0, 32'hFFFF_FFFF);
    reg_expect(ADDR_BIST_FAIL0, 0, "BIST_FAIL0 after a write");
    reg_write_register(ADDR_BIST_FAIL1, 32'hFFFF_FFFF);
    reg_expect(ADDR_BIST_FAIL1, 0, "BIST_FAIL1 after a write");
    // a slow host that holds reg_req after reg_ack
    reg_hold_cycles = 6;
    reg_expect(ADDR_ID, ID_VALUE, "ID read by a slow host");
    reg_write_register(ADDR_COAL_TIMER, 32'h0000_0123);
    reg_expect(ADDR_COAL_TIMER, 32'h0000_0123, "COAL_TIMER written by a slow host");
    reg_expect(counter_address(1, 0), 0, "slice counter read by a slow host");
    reg_hold_cycles = 0;

    reg_write_register(ADDR_COAL_COUNT, 32'h0000_A5C3);
    reg_expect(ADDR_COAL_COUNT, 32'h0000_A5C3, "COAL_COUNT");
    reg_write_register(ADDR_COAL_TIMER, 32'h0000_5A3C);
    reg_expect(ADDR_COAL_TIMER, 32'h0000_5A3C, "COAL_TIMER");
    reg_expect(12'h00B, 32'h0000_A5C3, "COAL_COUNT with reg_addr[1:0] = 3");
    reg_write_register(12'h00D, 32'h0000_0077);
    reg_expect(ADDR_COAL_TIMER, 32'h0000_0077, "COAL_TIMER written with reg_addr[1:0] = 1");
    reg_expect(ADDR_COAL_COUNT, 32'h0000_A5C3, "COAL_COUNT after a write of COAL_TIMER");
    for (int s = 0; s < 8; s++) begin
      reg_write_register(counter_address(s, 7), 32'hFFFF_FFFF);
      reg_expect(counter_address(s, 7), 0, "slice counter 7");
    end

    // counters, read and cleared one at a time
    set_thresholds(1, 16);
    random_queues(32, queues);
    use_queues(queues);
    generator_error_percent = 20;
    generator_on = 1;
    wait_cycles(1000);
    drain_generator(4000);
    settle(2000);
    check_counters();
    for (int i = 0; i < 14; i++) begin
      slice = i < 7 ? i : 7;
      kind = i < 7 ? i : i - 7;
      reg_write_register(counter_address(slice, kind), 32'(random_below(65536)));
      model.clear_counter(slice, kind);
      reg_expect(counter_address(slice, kind), 0, "counter after a clear");
    end

    // count threshold
    set_thresholds(4, 65535);
    issue_slots(1, queue, 16, 512, d);
    since = cycle;
    for (int i = 0; i < 3; i++) begin
      send_completion(1, d[i]);
      send_gap(1, 30);
    end
    wait_cycles(200);
    if (updates_of(queue, since) != 0) begin
      fail("COAL_COUNT 4: an update after three reclaimed slots");
    end
    send_completion(1, d[3]);
    wait_update(queue, since, 60);
    expect_head(queue, d[3].slot + 1, "COAL_COUNT 4 after four slots");
    if (updates_of(queue, since) != 1) begin
      fail($sformatf("COAL_COUNT 4: %0d updates for four slots", updates_of(queue, since)));
    end
    since = cycle;
    send_completion(1, d[5]);
    send_completion(1, d[6]);
    send_completion(1, d[7]);
    wait_cycles(200);
    if (updates_of(queue, since) != 0) begin
      fail("COAL_COUNT 4: an update while slot 4 is incomplete");
    end
    send_completion(1, d[4]);
    wait_update(queue, since, 60);
    expect_head(queue, d[7].slot + 1, "COAL_COUNT 4 after slots 4 to 7 in one scan");
    since = cycle;
    send_completion(1, d[8]);
    wait_cycles(200);
    if (updates_of(queue, since) != 0) begin
      fail("COAL_COUNT 4: an update after one slot");
    end

    // a lower threshold applies to the waiting entry
    timed_write(ADDR_COAL_COUNT, 1, started, ended);
    wait_update(queue, since, 60);
    expect_head(queue, d[8].slot + 1, "after COAL_COUNT fell to 1");
    if (updates_of(queue, since) == 1 && (update_log[$].presented < started || update_log[$].presented > ended + 20)) begin
      fail($sformatf("update for the waiting entry at cycle %0d, the write of COAL_COUNT lasted from %0d to %0d",
                     update_log[$].presented, started, ended));
    end

    // timer threshold, from the first event merged into an entry
    set_thresholds(65535, 150);
    since = cycle;
    send_completion(1, d[9]);
    send_gap(1, 50);
    send_completion(1, d[10]);
    wait_update(queue, since, 400);
    if (updates_of(queue, since) != 1) begin
      fail($sformatf("COAL_TIMER 150: %0d updates", updates_of(queue, since)));
    end else begin
      latency = int'(update_log[$].presented - completion_edge[3][d[9].buffer]);
      note($sformatf("COAL_TIMER 150: update %0d cycles after the first completion", latency));
      if (latency < 150 || latency > 150 + 20) begin
        fail($sformatf("COAL_TIMER 150: update %0d cycles after the first completion", latency));
      end
    end
    expect_head(queue, d[10].slot + 1, "COAL_TIMER merged entry");

    // thresholds of 0 act as 1
    set_thresholds(65535, 0);
    since = cycle;
    send_completion(1, d[11]);
    wait_update(queue, since, 100);
    latency = int'(update_log[$].presented - accept_edge[1]);
    if (updates_of(queue, since) != 1 || latency > 18) begin
      fail($sformatf("COAL_TIMER 0: %0d updates, %0d cycles", updates_of(queue, since), latency));
    end
    set_thresholds(0, 65535);
    since = cycle;
    send_completion(1, d[12]);
    wait_update(queue, since, 100);
    latency = int'(update_log[$].presented - accept_edge[1]);
    if (updates_of(queue, since) != 1 || latency > 16) begin
      fail($sformatf("COAL_COUNT 0: %0d updates, %0d cycles", updates_of(queue, since), latency));
    end

    // a lower timer flushes an old entry
    set_thresholds(65535, 65535);
    since = cycle;
    send_completion(1, d[13]);
    send_completion(1, d[14]);
    wait_cycles(300);
    if (updates_of(queue, since) != 0) begin
      fail("COAL_TIMER 65535: an update within 300 cycles");
    end
    timed_write(ADDR_COAL_TIMER, 50, started, ended);
    wait_update(queue, since, 60);
    expect_head(queue, d[14].slot + 1, "after COAL_TIMER fell to 50");
    if (updates_of(queue, since) == 1 && (update_log[$].presented < started || update_log[$].presented > ended + 20)) begin
      fail($sformatf("update for the old entry at cycle %0d, the write of COAL_TIMER lasted from %0d to %0d",
                     update_log[$].presented, started, ended));
    end
    send_completion(1, d[15]);
    settle(500);

    // sixteen entries: a seventeenth queue flushes the oldest
    set_thresholds(65535, 65535);
    for (int i = 0; i < 18; i++) begin
      evicted.push_back(queue_of(3'(i % 8), 7'(40 + i)));
      issue_slots(i % 4, evicted[i], 2, 520 + 2 * i, e);
    end
    since = cycle;
    for (int i = 0; i < 16; i++) begin
      send(i % 4, completion_record(10'(evicted[i]), 10'(520 + 2 * i)), COMPLETION_ACCEPTED);
      wait_cycles(30);
    end
    wait_cycles(100);
    foreach (evicted[i]) begin
      if (updates_of(evicted[i], since) != 0) begin
        fail($sformatf("an update of queue %0d with sixteen entries taken", evicted[i]));
      end
    end
    send(0, completion_record(10'(evicted[16]), 10'(520 + 2 * 16)), COMPLETION_ACCEPTED);
    wait_cycles(60);
    if (updates_of(evicted[0], since) != 1) begin
      fail("a seventeenth queue did not flush the oldest entry");
    end
    send(1, completion_record(10'(evicted[17]), 10'(520 + 2 * 17)), COMPLETION_ACCEPTED);
    wait_cycles(60);
    if (updates_of(evicted[1], since) != 1) begin
      fail("an eighteenth queue did not flush the second oldest entry");
    end
    for (int i = 2; i < 18; i++) begin
      if (updates_of(evicted[i], since) != 0) begin
        fail($sformatf("queue %0d flushed out of age order", evicted[i]));
      end
    end

    // an event merges into its queue's entry and the update carries the newest head
    since = cycle;
    send(1, completion_record(10'(evicted[5]), 10'(521 + 2 * 5)), COMPLETION_ACCEPTED);
    wait_cycles(60);
    if (updates_of(evicted[5], since) != 0) begin
      fail("an event of a queue with an entry flushed it");
    end
    set_thresholds(65535, 1);
    settle(500);
    expect_head(evicted[5], 2, "merged entry");
    for (int i = 0; i < 18; i++) begin
      if (i != 5) begin
        send(i % 4, completion_record(10'(evicted[i]), 10'(521 + 2 * i)), COMPLETION_ACCEPTED);
      end
    end
    set_thresholds(32, 16);
    settle(1000);
    check_counters();
  endtask

  // memory BIST, clean or with the fault that +mbist_fault plants
  task automatic test_bist();
    string     fault = "";
    int        fault_slice = -1;
    int        fault_macro = -1;
    bit [31:0] expected [2] = '{0, 0};
    bit [31:0] data;
    int        waited = 0;
    int        queues [$];
    string     names [7] = '{"u_map0", "u_map1", "u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_qstate"};

    if ($value$plusargs("mbist_fault=%s", fault)) begin
      for (int i = 0; i + 8 < fault.len(); i++) begin
        if (fault.substr(i, i + 7) == "u_slice_") begin
          fault_slice = int'(fault.getc(i + 8)) - 48;
        end
      end
      foreach (names[m]) begin
        for (int i = 0; i + names[m].len() <= fault.len(); i++) begin
          if (fault.substr(i, i + names[m].len() - 1) == names[m]) begin
            fault_macro = m;
          end
        end
      end
      if (fault_slice < 0 || fault_slice > 7 || fault_macro < 0) begin
        fail({"cannot place the fault ", fault});
      end else begin
        expected[fault_slice / 4][7 * (fault_slice % 4) + fault_macro] = 1;
        note($sformatf("fault planted in slice %0d macro %0d", fault_slice, fault_macro));
      end
    end

    start_up();
    for (int k = 0; k < 64; k++) begin
      if (slice_of(10'(16 * k + 1)) != fault_slice) begin
        queues.push_back(16 * k + 1);
      end
    end
    use_queues(queues);
    generator_on = 1;
    wait_cycles(300);
    drain_generator(3000);
    set_thresholds(32, 16);
    settle(1000);
    if (mbist_done) begin
      fail("mbist_done is high before BIST");
    end

    // BIST given up halfway: the reset leaves no trace of it
    for (int abort = 0; abort < 2; abort++) begin
      mbist_request = 1;
      wait_cycles(abort == 0 ? 417 : 902);
      mbist_request = 0;
      core_reset(8);
      wait_ports_ready(CLEAR_CYCLES + 200);
      reg_expect(ADDR_STATUS, 1, "STATUS after BIST was given up");
      reg_expect(ADDR_BIST_FAIL0, 0, "BIST_FAIL0 after BIST was given up");
      reg_expect(ADDR_BIST_FAIL1, 0, "BIST_FAIL1 after BIST was given up");
      if (mbist_done || mbist_fail) begin
        fail("mbist_done or mbist_fail high after BIST was given up");
      end
    end

    // BIST asked for while the memory clear still runs, so that it starts once the clear has finished
    core_reset(8);
    mbist_request = 1;
    while (!mbist_done && waited < 100000) begin
      wait_cycles(1);
      waited++;
    end
    if (!mbist_done) begin
      fail("mbist_done did not rise");
    end
    note($sformatf("BIST ran %0d cycles", waited));
    if (mbist_fail != (expected[0] != 0 || expected[1] != 0)) begin
      fail($sformatf("mbist_fail is %0d", mbist_fail));
    end
    reg_read(ADDR_STATUS, data);
    if (data[2:1] != {mbist_fail, 1'b1}) begin
      fail($sformatf("STATUS reads %h after BIST", data));
    end
    reg_expect(ADDR_BIST_FAIL0, expected[0], "BIST_FAIL0");
    reg_expect(ADDR_BIST_FAIL1, expected[1], "BIST_FAIL1");
    wait_cycles(100);
    if (!mbist_done || mbist_fail != (expected[0] != 0 || expected[1] != 0)) begin
      fail("mbist_done or mbist_fail changed after the test ended");
    end

    // the core is reset before traffic resumes
    mbist_request = 0;
    wait_cycles(10);
    core_reset(8);
    wait_ports_ready(CLEAR_CYCLES + 200);
    reg_expect(ADDR_STATUS, 1, "STATUS after BIST and reset");
    reg_expect(ADDR_BIST_FAIL0, 0, "BIST_FAIL0 after reset");
    reg_expect(ADDR_BIST_FAIL1, 0, "BIST_FAIL1 after reset");
    if (mbist_done || mbist_fail) begin
      fail("mbist_done or mbist_fail high after reset");
    end
    generator_on = 1;
    wait_cycles(500);
    drain_generator(3000);
    settle(1000);
    if (fault_slice < 0) begin
      check_counters();
    end
  endtask

  // review: two completions of one queue close together in an idle slice, counted once
  task automatic review_double_scan(int queue, int buffer_base);
    descriptor_t d [3];
    descriptor_t first;
    descriptor_t second;
    int          second_port;
    longint      since;

    set_thresholds(3, 65535);
    for (int order = 0; order < 2; order++) begin
      for (int gap = 0; gap < 7; gap++) begin
        for (int i = 0; i < 3; i++) begin
          d[i] = '{queue: 10'(queue), buffer: 10'(buffer_base + i), slot: take_slot(queue)};
        end
        first = order == 0 ? d[0] : d[1];
        second = order == 0 ? d[1] : d[0];
        second_port = gap == 0 ? 1 : 0;
        send(0, issue_record(first.queue, first.buffer, first.slot), ISSUE_ACCEPTED);
        send(second_port, issue_record(second.queue, second.buffer, second.slot), ISSUE_ACCEPTED);
        send(2, issue_record(d[2].queue, d[2].buffer, d[2].slot), ISSUE_ACCEPTED);
        wait_ports_idle(100);
        wait_cycles(30);

        // the two completions land in consecutive cycles of one port, or in one cycle on two
        since = cycle;
        send_completion(0, first);
        if (gap > 1) begin
          send_gap(0, gap - 2);
        end
        send_completion(second_port, second);
        wait_cycles(150);
        if (updates_of(queue, since) != 0) begin
          fail($sformatf("two slots %0d cycles apart counted as three or more", gap));
        end
        send_completion(2, d[2]);
        wait_update(queue, since, 60);
        if (updates_of(queue, since) != 1) begin
          fail($sformatf("two slots %0d cycles apart and a third: %0d updates", gap, updates_of(queue, since)));
        end
        expect_head(queue, d[2].slot + 1, "two completions close together and a third");
      end
    end
  endtask

  // review: a set of the scanned queue, and of another queue in the same bank, around the scan's clear
  task automatic review_clear_collision();
    int          a = queue_of(1, 12);
    int          b = queue_of(1, 44);
    descriptor_t da [$];
    descriptor_t db [$];
    descriptor_t scrub [$];
    int          cleared [$];
    int          head;
    int          match;
    bit          candidate;

    set_thresholds(1, 16);
    for (int gap = 0; gap < 10; gap++) begin
      issue_slots(0, a, 5, 512 + 10 * gap, da);
      issue_slots(2, b, 4, 640 + 10 * gap, db);
      match = 0;
      for (int i = 0; i < 4; i++) begin
        if (db[i].slot[1:0] == da[0].slot[1:0]) begin
          match = i;
        end
      end
      for (int i = 0; i < match; i++) begin
        send_completion(2, db[i]);
      end
      settle(500);
      cleared.push_back(da[0].slot);
      send_completion(0, da[0]);
      send_gap(1, gap);
      send_completion(1, da[4]);
      send_gap(2, gap);
      send_completion(2, db[match]);
      wait_cycles(40);
      for (int i = 1; i < 4; i++) begin
        send_completion(0, da[i]);
      end
      for (int i = match + 1; i < 4; i++) begin
        send_completion(2, db[i]);
      end
      settle(500);
    end

    // no cleared bit came back: every slot of the next window completes except those that share a cleared slot's bit
    head = model.reported[a];
    for (int i = 0; i < 256; i++) begin
      scrub.push_back('{queue: 10'(a), buffer: 10'(i < 128 ? 256 + i : 640 + i), slot: 16'(head + i)});
      send(i % 4, issue_record(10'(a), scrub[i].buffer, scrub[i].slot), ISSUE_ACCEPTED);
    end
    next_slot[a] = 16'(head + 256);
    wait_ports_idle(2000);
    wait_cycles(30);
    for (int i = 0; i < 256; i++) begin
      candidate = 0;
      foreach (cleared[j]) begin
        candidate |= scrub[i].slot[7:0] == 8'(cleared[j]);
      end
      if (!candidate) begin
        send_completion(i % 4, scrub[i]);
      end
    end
    settle(2000);
    for (int i = 0; i < 256; i++) begin
      candidate = 0;
      foreach (cleared[j]) begin
        candidate |= scrub[i].slot[7:0] == 8'(cleared[j]);
      end
      if (candidate) begin
        send_completion(i % 4, scrub[i]);
        settle(500);
      end
    end
    expect_head(a, head + 256, "window after the clear collisions");
  endtask

  // review: an issue of a queue while the queue is being scanned
  task automatic review_issue_during_scan();
    int          queue = queue_of(6, 33);
    descriptor_t d [$];
    descriptor_t more [$];
    descriptor_t fill [$];
    int          head;

    set_thresholds(1, 16);
    issue_slots(0, queue, 10, 512, d);
    for (int gap = 0; gap < 10; gap++) begin
      send_completion(0, d[gap]);
      send_gap(1, gap);
      more.push_back('{queue: 10'(queue), buffer: 10'(600 + gap), slot: take_slot(queue)});
      send(1, issue_record(10'(queue), more[gap].buffer, more[gap].slot), ISSUE_ACCEPTED);
      settle(500);
      expect_head(queue, d[gap].slot + 1, "issue during a scan");
    end
    foreach (more[i]) begin
      send_completion(1, more[i]);
    end
    settle(500);

    // the window is still exactly where the head says
    head = model.reported[queue];
    for (int i = 0; i < 256; i++) begin
      fill.push_back('{queue: 10'(queue), buffer: 10'(640 + i), slot: 16'(head + i)});
      send(i % 4, issue_record(10'(queue), fill[i].buffer, fill[i].slot), ISSUE_ACCEPTED);
    end
    wait_ports_idle(2000);
    wait_cycles(30);
    send(0, issue_record(10'(queue), 10'(1000), 16'(head + 256)), WINDOW_OVERFLOW);
    next_slot[queue] = 16'(head + 256);
    wait_ports_idle(100);
    wait_cycles(20);
    foreach (fill[i]) begin
      send_completion(i % 4, fill[i]);
    end
    settle(2000);
    expect_head(queue, head + 256, "window after issues during scans");
  endtask

  // review: an issue and its completion next to each other on one port
  task automatic review_adjacent();
    int queue = queue_of(5, 90);
    int other = queue_of(5, 91);
    int head;
    bit [15:0] slot;

    set_thresholds(1, 16);
    for (int gap = 0; gap < 4; gap++) begin
      for (int p = 0; p < 4; p++) begin
        slot = take_slot(queue);
        send(p, issue_record(10'(queue), 10'(520 + p), slot), ISSUE_ACCEPTED);
        if (gap > 0) begin
          send_gap(p, gap - 1);
        end
        send(p, completion_record(10'(queue), 10'(520 + p)), COMPLETION_ACCEPTED);
      end
      settle(500);
    end

    // issues dropped for the window, each followed by its completion, while the head's slot waits
    head = model.reported[queue];
    slot = take_slot(queue);
    send(0, issue_record(10'(queue), 10'(530), slot), ISSUE_ACCEPTED);
    wait_ports_idle(100);
    wait_cycles(20);
    for (int p = 0; p < 4; p++) begin
      send(p, issue_record(10'(queue), 10'(540 + p), 16'(head + 256 + p)), WINDOW_OVERFLOW);
      send(p, completion_record(10'(queue), 10'(540 + p)), UNKNOWN_BUFFER);
    end
    settle(500);
    expect_head(queue, head, "dropped issues and their completions");

    // a reissue dropped, its completion naming the other queue
    send(0, issue_record(10'(other), 10'(530), 0), REISSUE);
    send(0, completion_record(10'(other), 10'(530)), QUEUE_MISMATCH);
    settle(500);
    send(0, completion_record(10'(queue), 10'(530)), COMPLETION_ACCEPTED);
    settle(500);
    expect_head(queue, head + 1, "completion after the dropped reissue");
  endtask

  // review: issues of one queue on two ports, the later slot first
  task automatic review_issue_order();
    int queue = queue_of(3, 100);
    descriptor_t early;
    descriptor_t late;
    descriptor_t fill [$];
    int head;

    set_thresholds(1, 16);
    for (int gap = 0; gap < 5; gap++) begin
      early = '{queue: 10'(queue), buffer: 10'(520 + 2 * gap), slot: take_slot(queue)};
      late = '{queue: 10'(queue), buffer: 10'(521 + 2 * gap), slot: take_slot(queue)};
      send(1, issue_record(late.queue, late.buffer, late.slot), ISSUE_ACCEPTED);
      send_gap(0, gap);
      send(0, issue_record(early.queue, early.buffer, early.slot), ISSUE_ACCEPTED);
      wait_ports_idle(100);
      wait_cycles(20);
      send_completion(1, late);
      send_completion(0, early);
      settle(500);
    end
    head = model.reported[queue];
    for (int i = 0; i < 256; i++) begin
      fill.push_back('{queue: 10'(queue), buffer: 10'(600 + i), slot: 16'(head + 255 - i)});
      send(i % 4, issue_record(10'(queue), fill[i].buffer, fill[i].slot), ISSUE_ACCEPTED);
    end
    wait_ports_idle(2000);
    wait_cycles(30);
    next_slot[queue] = 16'(head + 256);
    foreach (fill[i]) begin
      send_completion(i % 4, fill[i]);
    end
    settle(2000);
    expect_head(queue, head + 256, "window after out-of-order issues");
  endtask

  // The top carries at most 1.6 records a cycle into one slice, eight credits over a credit loop of five cycles
  // (Alpamayo-TXC specification, Latency and throughput). A slice fed by the bench with its credits returned at once
  // takes two. The interface gives no pipeline depth of the slice, so the bounds allow 8 cycles of fill and drain
  // over the ideal time of each run.
  localparam real TOP_SLICE_RATE = 1.6;
  localparam real SLICE_RATE = 2.0;
  localparam int  RATE_ALLOWANCE_CYCLES = 8;
  localparam int  BLAST_COMPLETIONS = 512;

  function automatic real rate_bound(int completions, real ideal_rate);
    real ideal_cycles = completions / ideal_rate;
    return completions / (ideal_cycles + RATE_ALLOWANCE_CYCLES);
  endfunction

  // review: two completions a cycle into one slice, different queues, banks and map macros
  task automatic blast(int slice, int port_a, int port_b, output real rate);
    int          queues [16];
    descriptor_t side_a [16][16];
    descriptor_t side_b [16][16];
    int          count_a [16];
    int          count_b [16];
    descriptor_t descriptor;
    longint      first;
    longint      last;
    longint      start_records;
    bit          seen;

    // 32 slots of each queue, those of banks 0 and 1 on port_a with even buffers, banks 2 and 3 on port_b with odd ones
    for (int j = 0; j < 16; j++) begin
      queues[j] = queue_of(3'(slice), 7'(80 + j));
      count_a[j] = 0;
      count_b[j] = 0;
      for (int k = 0; k < 32; k++) begin
        descriptor.queue = 10'(queues[j]);
        descriptor.slot = take_slot(queues[j]);
        if (descriptor.slot[1] == 0) begin
          descriptor.buffer = 10'(512 + 32 * j + 2 * count_a[j]);
          side_a[j][count_a[j]] = descriptor;
          count_a[j]++;
          send(port_a, issue_record(descriptor.queue, descriptor.buffer, descriptor.slot), ISSUE_ACCEPTED);
        end else begin
          descriptor.buffer = 10'(513 + 32 * j + 2 * count_b[j]);
          side_b[j][count_b[j]] = descriptor;
          count_b[j]++;
          send(port_b, issue_record(descriptor.queue, descriptor.buffer, descriptor.slot), ISSUE_ACCEPTED);
        end
      end
    end
    settle(4000);

    // port_b works half the queues away from port_a, so the two records of a cycle name different queues
    for (int t = 0; t < 16; t++) begin
      for (int j = 0; j < 16; j++) begin
        send_completion(port_a, side_a[j][t]);
        send_completion(port_b, side_b[(j + 8) % 16][t]);
      end
    end
    @(negedge clk);
    first = cycle;
    start_records = records_accepted;
    wait_ports_idle(4000);
    last = cycle;
    rate = real'(records_accepted - start_records) / real'(last - first);

    // a scan waits a few cycles at most for the sets, so every queue is reclaimed while the completions still flow
    for (int j = 0; j < 16; j++) begin
      seen = 0;
      foreach (update_log[i]) begin
        seen |= update_log[i].queue == queues[j] && update_log[i].presented >= first && update_log[i].presented < last;
      end
      if (!seen) begin
        fail($sformatf("slice %0d: no update of queue %0d during %0d cycles of completions", slice, queues[j], last - first));
      end
    end
    settle(4000);
  endtask

  // every slice at once: a full window with holes every fourth slot, the holes then filled one at a time,
  // so that each of the 256 bit positions ends a scan once; then a window reclaimed in one scan of 256;
  // then windows with holes at their first two slots, filled 1 to 4 cycles apart, so that the second scan
  // starts while the first one still writes
  task automatic walking_holes();
    int          queues [8];
    descriptor_t window [8][256];
    bit          hole [256];
    int          distance;

    set_thresholds(1, 16);
    for (int slice = 0; slice < 8; slice++) begin
      queues[slice] = queue_of(3'(slice), 7'(120));
    end
    for (int pass = 0; pass < 9; pass++) begin
      for (int i = 0; i < 256; i++) begin
        hole[i] = pass < 4 ? i % 4 == pass : pass == 4 ? i == 0 : i < 2;
        for (int slice = 0; slice < 8; slice++) begin
          window[slice][i] = '{queue: 10'(queues[slice]), buffer: 10'(512 + i), slot: take_slot(queues[slice])};
          send(slice % 4, issue_record(window[slice][i].queue, window[slice][i].buffer, window[slice][i].slot), ISSUE_ACCEPTED);
        end
      end
      wait_ports_idle(4000);
      for (int i = 0; i < 256; i++) begin
        for (int slice = 0; slice < 8 && !hole[i]; slice++) begin
          send_completion(slice % 4, window[slice][i]);
        end
      end
      settle(4000);

      // each port serves slices p and p + 4
      if (pass < 5) begin
        for (int i = 0; i < 256; i++) begin
          if (!hole[i]) begin
            continue;
          end
          for (int slice = 0; slice < 8; slice++) begin
            send_completion(slice % 4, window[slice][i]);
          end
          for (int p = 0; p < 4; p++) begin
            send_gap(p, 8);
          end
        end
      end else begin
        distance = pass - 4;
        for (int p = 0; p < 4; p++) begin
          if (distance == 1) begin
            send_completion(p, window[p][0]);
            send_completion(p, window[p][1]);
            send_completion(p, window[p + 4][0]);
            send_completion(p, window[p + 4][1]);
          end else begin
            send_completion(p, window[p][0]);
            send_completion(p, window[p + 4][0]);
            if (distance > 2) begin
              send_gap(p, distance - 3);
            end
            send_completion(p, window[p][1]);
            send_completion(p, window[p + 4][1]);
          end
        end
      end
      settle(4000);
    end
  endtask

  // every local queue of every slice completed once, right behind a completion of a companion queue, in rising
  // order with local queue 0 as the companion and then in falling order with local queue 127, so that each
  // request waits while the companion's scan is the candidate and the scheduler then picks it from its pending set
  task automatic scheduler_sweep();
    descriptor_t slots [8][128];
    descriptor_t companions [8][128];
    int          local_queue;
    int          companion;

    set_thresholds(1, 16);
    for (int direction = 0; direction < 2; direction++) begin
      companion = direction == 0 ? 0 : 127;
      for (int step = 0; step < 127; step++) begin
        local_queue = direction == 0 ? step + 1 : 126 - step;
        for (int slice = 0; slice < 8; slice++) begin
          slots[slice][step].queue = queue_of(3'(slice), 7'(local_queue));
          slots[slice][step].buffer = 10'(512 + step);
          slots[slice][step].slot = take_slot(slots[slice][step].queue);
          companions[slice][step].queue = queue_of(3'(slice), 7'(companion));
          companions[slice][step].buffer = 10'(640 + step);
          companions[slice][step].slot = take_slot(companions[slice][step].queue);
          send(slice % 4, issue_record(slots[slice][step].queue, slots[slice][step].buffer, slots[slice][step].slot), ISSUE_ACCEPTED);
          send(slice % 4, issue_record(companions[slice][step].queue, companions[slice][step].buffer, companions[slice][step].slot),
               ISSUE_ACCEPTED);
        end
      end
      wait_ports_idle(4000);
      wait_cycles(20);
      for (int step = 0; step < 127; step++) begin
        for (int p = 0; p < 4; p++) begin
          send_completion(p, companions[p][step]);
          send_completion(p, slots[p][step]);
          send_completion(p, companions[p + 4][step]);
          send_completion(p, slots[p + 4][step]);
          send_gap(p, 8);
        end
      end
      settle(4000);
    end
  endtask

  // review: a scan request that waits behind another queue's scan, below the scheduler's pointer. Round x completes
  // local queues x and x + 1 back to back, and a dropped record behind them holds the scan of x until x + 1 is
  // pending, so x + 1 is picked by the wrap-around search from the pointer that the round before left at x + 2.
  task automatic scheduler_wrap();
    descriptor_t slots [4][127][2];
    int          used [4][127];

    // port p works on slice 2p + p % 2
    set_thresholds(1, 16);
    for (int p = 0; p < 4; p++) begin
      for (int local_queue = 0; local_queue < 127; local_queue++) begin
        used[p][local_queue] = 0;
        for (int k = 0; k < 2; k++) begin
          slots[p][local_queue][k].queue = queue_of(3'(2 * p + p % 2), 7'(local_queue));
          slots[p][local_queue][k].buffer = 10'(256 + 2 * local_queue + k);
          slots[p][local_queue][k].slot = take_slot(slots[p][local_queue][k].queue);
          send(p, issue_record(slots[p][local_queue][k].queue, slots[p][local_queue][k].buffer, slots[p][local_queue][k].slot),
               ISSUE_ACCEPTED);
        end
      end
    end
    wait_ports_idle(4000);
    wait_cycles(20);

    for (int x = 125; x >= 0; x--) begin
      for (int p = 0; p < 4; p++) begin
        send_completion(p, slots[p][x][used[p][x]++]);
        send_completion(p, slots[p][x + 1][used[p][x + 1]++]);
        send(p, completion_record(slots[p][x][0].queue, 10'(1020)), UNKNOWN_BUFFER);
      end
      settle(200);
    end

    // the slots left over
    for (int p = 0; p < 4; p++) begin
      for (int local_queue = 0; local_queue < 127; local_queue++) begin
        while (used[p][local_queue] < 2) begin
          send_completion(p, slots[p][local_queue][used[p][local_queue]++]);
        end
      end
    end
    settle(2000);
  endtask

  // review: a scan of a queue goes ahead while sets of other queues wait every cycle
  task automatic bank_blast(int slice, int port_a, int port_b);
    int          probes [2];
    int          fillers [6];
    descriptor_t probe_slots [2][4];
    descriptor_t fillers_a [$];
    descriptor_t fillers_b [$];
    descriptor_t descriptor;
    longint      first;
    longint      last;
    bit          seen;
    int          buffer = 0;

    set_thresholds(1, 16);
    for (int j = 0; j < 2; j++) begin
      probes[j] = queue_of(3'(slice), 7'(110 + j));
      for (int k = 0; k < 4; k++) begin
        probe_slots[j][k] = '{queue: 10'(probes[j]), buffer: 10'(buffer), slot: take_slot(probes[j])};
        buffer++;
        send(port_a, issue_record(probe_slots[j][k].queue, probe_slots[j][k].buffer, probe_slots[j][k].slot), ISSUE_ACCEPTED);
      end
      for (int k = 1; k < 4; k++) begin
        send_completion(port_a, probe_slots[j][k]);
      end
    end

    // the fillers' slots all lie in bank 0 beyond an incomplete slot 0, so their sets contend for one bank and reclaim nothing
    for (int k = 1; k <= 34; k++) begin
      for (int j = 0; j < 6; j++) begin
        fillers[j] = queue_of(3'(slice), 7'(112 + j));
        descriptor = '{queue: 10'(fillers[j]), buffer: 10'(buffer), slot: 16'(4 * k)};
        buffer++;
        if (j % 2 == 0) begin
          fillers_a.push_back(descriptor);
        end else begin
          fillers_b.push_back(descriptor);
        end
        send(j % 2 == 0 ? port_a : port_b, issue_record(descriptor.queue, descriptor.buffer, descriptor.slot), ISSUE_ACCEPTED);
      end
    end
    settle(2000);

    for (int j = 0; j < 2; j++) begin
      send_completion(port_a, probe_slots[j][0]);
    end
    foreach (fillers_a[i]) begin
      send_completion(port_a, fillers_a[i]);
      send_completion(port_b, fillers_b[i]);
    end
    @(negedge clk);
    first = cycle;
    wait_ports_idle(4000);
    last = cycle;
    for (int j = 0; j < 2; j++) begin
      seen = 0;
      foreach (update_log[i]) begin
        seen |= update_log[i].queue == probes[j] && update_log[i].presented >= first && update_log[i].presented < last;
      end
      if (!seen) begin
        fail($sformatf("slice %0d: queue %0d not reclaimed during %0d cycles of sets to one bank", slice, probes[j], last - first));
      end
    end
    settle(2000);
  endtask

  // all four ports send to one slice at once; a waiting port must be served before the others have taken
  // ROTATION_LIMIT records, since the pointer of the rotating priority moves on every cycle that grants
  localparam int ROTATION_LIMIT = 12;

  task automatic watch_rotation(int slice, string what, inout int most);
    int passed [4];
    int waited = 0;
    int taken_before [4];

    for (int p = 0; p < 4; p++) begin
      passed[p] = 0;
      taken_before[p] = port_accepts[p];
    end
    while (!ports_idle() && waited < 2000) begin
      @(negedge clk);
      waited++;
      for (int p = 0; p < 4; p++) begin
        if (port_accepts[p] != taken_before[p] || (pending[p].size() == 0 && !cpl_valid[p])) begin
          passed[p] = 0;
        end else begin
          for (int other = 0; other < 4; other++) begin
            if (other != p) begin
              passed[p] += int'(port_accepts[other] - taken_before[other]);
            end
          end
        end
        most = passed[p] > most ? passed[p] : most;
      end
      for (int p = 0; p < 4; p++) begin
        taken_before[p] = port_accepts[p];
      end
    end
    if (most > ROTATION_LIMIT) begin
      fail($sformatf("slice %0d %s: a waiting port saw the other ports take %0d records", slice, what, most));
      most = 0;
    end
    if (!ports_idle()) begin
      fail($sformatf("slice %0d %s: the ports did not take the records offered", slice, what));
    end
  endtask

  task automatic port_rotation();
    descriptor_t issued [4][$];
    descriptor_t descriptor;
    int          queue;
    int          most = 0;

    set_thresholds(32, 16);
    for (int slice = 0; slice < 8; slice++) begin
      for (int p = 0; p < 4; p++) begin
        queue = queue_of(3'(slice), 7'(100 + p));
        issued[p].delete();
        for (int k = 0; k < 16; k++) begin
          descriptor = '{queue: 10'(queue), buffer: 10'(960 + 16 * p + k), slot: take_slot(queue)};
          issued[p].push_back(descriptor);
          send(p, issue_record(descriptor.queue, descriptor.buffer, descriptor.slot), ISSUE_ACCEPTED);
        end
      end
      watch_rotation(slice, "issues", most);
      for (int p = 0; p < 4; p++) begin
        foreach (issued[p][k]) begin
          send_completion(p, issued[p][k]);
        end
      end
      watch_rotation(slice, "completions", most);
      settle(1000);
    end
    note($sformatf("four ports to one slice: a waiting port saw at most %0d records taken by the others", most));
  endtask

  // single slice: a pair of lane records goes in whenever two credits are free, credits count again at once,
  // rcl_ready stays high and every event is checked against the head before it
  typedef struct {
    bit [34:0] lane0;
    bit [34:0] lane1;
  } lane_pair_t;

  lane_pair_t single_pairs [$];
  bit         single_serving = 0;
  int         single_credits = 0;
  longint     single_pairs_sent = 0;
  longint     single_starved = 0;
  longint     single_first_edge = -1;
  bit [31:0]  single_target = 0;
  longint     single_done_edge = -1;
  bit [15:0]  single_head [128];
  longint     single_event_total = 0;
  longint     single_reclaimed = 0;

  // the map entries of the issues sent and the slots whose completions were sent, for the event check
  bit         single_entry_valid [1024];
  bit [6:0]   single_entry_queue [1024];
  bit [7:0]   single_entry_slot [1024];
  bit         single_complete [128][256];

  function automatic bit [34:0] lane_record(bit completion, int local_queue, int buffer, bit [15:0] slot);
    return {1'b0, completion, 7'(local_queue), 10'(buffer), completion ? 16'(random_below(65536)) : slot};
  endfunction

  always @(negedge clk) begin
    if (single_serving) begin
      single_serve();
    end
  end

  function automatic void single_track(bit [34:0] record);
    bit [9:0] buffer = record[25:16];
    bit [6:0] local_queue = record[32:26];
    if (!record[33]) begin
      single_entry_valid[buffer] = 1;
      single_entry_queue[buffer] = local_queue;
      single_entry_slot[buffer] = record[7:0];
    end else if (single_entry_valid[buffer] && single_entry_queue[buffer] == local_queue) begin
      single_entry_valid[buffer] = 0;
      single_complete[local_queue][single_entry_slot[buffer]] = 1;
    end
  endfunction

  function automatic void single_serve();
    lane_pair_t pair;
    bit [8:0]   count;
    bit [6:0]   local_queue;
    bit [15:0]  head;

    single_credits += int'(single_in_credit[0]) + int'(single_in_credit[1]);
    if (single_credits > 8) begin
      fail($sformatf("single slice: in_credit gave back %0d credits with eight input-queue entries", single_credits));
      single_credits = 8;
    end

    if (single_rcl_valid) begin
      count = single_rcl_data[31:23];
      local_queue = single_rcl_data[22:16];
      head = single_rcl_data[15:0];
      if (count == 0 || count > 256 || head - single_head[local_queue] != 16'(count)) begin
        fail($sformatf("single slice: event of local queue %0d counts %0d slots and moves the head from %0d to %0d", local_queue,
                       count, single_head[local_queue], head));
      end
      for (bit [15:0] slot = single_head[local_queue]; slot != head; slot++) begin
        if (!single_complete[local_queue][slot[7:0]]) begin
          fail($sformatf("single slice: event of local queue %0d moves the head from %0d to %0d, past slot %0d, whose completion was not sent",
                         local_queue, single_head[local_queue], head, slot));
          break;
        end
        single_complete[local_queue][slot[7:0]] = 0;
      end
      single_head[local_queue] = head;
      single_event_total++;
      single_reclaimed += count;
    end

    // cfg_valid stays high on counter 0 while a rate is measured, and the value read now was asked for two edges ago
    if (single_cfg_valid && single_done_edge < 0 && single_target != 0 && single_cfg_rdata >= single_target) begin
      single_done_edge = cycle - 2;
    end

    if (single_pairs.size() > 0 && single_credits >= 2) begin
      pair = single_pairs.pop_front();
      single_in0_valid = 1;
      single_in0_data = pair.lane0;
      single_in1_valid = 1;
      single_in1_data = pair.lane1;
      single_credits -= 2;
      single_track(pair.lane0);
      single_track(pair.lane1);
      if (single_pairs_sent == 0) begin
        single_first_edge = cycle + 1;
      end
      single_pairs_sent++;
    end else begin
      single_starved += single_pairs.size() > 0 ? 1 : 0;
      single_in0_valid = 0;
      single_in1_valid = 0;
    end
  endfunction

  // the clock and clk_en run only here, after a reset and the memory clear
  task automatic single_start();
    int waited = 0;

    single_on = 1;
    single_rst_n = 0;
    single_rcl_ready = 1;
    wait_cycles(8);
    single_rst_n = 1;
    while (!single_init_done && waited < CLEAR_CYCLES + 100) begin
      wait_cycles(1);
      waited++;
    end
    if (!single_init_done) begin
      fail("single slice: cfg_init_done did not rise after reset");
    end
    note($sformatf("single slice: memory clear took %0d cycles", waited));
    single_credits = 8;
    single_reclaimed = 0;
    single_event_total = 0;
    for (int q = 0; q < 128; q++) begin
      single_head[q] = 0;
      for (int slot = 0; slot < 256; slot++) begin
        single_complete[q][slot] = 0;
      end
    end
    for (int buffer = 0; buffer < 1024; buffer++) begin
      single_entry_valid[buffer] = 0;
    end
    single_serving = 1;
  endtask

  task automatic single_stop();
    single_serving = 0;
    single_in0_valid = 0;
    single_in1_valid = 0;
    single_in0_data = 0;
    single_in1_data = 0;
    single_cfg_valid = 0;
    single_cfg_addr = 0;
    single_rcl_ready = 0;
    wait_cycles(2);
    single_on = 0;
  endtask

  task automatic single_send(lane_pair_t pairs [$], int limit);
    int waited = 0;
    foreach (pairs[i]) begin
      single_pairs.push_back(pairs[i]);
    end
    while ((single_pairs.size() > 0 || single_credits < 8) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (single_pairs.size() > 0 || single_credits < 8) begin
      fail($sformatf("single slice: %0d pairs still to send and %0d credits free after %0d cycles", single_pairs.size(),
                     single_credits, limit));
    end
  endtask

  // counter k through the cfg port, held for four cycles so that the read lands whatever its latency
  task automatic single_read(int kind, output bit [31:0] value);
    single_cfg_addr = 3'(kind);
    single_cfg_valid = 1;
    wait_cycles(4);
    value = single_cfg_rdata;
    single_cfg_valid = 0;
    wait_cycles(1);
  endtask

  task automatic single_wait_reclaimed(longint slots, longint events_before, longint reclaimed_before, int limit, string what);
    int waited = 0;
    while (single_reclaimed < reclaimed_before + slots && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(20);
    note($sformatf("single slice, %s: %0d reclaim events for %0d slots", what, single_event_total - events_before,
                   single_reclaimed - reclaimed_before));
    if (single_reclaimed - reclaimed_before != slots) begin
      fail($sformatf("single slice, %s: events reclaimed %0d slots, expected %0d", what, single_reclaimed - reclaimed_before, slots));
    end
  endtask

  // Completions per cycle from the edge that takes the first pair to the edge at which counter 0 counts the last
  // completion accepted, against two a cycle less the allowance over the ideal of one pair a cycle.
  task automatic single_measure(string figure, lane_pair_t pairs [$]);
    bit [31:0] base;
    int        completions = 2 * pairs.size();
    longint    cycles;
    real       rate = 0.0;
    real       bound = rate_bound(completions, SLICE_RATE);
    int        waited = 0;

    single_read(COUNT_COMPLETIONS, base);
    single_cfg_addr = 3'(COUNT_COMPLETIONS);
    single_cfg_valid = 1;
    single_target = base + 32'(completions);
    single_done_edge = -1;
    single_pairs_sent = 0;
    single_starved = 0;
    wait_cycles(4);
    single_send(pairs, 8 * pairs.size() + 200);
    while (single_done_edge < 0 && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    single_cfg_valid = 0;
    single_target = 0;
    if (single_done_edge < 0) begin
      fail($sformatf("single slice, %s: counter 0 did not reach %0d completions accepted", figure, completions));
    end else begin
      cycles = single_done_edge - single_first_edge + 1;
      rate = real'(completions) / real'(cycles);
      note($sformatf("%s %0.4f: %0d completions in %0d cycles, bound %0.4f (two a cycle, %0d cycles over the ideal %0d), %0d cycles waiting for credits",
                     figure, rate, completions, cycles, bound, RATE_ALLOWANCE_CYCLES, pairs.size(), single_starved));
      if (rate < bound) begin
        fail($sformatf("single slice, %s: %0.4f completions a cycle, %0d in %0d cycles, below %0.4f", figure, rate, completions,
                       cycles, bound));
      end
    end
    $display("FIGURE %s %0.4f", figure, rate);
  endtask

  // local queues 0 to 99 with eight slots each, lane 0 on even queues and buffers, lane 1 on odd ones; each pair
  // names two queues, two map macros and two banks, lane 1's slot one bank after lane 0's
  task automatic single_spread();
    lane_pair_t issues [$];
    lane_pair_t completions [$];
    bit [15:0]  head = single_head[0];
    longint     reclaimed = single_reclaimed;
    longint     events = single_event_total;
    int         next;

    for (int k = 0; k < 50; k++) begin
      for (int j = 0; j < 8; j++) begin
        issues.push_back('{lane0: lane_record(0, 2 * k, 2 * (8 * k + j), head + 16'(j)),
                           lane1: lane_record(0, 2 * k + 1, 2 * (8 * k + j) + 1, head + 16'(j))});
      end
    end
    single_send(issues, 4000);
    wait_cycles(20);
    for (int j = 0; j < 8; j++) begin
      next = (j + 1) % 8;
      for (int k = 0; k < 50; k++) begin
        completions.push_back('{lane0: lane_record(1, 2 * k, 2 * (8 * k + j), 0), lane1: lane_record(1, 2 * k + 1, 2 * (8 * k + next) + 1, 0)});
      end
    end
    single_measure("slice_completions_per_cycle", completions);
    single_wait_reclaimed(800, events, reclaimed, 2000, "100 queues");
    for (int q = 0; q < 100; q++) begin
      if (single_head[q] != head + 16'd8) begin
        fail($sformatf("single slice: local queue %0d ends at head %0d, expected %0d", q, single_head[q], head + 16'd8));
      end
    end
  endtask

  // Every slot of a window but the head's completed in pairs, so that no head moves until the head's slot
  // completes at the end. One queue takes both lanes (slot 2i on lane 0, 2i + 1 on lane 1), or queue a takes
  // lane 0 and queue b lane 1 (slot i + 1 of a with slot i + 2 of b).
  task automatic single_behind_head(int a, int b, string figure);
    lane_pair_t issues [$];
    lane_pair_t completions [$];
    bit [15:0]  head = single_head[a];
    longint     reclaimed = single_reclaimed;
    longint     events = single_event_total;

    if (a == b) begin
      for (int i = 0; i < 128; i++) begin
        issues.push_back('{lane0: lane_record(0, a, 2 * i, head + 16'(2 * i)), lane1: lane_record(0, a, 2 * i + 1, head + 16'(2 * i + 1))});
      end
      for (int i = 1; i < 128; i++) begin
        completions.push_back('{lane0: lane_record(1, a, 2 * i, 0), lane1: lane_record(1, a, 2 * i + 1, 0)});
      end
    end else begin
      for (int i = 0; i < 256; i++) begin
        issues.push_back('{lane0: lane_record(0, a, 2 * i, head + 16'(i)), lane1: lane_record(0, b, 2 * i + 1, head + 16'(i))});
      end
      for (int i = 0; i < 254; i++) begin
        completions.push_back('{lane0: lane_record(1, a, 2 * (i + 1), 0), lane1: lane_record(1, b, 2 * (i + 2) + 1, 0)});
      end
    end
    single_send(issues, 4000);
    wait_cycles(20);
    single_measure(figure, completions);
    wait_cycles(40);
    if (single_event_total != events) begin
      fail($sformatf("single slice, %s: %0d events while the head's slot was incomplete", figure, single_event_total - events));
    end

    // the slots held back
    completions.delete();
    if (a == b) begin
      completions.push_back('{lane0: lane_record(1, a, 0, 0), lane1: lane_record(1, a, 1, 0)});
    end else begin
      completions.push_back('{lane0: lane_record(1, a, 510, 0), lane1: lane_record(1, b, 3, 0)});
      completions.push_back('{lane0: lane_record(1, a, 0, 0), lane1: lane_record(1, b, 1, 0)});
    end
    single_send(completions, 400);
    single_wait_reclaimed(a == b ? 256 : 512, events, reclaimed, 2000, figure);
    if (single_head[a] != head + 16'd256 || single_head[b] != head + 16'd256) begin
      fail($sformatf("single slice, %s: heads end at %0d and %0d, expected %0d", figure, single_head[a], single_head[b],
                     head + 16'd256));
    end
  endtask

  // the slice's own rates, and its counters against what was sent
  task automatic single_slice_rates();
    bit [31:0] data;
    int        completions = 800 + 256 + 512;

    single_start();
    single_spread();
    single_behind_head(100, 100, "slice_completions_per_cycle_one_queue");
    single_behind_head(102, 103, "slice_completions_per_cycle_two_queues");
    for (int k = 0; k < 8; k++) begin
      single_read(k, data);
      if (data != (k == COUNT_COMPLETIONS || k == COUNT_ISSUES ? completions : 0)) begin
        fail($sformatf("single slice: counter %0d reads %0d, expected %0d", k, data,
                       k == COUNT_COMPLETIONS || k == COUNT_ISSUES ? completions : 0));
      end
    end
    single_stop();
  endtask

  // Single slice: requests that only the scheduler's wrap-around search can reach. A pair of completions of local
  // queues q - 1 and q arrives in one cycle, q - 1 becomes the candidate at once and q waits in the pending set. The
  // pairs come for q from 126 down to 1, so the round-robin pointer, moved to q + 1 by the pair before, lies above q
  // with nothing pending at or above it, and the search must start from the bottom while q - 1 is being scanned.
  // Queue q takes slot 0 on buffer 4q as the candidate and slot 1 on buffer 4q + 1 as the waiting queue.
  task automatic single_scheduler_wrap();
    lane_pair_t pairs [$];
    longint     reclaimed = single_reclaimed;
    longint     events = single_event_total;
    int         waited;

    for (int q = 0; q < 128; q++) begin
      pairs.push_back('{lane0: lane_record(0, q, 4 * q, 0), lane1: lane_record(0, q, 4 * q + 1, 1)});
    end
    single_send(pairs, 2000);
    wait_cycles(20);

    // queues 127 and 126 first, which leaves the pointer at 0
    pairs.delete();
    pairs.push_back('{lane0: lane_record(1, 126, 4 * 126, 0), lane1: lane_record(1, 127, 4 * 127, 0)});
    single_send(pairs, 100);
    wait_cycles(20);

    for (int q = 126; q >= 1; q--) begin
      pairs.delete();
      pairs.push_back('{lane0: lane_record(1, q - 1, 4 * (q - 1), 0), lane1: lane_record(1, q, 4 * q + 1, 0)});
      single_send(pairs, 100);
      waited = 0;
      while ((single_head[q] != 16'd2 || single_head[q - 1] != 16'd1) && waited < 60) begin
        wait_cycles(1);
        waited++;
      end
      if (single_head[q] != 16'd2 || single_head[q - 1] != 16'd1) begin
        fail($sformatf("single slice: local queues %0d and %0d completed in one pair, with the round-robin pointer above both, are at heads %0d and %0d after 60 cycles, expected 1 and 2",
                       q - 1, q, single_head[q - 1], single_head[q]));
      end
      wait_cycles(8);
    end

    pairs.delete();
    pairs.push_back('{lane0: lane_record(1, 0, 1, 0), lane1: lane_record(1, 127, 4 * 127 + 1, 0)});
    single_send(pairs, 100);
    single_wait_reclaimed(256, events, reclaimed, 400, "queues behind the round-robin pointer");
  endtask

  // BIST writes ones into every row of the single slice's seven macros. The queue-state row then holds head and tail
  // 65535, every map entry is valid for local queue 127 at slot 255, and every bitmap bit is set, as for slots not yet
  // issued. A completion of local queue 127 on a buffer invalidates its entry as a duplicate.
  task automatic single_preload_ones(int buffers);
    lane_pair_t pairs [$];

    single_bist_en = 1;
    single_bist_wdata = 1;
    wait_cycles(1);
    for (int row = 0; row < 128; row++) begin
      single_bist_we = 1;
      single_bist_addr = 7'(row);
      wait_cycles(1);
    end
    single_bist_we = 0;
    wait_cycles(2);
    single_bist_en = 0;
    single_bist_wdata = 0;
    wait_cycles(2);
    for (int q = 0; q < 128; q++) begin
      single_head[q] = 16'hFFFF;
    end
    for (int buffer = 0; buffer < buffers; buffer += 2) begin
      pairs.push_back('{lane0: lane_record(1, 127, buffer, 0), lane1: lane_record(1, 127, buffer + 1, 0)});
    end
    single_send(pairs, 400);
    wait_cycles(20);
  endtask

  // issues of one queue out of order across slot 65535, the head at 65535, so every window wraps
  task automatic single_wrapped_window();
    int         queue = 40;
    bit [15:0]  order [10] = '{16'd2, 16'd65535, 16'd0, 16'd1, 16'd6, 16'd4, 16'd3, 16'd5, 16'd254, 16'd255};
    lane_pair_t pairs [$];
    bit [31:0]  data;
    int         expected [8] = '{9, 9, 12, 1, 0, 1, 0, 0};
    longint     reclaimed;
    longint     events;

    single_start();
    single_preload_ones(12);
    reclaimed = single_reclaimed;
    events = single_event_total;
    for (int i = 0; i < 10; i += 2) begin
      pairs.push_back('{lane0: lane_record(0, queue, i, order[i]), lane1: lane_record(0, queue, i + 1, order[i + 1])});
    end
    single_send(pairs, 400);
    wait_cycles(20);
    if (single_event_total != events) begin
      fail("single slice, wrapped window: an event before any completion");
    end

    // slots 65535 and 0 to 6 complete, 7 to 253 opened by the issue of 254 and not issued, 255 outside the window
    pairs.delete();
    for (int i = 0; i < 8; i += 2) begin
      pairs.push_back('{lane0: lane_record(1, queue, i, 0), lane1: lane_record(1, queue, i + 1, 0)});
    end
    pairs.push_back('{lane0: lane_record(1, queue, 8, 0), lane1: lane_record(1, 127, 11, 0)});
    single_send(pairs, 400);
    single_wait_reclaimed(8, events, reclaimed, 200, "wrapped window");
    if (single_head[queue] != 16'd7) begin
      fail($sformatf("single slice, wrapped window: local queue %0d ends at head %0d, expected 7", queue, single_head[queue]));
    end
    for (int k = 0; k < 8; k++) begin
      single_read(k, data);
      if (data != expected[k]) begin
        fail($sformatf("single slice, wrapped window: counter %0d reads %0d, expected %0d", k, data, expected[k]));
      end
    end
    single_stop();
  endtask

  // counters 0 to 7 of the single slice
  task automatic single_read_all(output bit [31:0] values [8]);
    for (int k = 0; k < 8; k++) begin
      single_read(k, values[k]);
    end
  endtask

  // Single slice. Local queue 1 completes slots 0 to 255 and then slot 256 on buffer 3, and local queue 2 holds buffer
  // 10 on slot 5. One pair then carries a reissue of buffer 10 on lane 0 and an accepted issue of buffer 3 on slot 0 of
  // queue 2 on lane 1. The completion of buffer 3 that follows is of slot 0 of queue 2, which its head has not passed,
  // so it is accepted and takes the head to 1. The pair goes in with the input queue empty and the slice idle, so the
  // two records are taken together, and the counters show that each had its own outcome.
  task automatic test_stale_lane_reissue();
    int         first = 1;
    int         second = 2;
    string      label = "single slice, reissue beside an issue";
    lane_pair_t pairs [$];
    bit [31:0]  start_counts [8];
    bit [31:0]  end_counts [8];
    int         change [8];
    int         expected [8] = '{1, 1, 0, 1, 0, 0, 1, 0};
    longint     reclaimed;
    longint     events;

    start_up();
    single_start();

    // slots 0 to 255 of the first queue on buffers 100 to 355
    reclaimed = single_reclaimed;
    events = single_event_total;
    for (int slot = 0; slot < 256; slot += 2) begin
      pairs.push_back('{lane0: lane_record(0, first, 100 + slot, 16'(slot)), lane1: lane_record(0, first, 101 + slot, 16'(slot + 1))});
    end
    for (int slot = 0; slot < 256; slot += 2) begin
      pairs.push_back('{lane0: lane_record(1, first, 100 + slot, 0), lane1: lane_record(1, first, 101 + slot, 0)});
    end
    single_send(pairs, 2000);
    single_wait_reclaimed(256, events, reclaimed, 400, "slots 0 to 255 of the first queue");

    // slot 256 on buffer 3 and completed, buffer 10 on slot 5 of the second queue; buffer 12 was never issued
    reclaimed = single_reclaimed;
    events = single_event_total;
    pairs.delete();
    pairs.push_back('{lane0: lane_record(0, first, 3, 16'h0100), lane1: lane_record(0, second, 10, 16'h0005)});
    pairs.push_back('{lane0: lane_record(1, first, 3, 0), lane1: lane_record(1, 127, 12, 0)});
    single_send(pairs, 200);
    single_wait_reclaimed(1, events, reclaimed, 200, "slot 256 of the first queue");
    if (single_head[first] != 16'd257 || single_head[second] != 16'd0) begin
      fail($sformatf("%s: local queues %0d and %0d at heads %0d and %0d, expected 257 and 0", label, first, second,
                     single_head[first], single_head[second]));
    end

    // the pair, then the completion of buffer 3 on the second queue
    single_read_all(start_counts);
    reclaimed = single_reclaimed;
    events = single_event_total;
    if (single_credits != 8) begin
      fail($sformatf("%s: %0d credits free before the pair, so the input queue is not empty", label, single_credits));
    end
    pairs.delete();
    pairs.push_back('{lane0: lane_record(0, second, 10, 16'h0006), lane1: lane_record(0, second, 3, 16'h0000)});
    single_send(pairs, 200);
    wait_cycles(20);
    pairs.delete();
    pairs.push_back('{lane0: lane_record(1, second, 3, 0), lane1: lane_record(1, 127, 12, 0)});
    single_send(pairs, 200);
    single_wait_reclaimed(1, events, reclaimed, 200, "completion of buffer 3 on the second queue");
    if (single_head[second] != 16'd1) begin
      fail($sformatf("%s: the completion of buffer 3, issued on slot 0 of local queue %0d beside a reissue of buffer 10, must take its head to 1, but the head is %0d",
                     label, second, single_head[second]));
    end
    single_read_all(end_counts);
    for (int k = 0; k < 8; k++) begin
      change[k] = int'(end_counts[k] - start_counts[k]);
    end
    for (int k = 0; k < 8; k++) begin
      if (change[k] != expected[k]) begin
        fail($sformatf("%s: counter %0d rises by %0d, expected %0d (counters 0 to 6 rise by %0d %0d %0d %0d %0d %0d %0d)", label, k,
                       change[k], expected[k], change[0], change[1], change[2], change[3], change[4], change[5], change[6]));
      end
    end
    single_stop();
  endtask

  // Runs of completed slots of many lengths, each ended by an incomplete slot, so that the first clear bit of a scan
  // lies at many offsets from the head. A queue's holes are then filled one at a time, and each fill must take the
  // head exactly to the next hole. The slices together take every odd length from 1 to 127. Slice 7 takes those of
  // the form 8k + 7, which set every count bit of the scanner's tree, and slice 0 also takes 128, a full scan width
  // ended by a hole while further slots are issued.
  localparam int RUN_PLANS = 48;
  localparam int RUN_CAPACITY = 255;

  task automatic run_lengths();
    int          plan_slice [RUN_PLANS];
    int          plan_sum [RUN_PLANS];
    int          plan_ordinal [RUN_PLANS];
    int          plan_count [RUN_PLANS];
    int          plan_runs [RUN_PLANS][16];
    int          hole_count [RUN_PLANS];
    descriptor_t plan_holes [RUN_PLANS][17];
    int          plans = 0;
    int          slice;
    int          found;
    int          queue;
    int          port;
    int          hole_at;
    int          next_buffer [8];
    int          rounds;
    descriptor_t descriptor;

    set_thresholds(1, 16);
    plan_slice[0] = 0;
    plan_sum[0] = 128;
    plan_ordinal[0] = 0;
    plan_runs[0][0] = 128;
    plan_count[0] = 1;
    plans = 1;
    for (int length = 127; length >= 1; length -= 2) begin
      slice = length % 8 == 7 ? 7 : (127 - length) / 2 % 7;
      found = -1;
      for (int n = 0; n < plans && found < 0; n++) begin
        if (plan_slice[n] == slice && plan_sum[n] + length <= RUN_CAPACITY) begin
          found = n;
        end
      end
      if (found < 0) begin
        found = plans++;
        plan_slice[found] = slice;
        plan_sum[found] = 0;
        plan_count[found] = 0;
        plan_ordinal[found] = 0;
        for (int n = 0; n < found; n++) begin
          plan_ordinal[found] += plan_slice[n] == slice ? 1 : 0;
        end
      end
      plan_runs[found][plan_count[found]] = length;
      plan_count[found]++;
      plan_sum[found] += length;
    end

    // two phases, so that no slice needs more than its 1,024 buffers at once
    for (int phase = 0; phase < 2; phase++) begin
      for (int s = 0; s < 8; s++) begin
        next_buffer[s] = 0;
      end
      rounds = 0;
      for (int n = 0; n < plans; n++) begin
        if (plan_ordinal[n] % 2 != phase) begin
          continue;
        end
        queue = queue_of(3'(plan_slice[n]), 7'(64 + plan_ordinal[n]));
        port = (plan_slice[n] + plan_ordinal[n]) % 4;
        hole_count[n] = 0;
        hole_at = 0;
        for (int offset = 0; offset <= plan_sum[n]; offset++) begin
          descriptor = '{queue: 10'(queue), buffer: 10'(next_buffer[plan_slice[n]]), slot: take_slot(queue)};
          next_buffer[plan_slice[n]]++;
          send(port, issue_record(descriptor.queue, descriptor.buffer, descriptor.slot), ISSUE_ACCEPTED);
          if (offset == hole_at) begin
            plan_holes[n][hole_count[n]] = descriptor;
            if (hole_count[n] < plan_count[n]) begin
              hole_at += plan_runs[n][hole_count[n]];
            end
            hole_count[n]++;
          end else begin
            send_completion(port, descriptor);
          end
        end
        rounds = hole_count[n] > rounds ? hole_count[n] : rounds;
      end
      settle(6000);

      // one hole of every queue at a time
      for (int round = 0; round < rounds; round++) begin
        for (int n = 0; n < plans; n++) begin
          if (plan_ordinal[n] % 2 == phase && round < hole_count[n]) begin
            send_completion((plan_slice[n] + plan_ordinal[n]) % 4, plan_holes[n][round]);
          end
        end
        settle(600);
      end
    end
  endtask

  // Error cases in every slice: a queue mismatch and a reissue on each map macro, an issue outside the window and
  // the completion of its buffer. None of them may change a map entry, so the buffers then complete and issue as usual.
  task automatic errors_every_slice();
    int        queue;
    int        other;
    int        port;
    int        head;
    bit [15:0] first [8];

    set_thresholds(1, 16);
    for (int slice = 0; slice < 8; slice++) begin
      queue = queue_of(3'(slice), 7'(30));
      other = queue_of(3'(slice), 7'(31));
      port = slice % 4;
      head = model.reported[queue];
      first[slice] = take_slot(queue);
      send(port, issue_record(10'(queue), 10'd960, first[slice]), ISSUE_ACCEPTED);
      send(port, issue_record(10'(queue), 10'd961, take_slot(queue)), ISSUE_ACCEPTED);
      send(port, completion_record(10'(other), 10'd960), QUEUE_MISMATCH);
      send(port, completion_record(10'(other), 10'd961), QUEUE_MISMATCH);
      send(port, issue_record(10'(other), 10'd960, 16'd5), REISSUE);
      send(port, issue_record(10'(queue), 10'd961, 16'(head + 7)), REISSUE);
      send(port, issue_record(10'(queue), 10'd962, 16'(head + 256)), WINDOW_OVERFLOW);
      send(port, issue_record(10'(queue), 10'd963, 16'(head + 300)), WINDOW_OVERFLOW);
      send(port, completion_record(10'(queue), 10'd962), UNKNOWN_BUFFER);
      send(port, completion_record(10'(queue), 10'd963), UNKNOWN_BUFFER);
    end
    settle(1000);
    for (int slice = 0; slice < 8; slice++) begin
      queue = queue_of(3'(slice), 7'(30));
      expect_head(queue, first[slice], "error cases in every slice");
      port = slice % 4;
      send(port, completion_record(10'(queue), 10'd960), COMPLETION_ACCEPTED);
      send(port, completion_record(10'(queue), 10'd961), COMPLETION_ACCEPTED);
      send(port, issue_record(10'(queue), 10'd962, take_slot(queue)), ISSUE_ACCEPTED);
      send(port, issue_record(10'(queue), 10'd963, take_slot(queue)), ISSUE_ACCEPTED);
      send(port, completion_record(10'(queue), 10'd963), COMPLETION_ACCEPTED);
      send(port, completion_record(10'(queue), 10'd962), COMPLETION_ACCEPTED);
    end
    settle(1000);
    for (int slice = 0; slice < 8; slice++) begin
      queue = queue_of(3'(slice), 7'(30));
      expect_head(queue, next_slot[queue], "after the error cases in every slice");
    end
  endtask

  task automatic test_review();
    real rate;
    real slowest = 2.0;
    real top_bound = rate_bound(BLAST_COMPLETIONS, TOP_SLICE_RATE);
    int  queues [$];
    int  port_a;
    int  port_b;

    start_up();
    review_double_scan(queue_of(4, 70), 512);
    port_rotation();
    review_clear_collision();
    review_issue_during_scan();
    review_adjacent();
    review_issue_order();
    walking_holes();
    scheduler_sweep();
    scheduler_wrap();

    // every slice takes completions as fast as its credits allow; the far slices again after mixed traffic from all four ports
    set_thresholds(32, 16);
    for (int slice = 0; slice < 8; slice++) begin
      port_a = slice < 4 ? 3 : 0;
      port_b = slice < 4 ? 2 : 1;
      blast(slice, port_a, port_b, rate);
      slowest = rate < slowest ? rate : slowest;
      note($sformatf("slice %0d: %0.3f completions a cycle from ports %0d and %0d, bound %0.3f", slice, rate, port_a, port_b,
                     top_bound));
      if (rate < top_bound) begin
        fail($sformatf("slice %0d retires %0.3f completions a cycle of different queues and banks through the top, below %0.3f",
                       slice, rate, top_bound));
      end
      bank_blast(slice, port_a, port_b);
      set_thresholds(32, 16);
      if (slice != 0 && slice != 7) begin
        continue;
      end
      queues.delete();
      for (int k = 0; k < 16; k++) begin
        queues.push_back(queue_of(3'(slice), 7'(k)));
      end
      use_queues(queues);
      generator_on = 1;
      wait_cycles(800);
      drain_generator(4000);
      settle(2000);
      blast(slice, port_a, port_b, rate);
      slowest = rate < slowest ? rate : slowest;
      note($sformatf("slice %0d after mixed traffic: %0.3f completions a cycle, bound %0.3f", slice, rate, top_bound));
      if (rate < top_bound) begin
        fail($sformatf("slice %0d retires %0.3f completions a cycle after mixed traffic through the top, below %0.3f", slice,
                       rate, top_bound));
      end
    end
    $display("FIGURE slice_completions_per_cycle_through_top %0.4f", slowest);
    settle(2000);
    check_counters();
    single_slice_rates();
  endtask

  // Random traffic in which some issues put a second or third buffer on a slot already issued, so that the queues
  // of slices 1, 4 and 6 are reordered, thirteen of them at once in slice 4. The extra buffers complete before or
  // after the first, after the head has passed their slot by one to several windows, or never; pairs of issues
  // arrive in falling order; runners take a few queues through several laps. Once traffic stops, every queue's
  // head must reach its last issued slot within HEAD_BOUND cycles.
  localparam int HEAD_BOUND = 3000;

  // A queue that waits for a passed-list entry while more than eight are reordered may wait several sweep rounds of
  // about 500 cycles each, so a completed head slot gets 16 rounds here instead of the usual 4,000 cycles.
  localparam int DOUBLES_WAIT_BOUND = 8000;

  // doubles_few keeps each slice's reordered queues within the passed list's four entries
  bit doubles_few = 0;

  task automatic test_doubles();
    int     slices [3] = '{1, 4, 6};
    int     queues [$];
    int     runners [$];
    int     used [$];
    int     behind;
    int     queue;
    int     waited;
    bit [9:0] other;
    descriptor_t descriptor;

    start_up();
    set_thresholds(1 + random_below(6), 8 + random_below(40));
    stuck_limit = DOUBLES_WAIT_BOUND;
    longest_wait = 0;

    // reordered queues in three slices, and ordered ones in the others
    foreach (slices[i]) begin
      for (int k = 0; k < (doubles_few ? 3 : (slices[i] == 4 ? 13 : 9)); k++) begin
        queue = queue_of(3'(slices[i]), 7'(3 + 9 * k));
        queues.push_back(queue);
        double_queue[queue] = 1;
      end
    end
    for (int s = 0; s < 8; s += 1) begin
      if (s != 1 && s != 4 && s != 6) begin
        queues.push_back(queue_of(3'(s), 7'(20 + s)));
        queues.push_back(queue_of(3'(s), 7'(90 + s)));
      end
    end
    used = queues;
    use_queues(queues);
    generator_min_outstanding = 8;
    generator_max_outstanding = 48;
    generator_reorder = 16;
    generator_double_percent = 12;
    generator_swap_percent = 8;
    generator_jump_percent = 2;
    generator_on = 1;
    wait_cycles(5000);

    // two runners a slice, their holes left open for long
    foreach (slices[i]) begin
      runners.push_back(queue_of(3'(slices[i]), 7'd3));
      runners.push_back(queue_of(3'(slices[i]), 7'd12));
    end
    use_queues(runners);
    generator_max_outstanding = 96;
    generator_reorder = 64;
    generator_double_percent = 4;
    wait_cycles(5000);

    // thirteen other queues of slice 4, while the first ones still hold late and unfinished buffers
    queues.delete();
    for (int k = 0; k < (doubles_few ? 1 : 13); k++) begin
      queue = queue_of(3'd4, 7'(7 + 9 * k));
      queues.push_back(queue);
      used.push_back(queue);
      double_queue[queue] = 1;
    end
    queues.push_back(queue_of(3'd1, 7'd3));
    queues.push_back(queue_of(3'd6, 7'd12));
    use_queues(queues);
    generator_max_outstanding = 48;
    generator_reorder = 16;
    generator_double_percent = 15;
    wait_cycles(3000);

    // the open slots are issued before the generator drains
    generator_jump_percent = 0;
    use_queues(used);
    waited = 0;
    while (fills_left > 0 && waited < 6000) begin
      wait_cycles(10);
      waited += 10;
    end
    if (fills_left > 0) begin
      fail($sformatf("doubles: %0d opened slots not issued in 6,000 cycles", fills_left));
    end

    // every head reaches the slot after its last issue
    drain_generator(6000);
    waited = 0;
    do begin
      behind = 0;
      foreach (used[i]) begin
        behind += model.reported[used[i]] != next_slot[used[i]] ? 1 : 0;
      end
      if (behind > 0) begin
        wait_cycles(1);
        waited++;
      end
    end while (behind > 0 && waited < HEAD_BOUND);
    foreach (used[i]) begin
      queue = used[i];
      if (model.reported[queue] != next_slot[queue]) begin
        fail($sformatf("doubles: queue %0d rests at head %0d, %0d cycles after its last completion was taken, but every slot before %0d is complete",
                       queue, model.reported[queue], HEAD_BOUND, next_slot[queue]));
      end
    end
    note($sformatf("doubles: every head at its last issued slot %0d cycles after the last completion was taken", waited));

    // the late buffers that are left complete now, each a duplicate, since every slot has been passed
    foreach (late_doubles[i]) begin
      descriptor = late_doubles[i].descriptor;
      send(late_doubles[i].port, completion_record(descriptor.queue, descriptor.buffer), DUPLICATE);
    end
    late_doubles.delete();

    // an unfinished buffer is still mapped: another issue of it is a reissue, and its queue's neighbour's completion a mismatch
    for (int i = 0; i < never_doubles.size() && i < 8; i++) begin
      descriptor = never_doubles[i];
      other = queue_of(slice_of(descriptor.queue), 7'(descriptor.queue[9:3] + 1));
      send(descriptor.buffer % 4, issue_record(descriptor.queue, descriptor.buffer, next_slot[descriptor.queue]), REISSUE);
      send(descriptor.buffer % 4, completion_record(other, descriptor.buffer), QUEUE_MISMATCH);
    end
    settle(2000);
    check_counters();

    note($sformatf("doubles: %0d extra buffers (%0d third), %0d shared-slot completions accepted and %0d duplicates, %0d completed fewer than 8 slots after the head passed, %0d over 256, %0d over 512, %0d over 1000, %0d never completed; %0d pairs issued in falling order, %0d jumps to the window's far end",
                   extras_issued, thirds_issued, shared_outcomes.exists(COMPLETION_ACCEPTED) ? shared_outcomes[COMPLETION_ACCEPTED] : 0,
                   shared_outcomes.exists(DUPLICATE) ? shared_outcomes[DUPLICATE] : 0, late_sent[0], late_sent[1], late_sent[2], late_sent[3],
                   never_doubles.size(), swaps_issued, jumps_issued));
    foreach (runners[i]) begin
      note($sformatf("doubles: runner queue %0d ends at head %0d", runners[i], model.reported[runners[i]]));
    end
    note($sformatf("doubles: a completed slot waited at most %0d cycles at its queue's head", longest_wait));
  endtask

  // a run on a slowed core clock gets its limit in proportion
  realtime watchdog_end = 0;

  task automatic watchdog(int limit_us);
    real period = SPECIFIED_CORE_PERIOD;

    void'($value$plusargs("period_ns=%f", period));
    if (period > SPECIFIED_CORE_PERIOD) begin
      limit_us = int'($ceil(limit_us * period / SPECIFIED_CORE_PERIOD));
    end
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);

    // the reset sweep moves the limit on when it starts
    while ($realtime < watchdog_end) begin
      #(watchdog_end - $realtime);
    end
    fail($sformatf("watchdog: %0d us of simulated time passed", int'($realtime / 1000.0)));
    finish_bench();
  endtask

  function automatic int watchdog_share(string name);
    return name == "review" || name == "latency" ? 80 : name == "errors" ? 60 : 40;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "bist": test_bist();
      "review": test_review();
      "stale_issued": test_stale_issued();
      "stale_opened": test_stale_opened();
      "stale_lane_reissue": test_stale_lane_reissue();
      "stale_lap_latency": test_stale_lap_latency();
      "doubles": test_doubles();
      "doubles_few": begin
        doubles_few = 1;
        test_doubles();
        doubles_few = 0;
      end
      default: fail({"no test named ", name});
    endcase
  endtask

  // the settings that tests change, as a run starts with them
  function automatic void bench_defaults();
    ready_percent = 100;
    stuck_limit = 4000;
    reg_hold_cycles = 0;
    generator_on = 0;
    generator_draining = 0;
    generator_queues.delete();
    generator_min_outstanding = 8;
    generator_max_outstanding = 48;
    generator_reorder = 8;
    generator_adjacent_percent = 0;
    generator_error_percent = 0;
    generator_double_percent = 0;
    generator_swap_percent = 0;
    generator_jump_percent = 0;
  endfunction

  // +then=NAME,NAME runs further tests after the first, each after a core reset. Each starts from the run's first
  // random state, so that its stimulus does not move when the tests before it change.
  task automatic run_further(string names [$], longint unsigned random_start);
    foreach (names[i]) begin
      note($sformatf("test %s follows, after a core reset", names[i]));
      core_reset(8);
      bench_defaults();
      random_state = random_start;
      run_test(names[i]);
    end
  endtask

  function automatic void split_names(string text, ref string names [$]);
    int start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > start) begin
          names.push_back(text.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
  endfunction

  initial begin
    int              seed;
    real             period;
    int              clear_wait;
    int              limit_us;
    string           further;
    string           further_names [$];
    longint unsigned random_start;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("then=%s", further)) begin
      split_names(further, further_names);
    end

    // reg_ack waits for the memory clear, which a slowed core clock stretches
    period = SPECIFIED_CORE_PERIOD;
    void'($value$plusargs("period_ns=%f", period));
    clear_wait = int'($ceil(2.0 * (CLEAR_CYCLES + 200) * period / reg_period));
    reg_timeout = clear_wait > REG_TIMEOUT_CYCLES ? clear_wait : REG_TIMEOUT_CYCLES;
    limit_us = watchdog_share(test_name);
    foreach (further_names[i]) begin
      limit_us += watchdog_share(further_names[i]);
    end
    fork
      watchdog(limit_us);
    join_none
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'h2545F4914F6CDD1D;
    void'(random_below(2));
    random_start = random_state;
    note($sformatf("test %s, seed %0d, core clock %0.3f ns, register clock %0.1f ns", test_name, seed, core_period, reg_period));
    run_test(test_name);
    run_further(further_names, random_start);
    if ($test$plusargs("reset_sweep")) begin
      test_reset_sweep();
    end
    finish_bench();
  end

endmodule

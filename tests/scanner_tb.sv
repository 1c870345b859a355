module scanner_tb #(
  parameter int SCAN_WIDTH = 256
);

  localparam int WINDOW = 256;
  localparam int QUEUES = 128;
  localparam int PATIENCE = 64;
  localparam int EVENT_DELAY = 3;
  localparam int RANDOM_CYCLES = 20000;
  localparam int WAIT_LIMIT = 400;

  // heads at bank, row, window and 16-bit boundaries
  localparam logic [15:0] HEADS [12] = '{16'd0, 16'd1, 16'd2, 16'd3, 16'd63, 16'd64, 16'd127, 16'd128,
                                         16'd200, 16'd253, 16'd65534, 16'd65535};

  localparam logic [6:0] HOT [4] = '{7'd0, 7'd1, 7'd64, 7'd127};

  // cycles of rcl_ready low from the start in the issue cases
  localparam int HOLDS [3] = '{0, 2, 5};

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic             rcl_ready = 1'b0;
  logic             start_valid = 1'b0;
  logic [6:0]       start_queue = '0;
  logic [3:0]       bank_read = '0;
  logic             state_read = 1'b0;
  logic [3:0]       set_valid = '0;
  logic [3:0][6:0]  set_row = '0;
  logic [3:0][5:0]  set_bit = '0;
  logic             open_valid = 1'b0;
  logic [6:0]       open_queue = '0;
  logic [7:0]       open_base = '0;
  logic [7:0]       open_stop = '0;
  logic             tail_write = 1'b0;
  logic [6:0]       tail_row = '0;
  logic [15:0]      tail_value = '0;
  logic [3:0][63:0] bank_data = '0;
  logic [31:0]      state_data = '0;
  logic             listed_hold = 1'b0;
  logic             sweep_state_read = 1'b0;
  logic             listed_again = 1'b0;

  logic             gather_idle;
  logic             busy_valid;
  logic [6:0]       busy_queue;
  logic [1:0]       scan_valid;
  logic [1:0][6:0]  scan_queue;
  logic [3:0]       gather_read;
  logic             gather_state_read;
  logic [6:0]       gather_row;
  logic             record_block;
  logic             issue_block;
  logic [6:0]       write_queue;
  logic             head_write;
  logic             head_planned;
  logic [15:0]      head_value;
  logic             again_valid;
  logic [6:0]       again_queue;
  logic             done_valid;
  logic [6:0]       done_queue;
  logic [15:0]      done_head;
  logic [8:0]       done_count;
  logic             listed_valid;
  logic [6:0]       listed_queue;
  logic [8:0]       listed_from;
  logic [8:0]       listed_to;

  slice_scanner #(
    .SCAN_WIDTH (SCAN_WIDTH)
  ) u_scanner (
    .clk               (clk),
    .rst               (rst),
    .rcl_ready         (rcl_ready),
    .start_valid       (start_valid),
    .start_queue       (start_queue),
    .gather_idle       (gather_idle),
    .busy_valid        (busy_valid),
    .busy_queue        (busy_queue),
    .scan_valid        (scan_valid),
    .scan_queue        (scan_queue),
    .bank_read         (bank_read),
    .bank_read_row     (claim_row),
    .state_read        (state_read),
    .state_read_row    (claim_state_row),
    .sweep_state_read  (sweep_state_read),
    .gather_read       (gather_read),
    .gather_state_read (gather_state_read),
    .gather_row        (gather_row),
    .record_block      (record_block),
    .issue_block       (issue_block),
    .set_valid         (set_valid),
    .set_row           (set_row),
    .set_bit           (set_bit),
    .tail_write        (tail_write),
    .tail_row          (tail_row),
    .bank_data         (bank_data),
    .state_data        (state_data),
    .write_queue       (write_queue),
    .head_write        (head_write),
    .head_planned      (head_planned),
    .head_value        (head_value),
    .again_valid       (again_valid),
    .again_queue       (again_queue),
    .done_valid        (done_valid),
    .done_queue        (done_queue),
    .done_head         (done_head),
    .done_count        (done_count),
    .listed_valid      (listed_valid),
    .listed_queue      (listed_queue),
    .listed_from       (listed_from),
    .listed_to         (listed_to),
    .listed_hold       (listed_hold),
    .listed_again      (listed_again)
  );

  // bitmap rows, heads and posted tails as the macros hold them
  logic [63:0] bank [4][QUEUES];
  logic [15:0] head [QUEUES];
  logic [15:0] tail [QUEUES];

  // the same as they stood before the last edge
  logic [63:0] bank_before [4][QUEUES];
  logic [15:0] head_before [QUEUES];
  logic [15:0] tail_before [QUEUES];

  // rows of the bench's own reads
  logic [3:0][6:0] claim_row = '0;
  logic [6:0]      claim_state_row = '0;

  // what the records and the scheduler do in the coming cycle
  logic            plan_ready = 1'b1;
  logic            plan_start = 1'b0;
  logic [6:0]      plan_queue = '0;
  logic [3:0]      plan_claim = '0;
  logic [3:0][6:0] plan_claim_row = '0;
  logic            plan_claim_state = 1'b0;
  logic [6:0]      plan_claim_state_row = '0;
  logic [3:0]      plan_set = '0;
  logic [3:0][6:0] plan_set_row = '0;
  logic [3:0][5:0] plan_set_bit = '0;
  logic            plan_issue = 1'b0;
  logic [6:0]      plan_issue_queue = '0;
  int              plan_issue_slots = 0;

  // an issue that read the queue-state in the last cycle writes in this one
  logic            issue_writing = 1'b0;
  logic [6:0]      issue_queue = '0;
  int              issue_slots = 0;
  logic            issue_taken = 1'b0;

  typedef struct {
    logic        valid;
    logic [6:0]  queue;
    logic [15:0] head;
    int          room;
    int          ones;
    int          count;
    logic        held;
  } scan_t;

  // launched scans, [1] in e8, [2] in e9, [3] in e10
  scan_t stage [4];

  // the gather as seen from the ports
  logic        gather_valid = 1'b0;
  logic [6:0]  gather_queue = '0;
  logic [3:0]  gather_got = '0;
  logic [3:0]  shared = '0;
  logic        issue_landed = 1'b0;
  logic        issue_landed_before = 1'b0;
  logic        shared_state = 1'b0;
  logic        gather_got_state = 1'b0;
  int          gather_short = 0;
  int          gather_start = 0;
  logic        blocked_last = 1'b0;
  logic        issue_block_last = 1'b0;
  logic        ready_registered = 1'b0;
  int          ready_low_run = 0;
  int          ready_hold = 0;
  int          in_order_percent = 70;
  int          hold_percent = 0;
  int          sweep_percent = 0;
  int          seen_sweep_read = 0;
  bit          sweep_read_last = 1'b0;
  int          seen_hold = 0;

  int          cycle = 0;
  int          events_by_queue [QUEUES];
  int          agains_by_queue [QUEUES];
  int          record_block_cycle = 0;
  int          launch_cycle = 0;

  // coverage of the cases the checks rest on
  int          seen_launches = 0;
  int          seen_events = 0;
  int          seen_set_at_read = 0;
  int          seen_set_in_gather = 0;
  int          seen_set_at_launch = 0;
  int          seen_open_at_read = 0;
  int          seen_open_in_gather = 0;
  int          seen_tail_at_read = 0;
  int          seen_tail_in_gather = 0;
  int          seen_record_block = 0;
  int          seen_again = 0;
  int          seen_clamp = 0;
  int          seen_empty = 0;
  int          seen_restart = 0;
  int          seen_ready_hold = 0;
  int          seen_head_wrap = 0;
  int          seen_event_after_fall = 0;
  int          latest_event_after_fall = -1;

  string       test_name = "reset";
  int          checks = 0;
  int          errors = 0;
  int          tests_passed = 0;
  int          tests_failed = 0;

  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random() % 100) < 32'(percent);
  endfunction

  function automatic int below(input int limit);
    return int'(random() % 32'(limit));
  endfunction

  function automatic int smallest(input int a, input int b);
    return a < b ? a : b;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("  mismatch in %s at cycle %0d: %s", test_name, cycle, what);
    end
  endtask

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      fail(what);
    end
  endtask

  task automatic check_value(input string what, input int got, input int expected);
    checks++;
    if (got != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, got, expected));
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    checks = 0;
    errors = 0;
  endtask

  task automatic end_test();
    if (errors == 0 && checks > 0) begin
      tests_passed++;
      $display("PASS scanner SCAN_WIDTH=%0d %s (%0d checks)", SCAN_WIDTH, test_name, checks);
    end else begin
      tests_failed++;
      $display("FAIL scanner SCAN_WIDTH=%0d %s (%0d of %0d checks failed)", SCAN_WIDTH, test_name, errors, checks);
    end
  endtask

  // model memory
  function automatic int distance(input logic [6:0] queue);
    return int'(16'(tail[queue] - head[queue]));
  endfunction

  function automatic bit slot_bit(input logic [6:0] queue, input logic [15:0] slot);
    return bank[slot[1:0]][queue][slot[7:2]];
  endfunction

  task automatic write_slot(input logic [6:0] queue, input logic [15:0] slot, input bit value);
    bank[slot[1:0]][queue][slot[7:2]] = value;
  endtask

  function automatic logic [3:0][63:0] range_mask(input logic [7:0] base, input logic [7:0] stop);
    logic [3:0][63:0] mask;
    logic [7:0] position;
    int length;
    mask = '0;
    length = (stop == base) ? WINDOW : int'(8'(stop - base));
    for (int i = 0; i < length; i++) begin
      position = base + 8'(i);
      mask[position[1:0]][position[7:2]] = 1'b1;
    end
    return mask;
  endfunction

  // Expected scan from the head, cut at the width and at the posted tail. A launch sees the memory as it
  // stood before the last edge, so writes that land at the edge ending the cycle before the launch are left
  // to the next scan.
  function automatic scan_t expect_scan(input logic [6:0] queue);
    scan_t result;
    logic [15:0] slot;
    result.valid = 1'b1;
    result.queue = queue;
    result.head = head_before[queue];
    result.room = int'(16'(tail_before[queue] - head_before[queue]));
    result.ones = 0;
    slot = result.head;
    while (result.ones < WINDOW && bank_before[slot[1:0]][queue][slot[7:2]]) begin
      result.ones++;
      slot++;
    end
    result.count = smallest(smallest(result.ones, SCAN_WIDTH), result.room);
    return result;
  endfunction

  // the scheduler's rule
  function automatic bit startable(input logic [6:0] queue);
    return gather_idle && !(busy_valid && busy_queue == queue)
           && !(scan_valid[0] && scan_queue[0] == queue) && !(scan_valid[1] && scan_queue[1] == queue);
  endfunction

  function automatic bit in_use(input logic [6:0] queue);
    return (gather_valid && gather_queue == queue) || (stage[1].valid && stage[1].queue == queue)
           || (stage[2].valid && stage[2].queue == queue) || (issue_writing && issue_queue == queue)
           || (plan_issue && plan_issue_queue == queue);
  endfunction

  // bits beyond the posted tail read as set
  task automatic prepare(input logic [6:0] queue, input logic [15:0] first, input int room,
                         input logic [WINDOW-1:0] pattern);
    if (in_use(queue)) begin
      $fatal(1, "%s: queue %0d prepared while in use", test_name, queue);
    end
    head[queue] = first;
    tail[queue] = first + 16'(room);
    for (int offset = 0; offset < WINDOW; offset++) begin
      write_slot(queue, first + 16'(offset), offset >= room || pattern[offset]);
    end
  endtask

  function automatic logic [WINDOW-1:0] random_bits(input int percent);
    logic [WINDOW-1:0] bits;
    for (int i = 0; i < WINDOW; i++) begin
      bits[i] = chance(percent);
    end
    return bits;
  endfunction

  function automatic logic [WINDOW-1:0] leading(input int ones);
    logic [WINDOW-1:0] bits;
    bits = random_bits(50);
    for (int i = 0; i < WINDOW; i++) begin
      if (i < ones) begin
        bits[i] = 1'b1;
      end
    end
    if (ones < WINDOW) begin
      bits[ones] = 1'b0;
    end
    return bits;
  endfunction

  // one core cycle, then its edge on the model memory
  task automatic step();
    logic [3:0][63:0] next_bank;
    logic [31:0]      next_state;
    logic             launch;
    logic             complete;
    logic             issue_read;
    logic [15:0]      new_tail;
    logic [3:0]       open_banks;
    logic [3:0][63:0] open_range;
    int               slots;
    scan_t            fresh;

    // scheduler
    if (plan_start && !startable(plan_queue)) begin
      $fatal(1, "%s: start of queue %0d breaks the scheduler's rule", test_name, plan_queue);
    end
    rcl_ready = plan_ready;
    start_valid = plan_start;
    start_queue = plan_start ? plan_queue : 7'(random());

    // record reads, held back while record_block is high
    bank_read = record_block ? 4'b0 : plan_claim;
    claim_row = plan_claim_row;
    issue_read = plan_issue && !record_block && !issue_block;
    state_read = !record_block && (plan_claim_state || issue_read);
    claim_state_row = issue_read ? plan_issue_queue : plan_claim_state_row;
    listed_hold = hold_percent != 0 && chance(hold_percent);
    listed_again = listed_hold && chance(50);
    sweep_state_read = !state_read && sweep_percent != 0 && chance(sweep_percent);

    // an issue writes its tail and opens its slots in a cycle of its own
    open_valid = 1'b0;
    open_range = '0;
    open_queue = 7'(random());
    open_base = 8'(random());
    open_stop = 8'(random());
    tail_write = 1'b0;
    tail_row = 7'(random());
    tail_value = 16'(random());
    if (issue_writing) begin
      if (plan_set != '0) begin
        $fatal(1, "%s: set planned in an issue's write cycle", test_name);
      end
      slots = smallest(issue_slots, WINDOW - distance(issue_queue));
      if (slots > 0) begin
        new_tail = tail[issue_queue] + 16'(slots);
        open_valid = 1'b1;
        open_queue = issue_queue;
        open_base = tail[issue_queue][7:0];
        open_stop = new_tail[7:0];
        open_range = range_mask(open_base, open_stop);
        tail_write = 1'b1;
        tail_row = issue_queue;
        tail_value = new_tail;
      end
    end
    set_valid = plan_set;
    for (int b = 0; b < 4; b++) begin
      set_row[b] = plan_set[b] ? plan_set_row[b] : 7'(random());
      set_bit[b] = plan_set[b] ? plan_set_bit[b] : 6'(random());
    end
    for (int b = 0; b < 4; b++) begin
      open_banks[b] = open_valid && open_range[b] != '0;
    end

    #1;

    // gather ports and residency
    complete = (&gather_got) && gather_got_state;
    launch = busy_valid && gather_idle;
    check((gather_read & bank_read) == '0, $sformatf("gather read banks %b that the bench claimed", gather_read & bank_read));
    check(!(gather_state_read && state_read), "gather read the queue-state port that the bench claimed");
    check(!(gather_state_read && sweep_state_read), "gather read the queue-state port that the sweep took");
    if (sweep_state_read && gather_valid && !gather_got_state) begin
      seen_sweep_read++;
    end
    if (gather_read != '0 || gather_state_read) begin
      check(start_valid || gather_valid, "gather read without a gather");
      check_value("gather_row", int'(gather_row), int'(7'(start_valid ? start_queue : gather_queue)));
    end
    check(busy_valid == gather_valid, $sformatf("busy_valid is %0d, gather resident %0d", busy_valid, gather_valid));
    if (busy_valid && gather_valid) begin
      check_value("busy_queue", int'(busy_queue), int'(gather_queue));
    end
    if (gather_valid) begin
      check(launch == (complete && ready_registered),
            $sformatf("launch %0d with rows %b, queue-state %0d, ready %0d", launch, gather_got, gather_got_state,
                      ready_registered));
    end else begin
      check(gather_idle, "gather_idle low without a gather");
    end
    check(record_block == (gather_valid && !complete && gather_short >= PATIENCE),
          $sformatf("record_block %0d after %0d cycles short of a port", record_block, gather_short));
    // an issue of the queue that lands just before the held edge drops rows that were read before it
    if (blocked_last && gather_valid) begin
      check(complete || issue_landed || issue_landed_before || sweep_read_last, "gather incomplete after record_block");
    end

    // scan stages
    check(scan_valid[0] == stage[1].valid, $sformatf("scan_valid[0] is %0d", scan_valid[0]));
    if (scan_valid[0] && stage[1].valid) begin
      check_value("scan_queue[0]", int'(scan_queue[0]), int'(stage[1].queue));
    end
    check(scan_valid[1] == stage[2].valid, $sformatf("scan_valid[1] is %0d", scan_valid[1]));
    if (scan_valid[1] && stage[2].valid) begin
      check_value("scan_queue[1]", int'(scan_queue[1]), int'(stage[2].queue));
    end
    check(issue_block == (stage[1].valid && stage[1].count != 0), $sformatf("issue_block is %0d", issue_block));

    // e9 head write and request again; a held scan lists nothing and writes nothing
    check(listed_valid == (stage[2].valid && stage[2].count != 0),
          $sformatf("listed_valid is %0d, expected count %0d", listed_valid, stage[2].valid ? stage[2].count : -1));
    if (listed_valid && stage[2].valid) begin
      check_value("listed_queue", int'(listed_queue), int'(stage[2].queue));
      check_value("listed_from", int'(listed_from), int'(stage[2].head[8:0]));
      check_value("listed_to", int'(listed_to), int'(9'(stage[2].head + 16'(stage[2].count))));
    end
    stage[2].held = stage[2].valid && stage[2].count != 0 && listed_hold;
    if (stage[2].held) begin
      seen_hold++;
    end
    check(head_write == (stage[2].valid && stage[2].count != 0 && !stage[2].held),
          $sformatf("head_write is %0d, expected count %0d", head_write, stage[2].valid ? stage[2].count : -1));
    check(head_planned == issue_block_last, $sformatf("head_planned is %0d, issue_block was %0d", head_planned, issue_block_last));
    if (head_write) begin
      check(issue_block_last, "head write without issue_block in the cycle before");
      check(!tail_write, "head write and an issue's tail write in one cycle");
    end
    if (head_write && stage[2].valid) begin
      check_value("write_queue", int'(write_queue), int'(stage[2].queue));
      check_value($sformatf("head_value of queue %0d from head %0d", stage[2].queue, stage[2].head),
                  int'(head_value), int'(16'(stage[2].head + 16'(stage[2].count))));
    end
    check(again_valid == ((stage[2].valid && stage[2].count == SCAN_WIDTH && !stage[2].held) || listed_again),
          $sformatf("again_valid is %0d, expected count %0d", again_valid, stage[2].valid ? stage[2].count : -1));
    if (again_valid && stage[2].valid && !listed_again) begin
      check_value("again_queue", int'(again_queue), int'(stage[2].queue));
      agains_by_queue[again_queue]++;
      seen_again++;
    end

    // e10 reclaim event
    check(done_valid == (stage[3].valid && stage[3].count != 0 && !stage[3].held),
          $sformatf("done_valid is %0d, expected count %0d", done_valid, stage[3].valid ? stage[3].count : -1));
    if (done_valid && stage[3].valid) begin
      check_value("done_queue", int'(done_queue), int'(stage[3].queue));
      check_value($sformatf("done_head of queue %0d from head %0d", stage[3].queue, stage[3].head),
                  int'(done_head), int'(16'(stage[3].head + 16'(stage[3].count))));
      check_value($sformatf("done_count of queue %0d from head %0d", stage[3].queue, stage[3].head),
                  int'(done_count), stage[3].count);
      events_by_queue[done_queue]++;
      seen_events++;
    end

    // no event starts while the registered rcl_ready is low
    ready_low_run = rcl_ready ? 0 : ready_low_run + 1;
    if (done_valid && ready_low_run > 0) begin
      check(ready_low_run - 1 <= EVENT_DELAY,
            $sformatf("reclaim event %0d cycles after rcl_ready fell", ready_low_run - 1));
      seen_event_after_fall++;
      if (ready_low_run - 1 > latest_event_after_fall) begin
        latest_event_after_fall = ready_low_run - 1;
      end
    end

    // launch
    fresh.valid = 1'b0;
    fresh.held = 1'b0;
    if (launch) begin
      fresh = expect_scan(gather_valid ? gather_queue : busy_queue);
      launch_cycle = cycle;
      seen_launches++;
      check(fresh.room <= WINDOW, $sformatf("model queue %0d has its tail %0d slots past its head", fresh.queue, fresh.room));
      if (fresh.count == 0) begin
        seen_empty++;
      end
      if (fresh.ones > fresh.room && fresh.room > 0 && fresh.room < SCAN_WIDTH) begin
        seen_clamp++;
      end
      if (fresh.count != 0 && 17'(fresh.head) + 17'(fresh.count) > 17'h0ffff) begin
        seen_head_wrap++;
      end
    end

    // coverage of writes around the gather
    for (int b = 0; b < 4; b++) begin
      if (set_valid[b]) begin
        if ((start_valid || gather_valid) && gather_read[b] && set_row[b] == gather_row) begin
          seen_set_at_read++;
        end else if (gather_valid && !start_valid && gather_got[b] && set_row[b] == gather_queue) begin
          if (launch) begin
            seen_set_at_launch++;
          end else begin
            seen_set_in_gather++;
          end
        end
      end
    end
    if (open_valid) begin
      if ((start_valid || gather_valid) && (gather_read & open_banks) != '0 && open_queue == gather_row) begin
        seen_open_at_read++;
      end else if (gather_valid && !start_valid && !launch && (gather_got & open_banks) != '0
                   && open_queue == gather_queue) begin
        seen_open_in_gather++;
      end
    end
    if (tail_write) begin
      if (gather_state_read && tail_row == gather_row) begin
        seen_tail_at_read++;
      end else if (gather_valid && !start_valid && !launch && gather_got_state && tail_row == gather_queue) begin
        seen_tail_in_gather++;
      end
    end
    if (start_valid && stage[3].valid && stage[3].queue == start_queue && stage[3].count != 0) begin
      seen_restart++;
    end
    if (gather_valid && complete && !ready_registered) begin
      seen_ready_hold++;
    end
    if (record_block) begin
      seen_record_block++;
      record_block_cycle = cycle;
    end

    // reads at the edge see the memory before the writes at that edge, and hold until the next read
    next_bank = bank_data;
    next_state = state_data;
    for (int b = 0; b < 4; b++) begin
      if (bank_read[b]) begin
        next_bank[b] = bank[b][claim_row[b]];
      end else if (gather_read[b]) begin
        next_bank[b] = bank[b][gather_row];
      end
    end
    if (state_read) begin
      next_state = {tail[claim_state_row], head[claim_state_row]};
    end else if (gather_state_read) begin
      next_state = {tail[gather_row], head[gather_row]};
    end

    // writes at the edge
    bank_before = bank;
    head_before = head;
    tail_before = tail;
    for (int b = 0; b < 4; b++) begin
      if (set_valid[b]) begin
        bank[b][set_row[b]][set_bit[b]] = 1'b1;
      end
      if (open_valid) begin
        bank[b][open_queue] &= ~open_range[b];
      end
    end
    if (tail_write) begin
      tail[tail_row] = tail_value;
    end
    if (head_write) begin
      head[write_queue] = head_value;
    end

    // the gather's progress; a claimed read of the gathered row serves the gather too
    for (int b = 0; b < 4; b++) begin
      shared[b] = (start_valid || (gather_valid && !gather_got[b])) && bank_read[b]
                  && claim_row[b] == (start_valid ? start_queue : gather_queue);
    end
    shared_state = (start_valid || (gather_valid && !gather_got_state)) && state_read
                   && claim_state_row == (start_valid ? start_queue : gather_queue);
    // an issue's tail write to the gathered row drops the rows held, from the cycle after it lands
    if (start_valid) begin
      gather_valid = 1'b1;
      gather_queue = start_queue;
      gather_got = gather_read | shared;
      gather_got_state = gather_state_read | shared_state;
      gather_short = 0;
      gather_start = cycle;
    end else if (gather_valid) begin
      if (launch) begin
        gather_valid = 1'b0;
      end else begin
        if (!complete) begin
          gather_short++;
        end
        gather_got = (issue_landed ? 4'b0 : gather_got) | gather_read | shared;
        gather_got_state = (!issue_landed && gather_got_state) || gather_state_read || shared_state;
      end
    end
    issue_landed_before = issue_landed;
    issue_landed = tail_write && tail_row == (start_valid ? start_queue : gather_queue);

    stage[3] = stage[2];
    stage[2] = stage[1];
    stage[1] = fresh;
    issue_taken = issue_read;
    issue_writing = issue_read;
    if (issue_read) begin
      issue_queue = plan_issue_queue;
      issue_slots = plan_issue_slots;
      plan_issue = 1'b0;
    end
    blocked_last = record_block;
    sweep_read_last = sweep_state_read;
    issue_block_last = issue_block;
    ready_registered = rcl_ready;
    plan_start = 1'b0;
    plan_set = '0;

    @(posedge clk);
    #1;
    bank_data = next_bank;
    state_data = next_state;
    @(negedge clk);
    cycle++;
  endtask

  task automatic steps(input int count);
    for (int i = 0; i < count; i++) begin
      step();
    end
  endtask

  task automatic wait_startable(input logic [6:0] queue);
    int waited;
    waited = 0;
    while (!startable(queue)) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT) begin
        $fatal(1, "%s: queue %0d not startable after %0d cycles", test_name, queue, waited);
      end
    end
  endtask

  task automatic start(input logic [6:0] queue);
    wait_startable(queue);
    plan_start = 1'b1;
    plan_queue = queue;
  endtask

  // run until every scan and issue has finished
  task automatic drain();
    int waited;
    waited = 0;
    plan_ready = 1'b1;
    plan_claim = '0;
    plan_claim_state = 1'b0;
    while (plan_start || plan_issue || busy_valid || gather_valid || stage[1].valid || stage[2].valid
           || stage[3].valid || issue_writing) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT) begin
        $fatal(1, "%s: scans still running after %0d cycles", test_name, waited);
      end
    end
  endtask

  task automatic plan_slot_set(input logic [6:0] queue, input logic [15:0] slot);
    if (plan_set[slot[1:0]]) begin
      $fatal(1, "%s: two sets planned on bank %0d", test_name, slot[1:0]);
    end
    plan_set[slot[1:0]] = 1'b1;
    plan_set_row[slot[1:0]] = queue;
    plan_set_bit[slot[1:0]] = slot[7:2];
  endtask

  task automatic plan_issue_of(input logic [6:0] queue, input int slots);
    plan_issue = 1'b1;
    plan_issue_queue = queue;
    plan_issue_slots = slots;
  endtask

  task automatic expect_head(input logic [6:0] queue, input logic [15:0] value, input string what);
    check_value($sformatf("%s: head of queue %0d", what, queue), int'(head[queue]), int'(value));
  endtask

  // scans a queue until it asks for no further scan, as the scheduler does with again_valid
  task automatic scan_out(input logic [6:0] queue, output int scans);
    int agains;
    scans = 0;
    do begin
      agains = agains_by_queue[queue];
      start(queue);
      step();
      drain();
      scans++;
    end while (agains_by_queue[queue] != agains && scans < 8);
  endtask

  // random traffic
  function automatic logic [6:0] pick_queue();
    int choice;
    choice = below(100);
    if (choice < 55) begin
      return HOT[below(4)];
    end
    if (choice < 80 && busy_valid) begin
      return busy_queue;
    end
    return 7'(random());
  endfunction

  // mostly the oldest clear slot of the bank, as completions arrive nearly in order
  function automatic logic [5:0] pick_bit(input logic [6:0] queue, input int b);
    int room;
    int first;
    int chosen;
    int found;
    logic [15:0] slot;
    room = distance(queue);
    first = -1;
    chosen = -1;
    found = 0;
    for (int offset = 0; offset < room && offset < WINDOW; offset++) begin
      slot = head[queue] + 16'(offset);
      if (int'(slot[1:0]) == b && !slot_bit(queue, slot)) begin
        found++;
        if (first < 0) begin
          first = offset;
        end
        if (below(found) == 0) begin
          chosen = offset;
        end
      end
    end
    if (first < 0) begin
      return 6'(random());
    end
    slot = head[queue] + 16'(chance(in_order_percent) ? first : chosen);
    return slot[7:2];
  endfunction

  task automatic random_plan(input int claim_percent, input int set_percent, input int issue_percent,
                             input int start_percent);
    logic [6:0] queue;
    if (ready_hold > 0) begin
      ready_hold--;
    end else if (chance(1)) begin
      ready_hold = 1 + below(40);
    end
    plan_ready = ready_hold == 0;
    for (int b = 0; b < 4; b++) begin
      plan_claim[b] = chance(claim_percent);
      plan_claim_row[b] = claim_percent >= 100 ? 7'(gather_queue + 7'd1 + 7'(random() % 127)) : pick_queue();
    end
    plan_claim_state = chance(claim_percent);
    plan_claim_state_row = claim_percent >= 100 ? 7'(gather_queue + 7'd1 + 7'(random() % 127)) : pick_queue();
    if (!plan_issue && chance(issue_percent)) begin
      plan_issue_of(pick_queue(), chance(10) ? 1 + below(WINDOW) : 1 + below(12));
    end
    plan_set = '0;
    if (!issue_writing) begin
      for (int b = 0; b < 4; b++) begin
        if (chance(set_percent)) begin
          queue = pick_queue();
          plan_set[b] = 1'b1;
          plan_set_row[b] = queue;
          plan_set_bit[b] = pick_bit(queue, b);
        end
      end
    end
    if (gather_idle && chance(start_percent)) begin
      for (int attempt = 0; attempt < 4; attempt++) begin
        queue = pick_queue();
        if (startable(queue)) begin
          plan_start = 1'b1;
          plan_queue = queue;
          break;
        end
      end
    end
  endtask

  // Slots 0 to 4 and 6 done, 5 and 7 pending. Slot 5 is set on a row at a cycle counted from the start,
  // while the bench claims its bank for some cycles and holds rcl_ready low for some. The scan takes the
  // set only when it lands two edges or more before the launch edge.
  task automatic set_case(input logic [6:0] queue, input logic [15:0] first, input logic [6:0] row,
                          input int set_at, input int claimed, input int held);
    logic [15:0] slot;
    int start_cycle;
    int launched;
    bit taken;
    slot = first + 16'd5;
    drain();
    prepare(queue, first, WINDOW, WINDOW'(8'b0101_1111));
    start(queue);
    start_cycle = cycle;
    for (int t = 0; t < 8; t++) begin
      plan_ready = t >= held;
      plan_claim = '0;
      if (t < claimed) begin
        plan_claim[slot[1:0]] = 1'b1;
        plan_claim_row[slot[1:0]] = 7'(queue + 7'd1 + 7'(random() % 127));
      end
      if (t == set_at) begin
        plan_slot_set(row, slot);
      end
      step();
    end
    drain();
    launched = launch_cycle - start_cycle;
    check_value("launch cycle after the start", launched, 1 + (claimed > held ? claimed : held));
    taken = row == queue && set_at <= launched - 2;
    expect_head(queue, first + (taken ? 16'd7 : 16'd5),
                $sformatf("set %0d cycles after the start, launch %0d after", set_at, launched));
    start(queue);
    step();
    drain();
    expect_head(queue, first + (row == queue ? 16'd7 : 16'd5), "scan after the set");
  endtask

  // Ten slots done up to the posted tail, or an empty queue. An issue posts ten slots, or a whole window,
  // at a cycle counted from the start, and completions set the first one, or the first three, in the
  // next cycle. The scan takes them only when the sets land two edges or more before the launch edge,
  // and otherwise stops at the old tail or at the first opened slot.
  task automatic issue_case(input logic [6:0] queue, input logic [15:0] first, input bit whole,
                            input int write_at, input int claimed, input int held);
    int start_cycle;
    int launched;
    int written;
    int reclaimed;
    drain();
    prepare(queue, first, whole ? 0 : 10, '1);
    if (write_at == 0) begin
      plan_issue_of(queue, whole ? WINDOW : 10);
      step();
      check(issue_taken, "issue before the start not taken");
    end
    start(queue);
    start_cycle = cycle;
    written = -1;
    for (int t = 0; t < 10; t++) begin
      plan_ready = t >= held;
      plan_claim_state = t < claimed;
      plan_claim_state_row = 7'(queue + 7'd1 + 7'(random() % 127));
      if (t == write_at - 1) begin
        plan_issue_of(queue, whole ? WINDOW : 10);
      end
      if (written >= 0 && t == written + 1) begin
        for (int k = 0; k < (whole ? 3 : 1); k++) begin
          plan_slot_set(queue, first + 16'(whole ? k : 10));
        end
      end
      step();
      if (tail_write && tail_row == queue) begin
        written = t;
      end
    end
    drain();
    check(written >= 0, "issue did not write");
    launched = launch_cycle - start_cycle;
    if (written >= 0 && written + 1 <= launched - 2) begin
      reclaimed = whole ? 3 : 11;
    end else begin
      reclaimed = whole ? 0 : 10;
    end
    expect_head(queue, first + 16'(reclaimed),
                $sformatf("issue %0d cycles after the start, launch %0d after", written, launched));
    start(queue);
    step();
    drain();
    expect_head(queue, first + 16'(whole ? 3 : 11), "scan after the issue");
  endtask

  initial begin
    logic [6:0]  queue;
    logic [15:0] first;
    int          count;
    int          scans;
    int          events;
    int          next_queue;
    int          case_number;
    int          block_seen;
    int          start_cycle;
    int          rooms [14];
    int          phase_claim [6];
    int          phase_set [6];
    int          phase_issue [6];
    int          phase_start [6];
    int          phase_cycles [6];
    int          seed;
    logic [15:0] expected [96];

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) ^ 32'h2545_f491;
    end
    for (int i = 0; i < 4; i++) begin
      stage[i].valid = 1'b0;
    end

    // memory after the slice's clear: all bitmap bits set, heads and tails zero
    for (int q = 0; q < QUEUES; q++) begin
      head[q] = '0;
      tail[q] = '0;
      events_by_queue[q] = 0;
      agains_by_queue[q] = 0;
      for (int b = 0; b < 4; b++) begin
        bank[b][q] = '1;
      end
    end

    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    steps(4);

    // first clear bit at every offset from each boundary head, with the tail a whole window out
    begin_test("boundary_heads");
    next_queue = 0;
    for (int i = 0; i < 12; i++) begin
      for (int ones = 0; ones <= WINDOW; ones++) begin
        queue = 7'(next_queue % 96);
        next_queue++;
        if (in_use(queue)) begin
          drain();
        end
        if (next_queue > 96) begin
          expect_head(queue, expected[queue], "first clear bit");
        end
        prepare(queue, HEADS[i], WINDOW, leading(ones));
        expected[queue] = HEADS[i] + 16'(smallest(ones, SCAN_WIDTH));
        start(queue);
        step();
        if (ones % 32 == 31) begin
          drain();
        end
      end
      drain();
    end
    drain();
    for (int q = 0; q < 96; q++) begin
      expect_head(7'(q), expected[q], "first clear bit");
    end
    end_test();

    // the head stops at the posted tail
    begin_test("tail_clamp");
    rooms = '{0, 1, 2, 3, 4, 63, 64, 65, 127, 128, 129, 200, 255, 256};
    for (int i = 0; i < 12; i++) begin
      for (int r = 0; r < 14; r++) begin
        queue = 7'(r);
        events = events_by_queue[queue];
        prepare(queue, HEADS[i], rooms[r], '1);
        start(queue);
        step();
        drain();
        count = smallest(rooms[r], SCAN_WIDTH);
        expect_head(queue, HEADS[i] + 16'(count), $sformatf("all set, tail %0d past the head", rooms[r]));
        check_value("events", events_by_queue[queue] - events, count != 0 ? 1 : 0);
      end

      // tail one past the head, that slot still pending
      queue = 7'(20);
      events = events_by_queue[queue];
      prepare(queue, HEADS[i], 1, '0);
      start(queue);
      step();
      drain();
      expect_head(queue, HEADS[i], "tail one past the head, slot pending");
      check_value("events", events_by_queue[queue] - events, 0);

      // tail at the head with every bit set
      queue = 7'(21);
      events = events_by_queue[queue];
      prepare(queue, HEADS[i], 0, '1);
      start(queue);
      step();
      drain();
      expect_head(queue, HEADS[i], "tail at the head");
      check_value("events", events_by_queue[queue] - events, 0);
    end
    end_test();

    // a whole window takes WINDOW / SCAN_WIDTH scans that ask again, then one empty scan
    begin_test("full_window");
    for (int i = 0; i < 12; i++) begin
      queue = 7'(30 + i);
      events = events_by_queue[queue];
      count = agains_by_queue[queue];
      prepare(queue, HEADS[i], WINDOW, '1);
      scan_out(queue, scans);
      expect_head(queue, HEADS[i] + 16'(WINDOW), "whole window");
      check_value("scans", scans, WINDOW / SCAN_WIDTH + 1);
      check_value("events", events_by_queue[queue] - events, WINDOW / SCAN_WIDTH);
      check_value("agains", agains_by_queue[queue] - count, WINDOW / SCAN_WIDTH);
    end
    end_test();

    // the queue changes from case to case, so that a start edge always changes the gathered row
    begin_test("set_around_the_read");
    case_number = 0;
    seen_set_at_read = 0;
    seen_set_in_gather = 0;
    seen_set_at_launch = 0;
    for (int i = 0; i < 12; i++) begin
      for (int set_at = 0; set_at <= 6; set_at++) begin
        for (int claimed = 0; claimed <= 3; claimed += 3) begin
          for (int held = 0; held <= 3; held += 3) begin
            queue = 7'(32 + case_number % 24);
            set_case(queue, HEADS[i], queue, set_at, claimed, held);
            set_case(queue, HEADS[i], 7'(100 + case_number % 24), set_at, claimed, held);
            case_number++;
          end
        end
      end
    end
    check(seen_set_at_read > 0 && seen_set_in_gather > 0 && seen_set_at_launch > 0, "sets around the gather not all seen");
    end_test();

    begin_test("issue_during_gather");
    seen_tail_at_read = 0;
    seen_tail_in_gather = 0;
    seen_open_at_read = 0;
    seen_open_in_gather = 0;
    for (int i = 0; i < 12; i++) begin
      for (int whole = 0; whole <= 1; whole++) begin
        for (int write_at = 0; write_at <= 3; write_at++) begin
          for (int claimed = 0; claimed <= 3; claimed += 3) begin
            for (int h = 0; h < 3; h++) begin
              issue_case(7'(64 + case_number % 24), HEADS[i], whole != 0, write_at, claimed, HOLDS[h]);
              case_number++;
            end
          end
        end
      end
    end
    check(seen_tail_at_read > 0 && seen_tail_in_gather > 0 && seen_open_at_read > 0 && seen_open_in_gather > 0,
          "issues around the gather not all seen");
    end_test();

    // a port claimed for PATIENCE + 4 cycles holds records back once, after PATIENCE cycles short of it
    begin_test("port_claimed");
    for (int port = 0; port < 6; port++) begin
      for (int length = PATIENCE; length <= PATIENCE + 4; length += 4) begin
        queue = 7'(90 + port);
        first = HEADS[(port * 5 + length) % 12];
        prepare(queue, first, WINDOW, leading(20 + port));
        block_seen = seen_record_block;
        start(queue);
        start_cycle = cycle;
        for (int k = 0; k < length; k++) begin
          for (int b = 0; b < 4; b++) begin
            plan_claim[b] = port == b || port == 5;
            plan_claim_row[b] = 7'(queue + 7'd1 + 7'(random() % 127));
          end
          plan_claim_state = port >= 4;
          plan_claim_state_row = 7'(queue + 7'd1 + 7'(random() % 127));
          step();
        end
        drain();
        expect_head(queue, first + 16'(smallest(20 + port, SCAN_WIDTH)), $sformatf("port %0d claimed", port));
        if (length == PATIENCE + 4) begin
          check_value($sformatf("record_block with port %0d claimed", port), seen_record_block - block_seen, 1);
          if (seen_record_block != block_seen) begin
            check_value("record_block cycle after the start", record_block_cycle - start_cycle, PATIENCE + 1);
          end
          check_value("launch cycle after the start", launch_cycle - start_cycle, PATIENCE + 2);
        end else begin
          check_value($sformatf("record_block with port %0d claimed %0d cycles", port, PATIENCE), seen_record_block - block_seen, 0);
        end
      end
    end
    end_test();

    // random traffic in phases of heavy and light port claims
    begin_test("random");
    drain();
    seen_launches = 0;
    seen_events = 0;
    seen_set_at_read = 0;
    seen_set_in_gather = 0;
    seen_set_at_launch = 0;
    seen_open_at_read = 0;
    seen_open_in_gather = 0;
    seen_tail_at_read = 0;
    seen_tail_in_gather = 0;
    seen_record_block = 0;
    seen_again = 0;
    seen_clamp = 0;
    seen_empty = 0;
    seen_restart = 0;
    seen_ready_hold = 0;
    seen_head_wrap = 0;
    seen_event_after_fall = 0;
    latest_event_after_fall = -1;
    for (int q = 0; q < QUEUES; q++) begin
      count = below(WINDOW + 1);
      prepare(7'(q), 16'(random()), count, random_bits(60));
    end

    // hot queues start close to the 16-bit wrap of the head
    for (int i = 0; i < 4; i++) begin
      prepare(HOT[i], 16'(65536 - 64 - below(400)), 0, '1);
    end
    phase_claim = '{85, 10, 0, 30, 100, 50};
    phase_set = '{30, 30, 25, 80, 25, 40};
    phase_issue = '{10, 10, 8, 30, 10, 15};
    phase_start = '{80, 80, 90, 2, 80, 30};
    phase_cycles = '{0, 0, 0, 0, 0, 0};
    sweep_percent = 10;
    begin
      int phase;
      int left;
      int done_cycles;
      phase = 0;
      done_cycles = 0;
      while (done_cycles < RANDOM_CYCLES) begin
        left = 1000 + below(1000);
        for (int k = 0; k < left && done_cycles < RANDOM_CYCLES; k++) begin
          in_order_percent = phase_start[phase] < 10 ? 100 : 70;
          random_plan(phase_claim[phase], phase_set[phase], phase_issue[phase], phase_start[phase]);
          step();
          phase_cycles[phase]++;
          done_cycles++;
        end
        phase = (phase + 1) % 6;
      end
    end
    ready_hold = 0;
    plan_set = '0;
    plan_start = 1'b0;
    drain();
    for (int q = 0; q < QUEUES; q++) begin
      count = distance(7'(q));
      check(count <= WINDOW, $sformatf("queue %0d ends with its tail %0d past its head", q, count));
      for (int offset = count; offset < WINDOW; offset++) begin
        check(slot_bit(7'(q), head[q] + 16'(offset)), $sformatf("queue %0d slot beyond its tail clear", q));
      end
    end
    $display("  random: cycles heavy %0d, light %0d, none %0d, burst %0d, saturated %0d, mixed %0d",
             phase_cycles[0], phase_cycles[1], phase_cycles[2], phase_cycles[3], phase_cycles[4], phase_cycles[5]);
    $display("  random: %0d launches, %0d events, %0d empty, %0d again, %0d stopped at the tail, %0d head wraps",
             seen_launches, seen_events, seen_empty, seen_again, seen_clamp, seen_head_wrap);
    $display("  random: sets at a read %0d, in the gather %0d, at the launch %0d; opens at a read %0d, in the gather %0d",
             seen_set_at_read, seen_set_in_gather, seen_set_at_launch, seen_open_at_read, seen_open_in_gather);
    $display("  random: tails at a read %0d, in the gather %0d; record_block %0d, held by rcl_ready %0d, restarts %0d",
             seen_tail_at_read, seen_tail_in_gather, seen_record_block, seen_ready_hold, seen_restart);
    $display("  random: %0d events after rcl_ready fell, the latest %0d cycles after", seen_event_after_fall,
             latest_event_after_fall);
    check(seen_again > 0 && seen_clamp > 0 && seen_empty > 0 && seen_head_wrap > 0, "scan outcomes not all seen");
    check(seen_set_at_read > 0 && seen_set_in_gather > 0 && seen_set_at_launch > 0, "sets around the gather not all seen");
    check(seen_open_at_read > 0 && seen_open_in_gather > 0 && seen_tail_at_read > 0 && seen_tail_in_gather > 0,
          "issues around the gather not all seen");
    check(seen_record_block > 0 && seen_ready_hold > 0 && seen_restart > 0 && seen_event_after_fall > 0,
          "port and rcl_ready cases not all seen");
    check(seen_sweep_read > 0, "no gather waited for a sweep read");
    sweep_percent = 0;
    end_test();

    // a scan whose passed slots cannot be listed writes neither head nor event and asks again
    begin_test("listed_hold");
    seen_hold = 0;
    hold_percent = 60;
    for (int q = 0; q < 48; q++) begin
      queue = 7'(q);
      first = 16'(random());
      count = 1 + below(WINDOW);
      prepare(queue, first, count, '1);
      events = events_by_queue[queue];
      scans = 0;
      do begin
        start(queue);
        step();
        drain();
        scans++;
      end while (head[queue] != first + 16'(count) && scans < 64);
      expect_head(queue, first + 16'(count), "every passed slot listed in the end");
      check(events_by_queue[queue] - events >= 1 && events_by_queue[queue] - events <= (count + SCAN_WIDTH - 1) / SCAN_WIDTH,
            $sformatf("queue %0d: %0d events for %0d slots", queue, events_by_queue[queue] - events, count));
    end
    hold_percent = 0;
    check(seen_hold > 0, "no scan held");
    end_test();

    $display("scanner SCAN_WIDTH=%0d: %0d passed, %0d failed", SCAN_WIDTH, tests_passed, tests_failed);
    if (tests_failed != 0) begin
      $fatal(1, "scanner SCAN_WIDTH=%0d failed", SCAN_WIDTH);
    end
    $finish;
  end

endmodule

module slice_retire (
  input  logic             clk,
  input  logic             rst,

  input  logic [1:0]       e4_valid,
  input  logic [1:0]       e4_complete,
  input  logic [1:0][6:0]  e4_queue,
  input  logic [1:0][9:0]  e4_buffer,
  input  logic [1:0][15:0] e4_slot,
  input  logic [1:0][15:0] e4_entry,
  input  logic [1:0]       e4_wait,
  output logic [1:0]       advance,
  input  logic             record_block,
  input  logic             issue_block,
  input  logic             lap_full,

  input  logic [1:0]       look_listed,
  input  logic [1:0]       look_hit,
  input  logic [1:0]       look_lap,
  input  logic [1:0]       lap_pending,
  input  logic [7:0]       laps,

  output logic [3:0]       bank_read,
  output logic [3:0][6:0]  bank_read_row,
  input  logic [3:0][63:0] bank_data,
  output logic             state_read,
  output logic [6:0]       state_read_row,
  input  logic [55:0]      state_data,

  input  logic             done_valid,
  input  logic [6:0]       done_queue,
  input  logic [15:0]      done_head,

  output logic [3:0]       set_write,
  output logic [3:0][6:0]  set_row,
  output logic [3:0][5:0]  set_bit,
  output logic             tail_write,
  output logic [6:0]       tail_row,
  output logic [15:0]      tail_value,
  output logic             gaps_write,
  output logic [23:0]      gaps_value,
  output logic             open_valid,
  output logic [6:0]       open_queue,
  output logic [7:0]       open_base,
  output logic [7:0]       open_stop,
  output logic [3:0]       open_bank,
  output logic [3:0][63:0] open_mask,
  output logic [1:0]       map_write,
  output logic [1:0][6:0]  map_write_row,
  output logic [1:0][1:0]  map_write_index,
  output logic [1:0][15:0] map_write_entry,
  output logic             lap_push,
  output logic [9:0]       lap_buffer,
  output logic             lap_value,
  output logic             flag_set,
  output logic             flag_clear,
  output logic [6:0]       flag_queue,

  output logic [1:0]       e5_valid,
  output logic [1:0][9:0]  e5_buffer,
  output logic             issue_e5,

  output logic [1:0]       request,
  output logic [1:0][6:0]  request_queue,

  output logic [1:0]       outcome_valid,
  output logic [1:0][2:0]  outcome
);

  localparam logic [2:0] COMPLETED = 3'd0;
  localparam logic [2:0] ISSUED = 3'd1;
  localparam logic [2:0] DUPLICATE = 3'd2;
  localparam logic [2:0] UNKNOWN = 3'd3;
  localparam logic [2:0] MISMATCH = 3'd4;
  localparam logic [2:0] OUTSIDE = 3'd5;
  localparam logic [2:0] REISSUE = 3'd6;
  localparam int WINDOW = 256;

  // bit i of the result is set when i >= value
  function automatic logic [WINDOW-1:0] at_or_above(input logic [7:0] value);
    logic [15:0] upper_greater;
    logic [15:0] upper_equal;
    logic [15:0] lower_at_or_above;
    for (int i = 0; i < 16; i++) begin
      upper_greater[i] = 4'(i) > value[7:4];
      upper_equal[i] = 4'(i) == value[7:4];
      lower_at_or_above[i] = 4'(i) >= value[3:0];
    end
    for (int i = 0; i < WINDOW; i++) begin
      at_or_above[i] = upper_greater[i / 16] | (upper_equal[i / 16] & lower_at_or_above[i % 16]);
    end
  endfunction

  logic [1:0]       entry_live;
  logic [1:0]       entry_stale;
  logic [1:0]       entry_match;
  logic [1:0]       issue_free;
  logic [1:0]       stale_match;
  logic [1:0]       needs_bank;
  logic [1:0]       needs_state;
  logic [1:0][1:0]  bank;
  logic             clash;
  logic [1:0]       go;

  logic [1:0]       e5_complete;
  logic [1:0][6:0]  e5_queue;
  logic [1:0][7:0]  e5_slot;
  logic [1:0]       e5_port;
  logic [1:0]       e5_entry_valid;
  logic [1:0]       e5_stale_match;
  logic [1:0]       e5_candidate;
  logic [1:0]       e5_passed_lap;
  logic [1:0]       protected_lane;
  logic [1:0]       issue_lane;
  logic [1:0]       e5_set_landed;
  logic             e5_tail_landed;
  logic [15:0]      e5_tail_landed_value;
  logic             e5_gaps_landed;
  logic [23:0]      e5_gaps_landed_value;
  logic [23:0]      gaps;
  logic [8:0]       tail_move;
  logic [8:0]       behind;
  logic             filled;

  logic [1:0][1:0]  lane_bank;
  logic [1:0][5:0]  lane_bit;
  logic [1:0]       stored_bit;
  logic [1:0]       opened;
  logic [1:0]       duplicate;
  logic [1:0]       accepted;
  logic [1:0]       lane_set;
  logic [1:0]       lane_map;
  logic [1:0][2:0]  completion_outcome;
  logic [1:0][2:0]  issue_outcome;
  logic [1:0][2:0]  lane_outcome;
  logic             opened_valid;
  logic [6:0]       opened_queue;
  logic [7:0]       opened_base;
  logic [7:0]       opened_stop;
  logic [WINDOW-1:0] open_range;
  logic [7:0]       open_count;
  logic [6:0]       e5_state_queue;
  logic [15:0]      e5_state_slot;
  logic [15:0]      state_next_slot;
  logic [15:0]      state_low_slot;
  logic [15:0]      head;
  logic [15:0]      tail;
  logic             in_window;
  logic             tail_further;
  logic [1:0]       lane_tail;
  logic [1:0][1:0]  set_landing;

  // e5 grant: bank ports for completions with a live entry of their queue, the queue-state port for issues
  // of a free entry and for the lap bits of completions of listed queues
  for (genvar lane = 0; lane < 2; lane++) begin : g_need
    assign entry_live[lane] = e4_entry[lane][15];
    assign entry_stale[lane] = ~e4_entry[lane][15] & e4_entry[lane][0];
    assign entry_match[lane] = e4_entry[lane][14:8] == e4_queue[lane];
    assign needs_bank[lane] = e4_valid[lane] & e4_complete[lane] & entry_live[lane] & entry_match[lane];
    assign stale_match[lane] = e4_valid[lane] & e4_complete[lane] & entry_stale[lane] & entry_match[lane];
    assign issue_free[lane] = e4_valid[lane] & ~e4_complete[lane] & ~entry_live[lane] & ~entry_stale[lane];
    assign needs_state[lane] = issue_free[lane] | (needs_bank[lane] & look_listed[lane]);
    assign bank[lane] = e4_entry[lane][1:0];
  end

  // On a port clash the younger record replays a cycle later. An issue goes alone, since the slots that it
  // opens may lie in any bank. Issues wait while a scan writes the queue-state at their e6, and while the
  // lap write queue is nearly full; a completion of a listed queue waits while its lap bits are queued.
  assign clash = (needs_bank[0] & needs_bank[1] & (bank[0] == bank[1])) | (needs_state[0] & needs_state[1])
               | (issue_free[0] & needs_bank[1]) | (needs_bank[0] & issue_free[1]);
  assign go[0] = e4_valid[0] & ~record_block & ~e4_wait[0] & ~(issue_free[0] & (issue_block | lap_full))
               & ~(needs_state[0] & ~issue_free[0] & lap_pending[0]);
  assign go[1] = e4_valid[1] & ~record_block & ~e4_wait[1] & ~(issue_free[1] & (issue_block | lap_full))
               & ~(needs_state[1] & ~issue_free[1] & lap_pending[1]) & (e4_valid[0] ? (go[0] & ~clash) : 1'b1);
  assign advance = go;

  for (genvar b = 0; b < 4; b++) begin : g_bank_read
    assign bank_read[b] = (go[0] & needs_bank[0] & (bank[0] == 2'(b))) | (go[1] & needs_bank[1] & (bank[1] == 2'(b)));
    assign bank_read_row[b] = (needs_bank[0] & (bank[0] == 2'(b))) ? e4_queue[0] : e4_queue[1];
  end

  assign state_read = (go[0] & needs_state[0]) | (go[1] & needs_state[1]);
  assign state_read_row = needs_state[0] ? (issue_free[0] ? e4_queue[0] : e4_buffer[0][9:3])
                                         : (issue_free[1] ? e4_queue[1] : e4_buffer[1][9:3]);

  // sets that land at the read edge, matched a cycle early
  for (genvar lane = 0; lane < 2; lane++) begin : g_set_landing
    for (genvar ahead = 0; ahead < 2; ahead++) begin : g_ahead
      assign set_landing[lane][ahead] = lane_set[ahead] & (e5_queue[ahead] == e4_queue[lane]) & (e5_slot[ahead] == e4_entry[lane][7:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e5_valid <= '0;
    end else begin
      e5_valid <= go;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_e5
    always_ff @(posedge clk) begin
      e5_complete[lane] <= e4_complete[lane];
      e5_queue[lane] <= e4_queue[lane];
      e5_buffer[lane] <= e4_buffer[lane];
      e5_slot[lane] <= e4_complete[lane] ? e4_entry[lane][7:0] : e4_slot[lane][7:0];
      e5_port[lane] <= needs_bank[lane] | needs_state[lane];
      e5_entry_valid[lane] <= entry_live[lane] | entry_stale[lane];
      e5_stale_match[lane] <= stale_match[lane];
      e5_candidate[lane] <= needs_bank[lane] & look_hit[lane];
      e5_passed_lap[lane] <= look_lap[lane];
      e5_set_landed[lane] <= |set_landing[lane];
    end
  end

  always_ff @(posedge clk) begin
    e5_state_queue <= state_read_row;
    e5_state_slot <= issue_free[0] ? e4_slot[0] : e4_slot[1];
    e5_tail_landed <= tail_write & (tail_row == state_read_row);
    e5_tail_landed_value <= tail_value;
    e5_gaps_landed <= gaps_write & (tail_row == state_read_row);
    e5_gaps_landed_value <= gaps_value;
  end

  // e5 completions: duplicate check on the bank bit, with the set and the open landing at the read edge.
  // Bits of slots from the posted tail on stay set until an issue opens them. Once the slot one window on
  // has been opened, an entry of a passed slot is told apart by its lap bit while its index is listed.
  for (genvar lane = 0; lane < 2; lane++) begin : g_duplicate
    logic [63:0] bank_row;

    assign lane_bank[lane] = e5_slot[lane][1:0];
    assign lane_bit[lane] = e5_slot[lane][7:2];
    assign bank_row = bank_data[lane_bank[lane]];
    assign stored_bit[lane] = bank_row[lane_bit[lane]];
    assign opened[lane] = opened_valid & (opened_queue == e5_queue[lane])
                        & ((opened_stop == opened_base)
                           | ((opened_stop > opened_base) ? ((e5_slot[lane] >= opened_base) & (e5_slot[lane] < opened_stop))
                                                          : ((e5_slot[lane] >= opened_base) | (e5_slot[lane] < opened_stop))));
    assign protected_lane[lane] = e5_candidate[lane] & (laps[e5_buffer[lane][2:0]] == e5_passed_lap[lane]);
    assign duplicate[lane] = (stored_bit[lane] & ~opened[lane]) | e5_set_landed[lane] | protected_lane[lane];
  end

  // e5 issue: the head must lie in [slot - 255, slot + 1) and the stored tail in [head, slot + 1), both taken
  // circularly. Comparing the late head and tail against bounds from the slot avoids a subtract ahead of each compare.
  assign state_next_slot = e5_state_slot + 16'd1;
  assign state_low_slot = e5_state_slot - 16'd255;
  assign head = (done_valid & (done_queue == e5_state_queue)) ? done_head : state_data[15:0];
  assign tail = e5_tail_landed ? e5_tail_landed_value : state_data[31:16];
  assign gaps = e5_gaps_landed ? e5_gaps_landed_value : state_data[55:32];

  always_comb begin
    if (state_low_slot < state_next_slot) begin
      in_window = (head >= state_low_slot) & (head < state_next_slot);
    end else begin
      in_window = (head >= state_low_slot) | (head < state_next_slot);
    end
    if (head < state_next_slot) begin
      tail_further = (tail >= head) & (tail < state_next_slot);
    end else begin
      tail_further = (tail >= head) | (tail < state_next_slot);
    end
  end

  // Assertions judge only once the reset has acted: from a random start, as gate-level simulation begins,
  // every register holds any value until then. Only assertions read this flag and synthesis ignores them,
  // so it leaves no register in the netlist.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // posted tail only moves away from the head
  always_ff @(posedge clk) begin
    if (!rst && reset_seen && tail_write) begin
      assert (16'(tail_value - head) > 16'(tail - head))
        else $error("posted tail of queue %0d moves back from %0d to %0d, head %0d", tail_row, tail, tail_value, head);
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_outcome
    assign accepted[lane] = e5_port[lane] & (e5_complete[lane] ? ~duplicate[lane] : in_window);
    assign lane_set[lane] = e5_valid[lane] & e5_complete[lane] & accepted[lane];
    assign lane_map[lane] = e5_valid[lane] & (e5_complete[lane] ? (e5_port[lane] | e5_stale_match[lane]) : accepted[lane]);
    assign lane_tail[lane] = e5_valid[lane] & ~e5_complete[lane] & accepted[lane] & tail_further;

    assign completion_outcome[lane] = e5_port[lane] ? (duplicate[lane] ? DUPLICATE : COMPLETED)
                                    : (e5_stale_match[lane] ? DUPLICATE : (e5_entry_valid[lane] ? MISMATCH : UNKNOWN));
    assign issue_lane[lane] = e5_valid[lane] & ~e5_complete[lane] & accepted[lane];
    assign issue_outcome[lane] = e5_port[lane] ? (in_window ? ISSUED : OUTSIDE) : REISSUE;
    assign lane_outcome[lane] = e5_complete[lane] ? completion_outcome[lane] : issue_outcome[lane];
  end

  // e6 writes: bit set, map entry written or invalidated, posted tail
  for (genvar b = 0; b < 4; b++) begin : g_set
    logic from_first;

    assign from_first = e5_valid[0] & e5_complete[0] & e5_port[0] & (lane_bank[0] == 2'(b));
    assign set_write[b] = (lane_set[0] & (lane_bank[0] == 2'(b))) | (lane_set[1] & (lane_bank[1] == 2'(b)));
    assign set_row[b] = from_first ? e5_queue[0] : e5_queue[1];
    assign set_bit[b] = from_first ? lane_bit[0] : lane_bit[1];
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_map_write
    logic from_first;

    assign from_first = e5_valid[0] & (e5_buffer[0][0] == macro[0]);
    assign map_write[macro] = (lane_map[0] & (e5_buffer[0][0] == macro[0])) | (lane_map[1] & (e5_buffer[1][0] == macro[0]));
    assign map_write_row[macro] = from_first ? e5_buffer[0][9:3] : e5_buffer[1][9:3];
    assign map_write_index[macro] = from_first ? e5_buffer[0][2:1] : e5_buffer[1][2:1];
    assign map_write_entry[macro] = from_first ? (e5_complete[0] ? 16'b0 : {1'b1, e5_queue[0], e5_slot[0]})
                                               : (e5_complete[1] ? 16'b0 : {1'b1, e5_queue[1], e5_slot[1]});
  end

  // lap bit of the accepted issue, and the reordered flag of its queue
  assign lap_push = |issue_lane;
  assign lap_buffer = issue_lane[0] ? e5_buffer[0] : e5_buffer[1];
  assign lap_value = e5_state_slot[8];
  assign flag_set = lap_push & ~tail_further & ~filled;
  assign flag_clear = lap_push & (head == tail);
  assign flag_queue = e5_state_queue;

  // an issue of a free entry, which goes alone, is at e5
  assign issue_e5 = (e5_valid[0] & ~e5_complete[0] & e5_port[0]) | (e5_valid[1] & ~e5_complete[1] & e5_port[1]);

  assign tail_write = |lane_tail;
  assign tail_row = e5_state_queue;
  assign tail_value = state_next_slot;

  // Gaps: bit i is set while slot tail - 1 - i has been opened and not issued. An issue behind the tail
  // that finds its gap bit clear may share its slot with another buffer, so its queue is flagged.
  assign tail_move = state_next_slot[8:0] - tail[8:0];
  assign behind = tail[8:0] - state_next_slot[8:0];
  assign filled = (behind < 9'd24) & gaps[behind[4:0]];
  assign gaps_write = lap_push & (tail_further | filled);

  always_comb begin
    logic [23:0] shifted;
    logic [23:0] opened_gaps;
    shifted = (tail_move >= 9'd24) ? '0 : gaps << tail_move[4:0];
    for (int i = 0; i < 24; i++) begin
      opened_gaps[i] = (i != 0) & (9'(i) < tail_move);
    end
    // the tail and the slot both lie within 256 of the head, so the 9-bit distance tells which is further
    if (behind[8]) begin
      gaps_value = shifted | opened_gaps;
    end else begin
      gaps_value = gaps;
      if (behind < 9'd24) begin
        gaps_value[behind[4:0]] = 1'b0;
      end
    end
  end

  // e6 open: the slots from the stored tail up to the issue's slot, written with the tail
  assign open_valid = tail_write;
  assign open_queue = e5_state_queue;
  assign open_base = tail[7:0];
  assign open_stop = state_next_slot[7:0];
  assign open_count = open_stop - open_base;

  always_comb begin
    logic [WINDOW-1:0] from_base;
    logic [WINDOW-1:0] from_stop;
    from_base = at_or_above(open_base);
    from_stop = at_or_above(open_stop);
    if (open_stop == open_base) begin
      open_range = '1;
    end else if (open_stop < open_base) begin
      open_range = from_base | ~from_stop;
    end else begin
      open_range = from_base & ~from_stop;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_open
    logic [1:0] offset;

    for (genvar i = 0; i < 64; i++) begin : g_bit
      assign open_mask[b][i] = open_range[4 * i + b];
    end

    assign offset = 2'(b) - open_base[1:0];
    assign open_bank[b] = open_valid & ((open_count == '0) | (open_count[7:2] != '0) | (offset < open_count[1:0]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      opened_valid <= 1'b0;
    end else begin
      opened_valid <= open_valid;
    end
  end

  always_ff @(posedge clk) begin
    opened_queue <= open_queue;
    opened_base <= open_base;
    opened_stop <= open_stop;
  end

  assign request = lane_set;
  assign request_queue = e5_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      outcome_valid <= '0;
    end else begin
      outcome_valid <= e5_valid;
    end
  end

  always_ff @(posedge clk) begin
    outcome <= lane_outcome;
  end

endmodule

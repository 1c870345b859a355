module slice_sweep (
  input  logic             clk,
  input  logic             rst,

  input  logic             flag_set,
  input  logic             flag_clear,
  input  logic [6:0]       flag_queue,

  input  logic             scan_valid,
  input  logic [6:0]       scan_queue,
  input  logic [8:0]       scan_from,
  input  logic [8:0]       scan_to,
  output logic             scan_hold,
  output logic             scan_again,
  output logic [127:0]     release_queues,

  input  logic [1:0][6:0]  look_queue,
  input  logic [1:0][7:0]  look_index,
  output logic [1:0]       look_listed,
  output logic [1:0]       look_hit,
  output logic [1:0]       look_lap,

  input  logic [1:0]       map_read_busy,
  input  logic [1:0]       map_write_busy,
  input  logic [1:0]       record_write,
  input  logic [1:0][6:0]  record_write_row,
  input  logic [1:0][1:0]  record_write_index,
  input  logic [1:0][63:0] map_data,
  output logic [1:0]       map_read,
  output logic [1:0]       mark_write,
  output logic [6:0]       row,
  output logic [3:0]       mark_entries,

  input  logic             state_busy,
  input  logic             lap_pending,
  output logic             state_read,
  input  logic [7:0]       laps,

  output logic             stall
);

  localparam int ENTRIES = 4;
  localparam logic [4:0] PATIENCE = 5'd16;

  logic [127:0]              reordered;
  logic                      set_pending;
  logic                      clear_pending;
  logic [6:0]                pending_queue;
  logic                      flagged;

  logic [ENTRIES-1:0]        valid;
  logic [ENTRIES-1:0][6:0]   queue;
  logic [ENTRIES-1:0][8:0]   low;
  logic [ENTRIES-1:0][8:0]   mark;
  logic [ENTRIES-1:0][8:0]   high;
  logic [ENTRIES-1:0][8:0]   span;
  logic [ENTRIES-1:0]        parked;
  logic [127:0]              waiting_queues;
  logic [127:0]              starving;
  logic                      allocate_ok;
  logic                      crowded;

  logic [ENTRIES-1:0]        match;
  logic [8:0]                match_low;
  logic                      listed;
  logic [9:0]                reach;
  logic                      free_exists;
  logic [1:0]                free_index;
  logic                      add;

  logic                      running;
  logic [1:0]                drain;
  logic                      round_start;
  logic                      round_end;
  logic [7:0]                unit;
  logic                      macro;
  logic                      have_map;
  logic                      map_pending;
  logic                      have_laps;
  logic                      laps_pending;
  logic [3:0][15:0]          entry;
  logic [3:0]                of_listed;
  logic [63:0]               map_row;
  logic [3:0]                listed_seen;
  logic [3:0]                entry_laps;
  logic [3:0]                dirty;
  logic [3:0]                written_now;
  logic [3:0]                listed_entry;
  logic [3:0]                passed;
  logic [3:0]                marks;
  logic                      want_laps;
  logic                      want_write;
  logic                      unit_done;
  logic                      waiting;
  logic [4:0]                waited;

  // the list entry of a queue, as {hit, passed lap} for an index
  function automatic logic [1:0] lookup(input logic [6:0] lookup_queue, input logic [7:0] index,
                                        input logic [ENTRIES-1:0] entry_valid,
                                        input logic [ENTRIES-1:0][6:0] entry_queue,
                                        input logic [ENTRIES-1:0][8:0] entry_low,
                                        input logic [ENTRIES-1:0][8:0] entry_span);
    logic [8:0] selected_low;
    logic [8:0] selected_span;
    logic [7:0] offset;
    selected_low = '0;
    selected_span = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (entry_valid[k] && entry_queue[k] == lookup_queue) begin
        selected_low = selected_low | entry_low[k];
        selected_span = selected_span | entry_span[k];
      end
    end
    offset = index - selected_low[7:0];
    lookup = {{1'b0, offset} < selected_span, selected_low[8] ^ (index < selected_low[7:0])};
  endfunction

  // Reordered queues: only an issue behind the posted tail that fills no gap can give a slot a second
  // buffer. The e5 outcome is registered first, and a scan at e9 takes that register too.
  always_ff @(posedge clk) begin
    if (rst) begin
      set_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      set_pending <= flag_set;
      clear_pending <= flag_clear;
    end
  end

  always_ff @(posedge clk) begin
    pending_queue <= flag_queue;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reordered <= '0;
    end else if (set_pending) begin
      reordered[pending_queue] <= 1'b1;
    end else if (clear_pending) begin
      reordered[pending_queue] <= 1'b0;
    end
  end

  assign flagged = set_pending ? (reordered[scan_queue] | (pending_queue == scan_queue))
                               : (reordered[scan_queue] & ~(clear_pending & (pending_queue == scan_queue)));

  for (genvar k = 0; k < ENTRIES; k++) begin : g_span
    assign span[k] = high[k] - low[k];
  end

  // Scan at e9. A reordered or listed queue lists the slots its head passes. The head may reach at most 256
  // slots past low, so that no entry two laps on shares a lap bit with a listed one. While a queue waits for a
  // free entry, the others stop growing, and each is freed at the end of the round after.
  always_comb begin
    match_low = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      match[k] = valid[k] & (queue[k] == scan_queue);
      if (match[k]) begin
        match_low = match_low | low[k];
      end
    end
    free_exists = ~&valid;
    free_index = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (!valid[k]) begin
        free_index = 2'(k);
      end
    end
  end

  assign listed = scan_valid & (flagged | (|match));
  assign reach = 10'(9'(scan_from - match_low)) + 10'(9'(scan_to - scan_from));
  assign scan_hold = listed & ((|match) ? ((reach > 10'd256) | crowded) : ~allocate_ok);
  assign add = listed & ~scan_hold;

  // A held queue waits for the round's end, so held scans do not keep the scanner and the issues' port
  // busy. One held in the round's last cycle, whose release has already been decided, asks again at once.
  function automatic logic [127:0] decoded_parked();
    decoded_parked = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (valid[k] && parked[k]) begin
        decoded_parked[queue[k]] = 1'b1;
      end
    end
  endfunction

  assign scan_again = scan_hold & round_end;
  assign release_queues = round_end ? (decoded_parked() | waiting_queues) : '0;

  // Queues that waited for a free entry in the last round take the entries freed at its end before queues
  // that come later. With the list empty anyone may take one, so the rounds go on.
  assign allocate_ok = free_exists & (~(|starving) | starving[scan_queue] | ~(|valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_queues <= '0;
      starving <= '0;
    end else begin
      if (round_end) begin
        waiting_queues <= '0;
        starving <= waiting_queues;
      end else if (scan_hold && !(|match)) begin
        waiting_queues[scan_queue] <= 1'b1;
      end
      if (add && !(|match)) begin
        starving[scan_queue] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crowded <= 1'b0;
    end else if (scan_hold && !(|match)) begin
      crowded <= 1'b1;
    end else if (free_exists) begin
      crowded <= 1'b0;
    end
  end

  // completions at e4
  for (genvar lane = 0; lane < 2; lane++) begin : g_look
    always_comb begin
      look_listed[lane] = 1'b0;
      for (int k = 0; k < ENTRIES; k++) begin
        look_listed[lane] = look_listed[lane] | (valid[k] & (queue[k] == look_queue[lane]));
      end
    end

    assign {look_hit[lane], look_lap[lane]} = lookup(look_queue[lane], look_index[lane], valid, queue, low, span);
  end

  // list entries: a round sweeps up to its start's high, so low takes that mark when the round ends
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (add && !(|match) && free_index == 2'(k)) begin
          valid[k] <= 1'b1;
        end else if (round_end && valid[k] && mark[k] == ((add && match[k]) ? scan_to : high[k])) begin
          valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (add && !(|match) && free_index == 2'(k)) begin
        queue[k] <= scan_queue;
        low[k] <= scan_from;
        mark[k] <= scan_from;
        high[k] <= scan_to;
        parked[k] <= 1'b0;
      end else begin
        if (add && match[k]) begin
          high[k] <= scan_to;
        end
        if (round_start) begin
          mark[k] <= high[k];
        end
        if (round_end) begin
          low[k] <= mark[k];
          parked[k] <= 1'b0;
        end else if (scan_hold && match[k]) begin
          parked[k] <= 1'b1;
        end
      end
    end
  end

  // Sweep: each map row of either macro, then, if any entry is live and listed, its buffers' lap bits from
  // queue-state row r, on a cycle when no record reads the queue-state.
  assign macro = unit[0];
  assign row = unit[7:1];
  assign round_start = ~running & (drain == '0) & (|valid);
  assign round_end = drain == 2'd1;

  assign map_read[0] = running & ~have_map & ~map_pending & ~macro & ~map_read_busy[0];
  assign map_read[1] = running & ~have_map & ~map_pending & macro & ~map_read_busy[1];

  // a row with no live entry of a listed queue is done in the cycle its data arrives
  assign map_row = macro ? map_data[1] : map_data[0];

  for (genvar e = 0; e < 4; e++) begin : g_entry
    always_comb begin
      of_listed[e] = 1'b0;
      for (int k = 0; k < ENTRIES; k++) begin
        of_listed[e] = of_listed[e] | (valid[k] & (queue[k] == map_row[16 * e + 8 +: 7]));
      end
      of_listed[e] = of_listed[e] & map_row[16 * e + 15];
    end

    assign {listed_entry[e], passed[e]} = lookup(entry[e][14:8], entry[e][7:0], valid, queue, low, span)
                                          & {entry[e][15] & ~dirty[e], 1'b1};
    assign marks[e] = listed_entry[e] & (entry_laps[e] == passed[e]);
    assign written_now[e] = record_write[macro] & (record_write_row[macro] == row) & (record_write_index[macro] == 2'(e));
  end

  assign want_laps = have_map & (|listed_seen) & (|listed_entry) & ~have_laps & ~laps_pending;
  assign state_read = want_laps & ~state_busy & ~lap_pending;
  assign want_write = have_laps & (|marks);
  assign mark_write[0] = want_write & ~macro & ~map_write_busy[0];
  assign mark_write[1] = want_write & macro & ~map_write_busy[1];
  assign mark_entries = marks;
  assign unit_done = (map_pending & ~(|of_listed)) | (have_map & ~(|listed_entry))
                   | (have_map & have_laps & (~want_write | (|mark_write)));

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      drain <= '0;
      unit <= '0;
      have_map <= 1'b0;
      map_pending <= 1'b0;
      have_laps <= 1'b0;
      laps_pending <= 1'b0;
    end else begin
      map_pending <= |map_read;
      laps_pending <= state_read;
      if (round_start) begin
        running <= 1'b1;
        unit <= '0;
      end
      if (drain != '0) begin
        drain <= drain - 2'd1;
      end
      if (map_pending && (|of_listed)) begin
        have_map <= 1'b1;
      end
      if (laps_pending && have_map) begin
        have_laps <= 1'b1;
      end
      // a lap read still in flight belongs to the row just finished
      if (unit_done) begin
        have_map <= 1'b0;
        have_laps <= 1'b0;
        laps_pending <= 1'b0;
        unit <= unit + 8'd1;
        if (unit == 8'd255) begin
          running <= 1'b0;
          drain <= 2'd3;
        end
      end
    end
  end

  // A record that writes an entry at or after the sweep's read has changed it, so its mark is dropped.
  always_ff @(posedge clk) begin
    if (map_pending) begin
      entry <= map_row;
    end
    if (have_map) begin
      listed_seen <= listed_entry;
    end else begin
      listed_seen <= '0;
    end
    if (|map_read) begin
      dirty <= written_now;
    end else begin
      dirty <= dirty | written_now;
    end
    if (laps_pending) begin
      for (int e = 0; e < 4; e++) begin
        entry_laps[e] <= laps[{2'(e), macro}];
      end
    end
  end

  // ports wait for records; after PATIENCE cycles records are held until the sweep has its port
  assign waiting = (running & ~have_map & ~map_pending & ~(|map_read)) | (want_laps & ~state_read)
                 | (want_write & ~(|mark_write));

  always_ff @(posedge clk) begin
    if (rst) begin
      waited <= '0;
    end else if (!waiting) begin
      waited <= '0;
    end else if (waited != PATIENCE) begin
      waited <= waited + 5'd1;
    end
  end

  assign stall = waited == PATIENCE;

endmodule

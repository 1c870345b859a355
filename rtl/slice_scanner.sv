module slice_scanner #(
  parameter int SCAN_WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             rcl_ready,
  input  logic             start_valid,
  input  logic [6:0]       start_queue,
  output logic             gather_idle,
  output logic             busy_valid,
  output logic [6:0]       busy_queue,
  output logic [1:0]       scan_valid,
  output logic [1:0][6:0]  scan_queue,

  input  logic [3:0]       bank_read,
  input  logic [3:0][6:0]  bank_read_row,
  input  logic             state_read,
  input  logic [6:0]       state_read_row,
  input  logic             sweep_state_read,
  output logic [3:0]       gather_read,
  output logic             gather_state_read,
  output logic [6:0]       gather_row,
  output logic             record_block,
  output logic             issue_block,

  input  logic [3:0]       set_valid,
  input  logic [3:0][6:0]  set_row,
  input  logic [3:0][5:0]  set_bit,
  input  logic             tail_write,
  input  logic [6:0]       tail_row,

  input  logic [3:0][63:0] bank_data,
  input  logic [31:0]      state_data,

  output logic [6:0]       write_queue,
  output logic             head_write,
  output logic             head_planned,
  output logic [15:0]      head_value,

  output logic             again_valid,
  output logic [6:0]       again_queue,

  output logic             done_valid,
  output logic [6:0]       done_queue,
  output logic [15:0]      done_head,
  output logic [8:0]       done_count,

  output logic             listed_valid,
  output logic [6:0]       listed_queue,
  output logic [8:0]       listed_from,
  output logic [8:0]       listed_to,
  input  logic             listed_hold,
  input  logic             listed_again
);

  localparam int WINDOW = 256;
  // A gather short of a port for PATIENCE cycles holds records for one cycle. Under lasting contention
  // records then lose at most one cycle in 65, and scans of 128 slots every 65 cycles still reclaim two
  // slots a cycle.
  localparam logic [6:0] PATIENCE = 7'd64;

  // number of ones before the first zero, as a tree of (all ones, count) pairs
  function automatic logic [8:0] leading_ones(input logic [WINDOW-1:0] bits);
    logic [WINDOW-1:0] all_ones;
    logic [7:0] count [WINDOW];
    all_ones = bits;
    for (int i = 0; i < WINDOW; i++) begin
      count[i] = '0;
    end
    for (int level = 1; level <= 8; level++) begin
      for (int i = 0; i < (WINDOW >> level); i++) begin
        count[i] = all_ones[2 * i] ? (count[2 * i + 1] | 8'(1 << (level - 1))) : count[2 * i];
        all_ones[i] = all_ones[2 * i] & all_ones[2 * i + 1];
      end
    end
    leading_ones = all_ones[0] ? 9'(WINDOW) : {1'b0, count[0]};
  endfunction

  logic                  ready;

  logic                  resident;
  logic [6:0]            queue;
  logic [3:0]            have;
  logic [3:0]            arrive;
  logic                  have_state;
  logic                  arrive_state;
  logic [3:0][63:0]      mirror;
  logic [15:0]           mirror_head;
  logic [15:0]           mirror_tail;
  logic [6:0]            waited;

  logic [3:0]            landed_set;
  logic [3:0][5:0]       landed_bit;
  logic                  landed_issue;

  logic [3:0][63:0]      view;
  logic [3:0][63:0]      view_next;
  logic [15:0]           view_head;
  logic [15:0]           view_tail;
  logic [3:0]            missing;
  logic                  missing_state;
  logic                  complete;
  logic                  launch;
  logic [3:0]            wanted;
  logic [3:0]            shared;
  logic                  wanted_state;
  logic                  shared_state;

  logic [WINDOW-1:0]     window;
  logic [WINDOW-1:0]     rotated;

  logic                  e8_valid;
  logic [6:0]            e8_queue;
  logic [15:0]           e8_head;
  logic [8:0]            e8_room;
  logic [SCAN_WIDTH-1:0] e8_window;

  logic                  e9_valid;
  logic [6:0]            e9_queue;
  logic [15:0]           e9_head;
  logic [8:0]            e9_room;
  logic [8:0]            e9_ones;

  logic [8:0]            count;
  logic                  reclaim;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= rcl_ready;
    end
  end

  // Gather: each bank row and the queue-state row of the resident queue are read on a cycle when no
  // record reads that macro, so a scan costs records no read slot. The view of a cycle is the memory as
  // it stood before the last edge: data read at that edge, or the copy, which takes each set a cycle
  // after it lands. A launch therefore sees one consistent state of the row, a cycle old. An issue of
  // the queue, which writes its tail and clears bits, drops the copy, and the rows are read again.
  assign missing = ~have & ~arrive;
  assign missing_state = ~have_state & ~arrive_state;
  assign complete = ~|missing & ~missing_state;
  assign launch = resident & complete & ready;
  assign gather_idle = ~resident | launch;

  // a record's read of the gathered row serves the gather too
  assign gather_row = start_valid ? start_queue : queue;
  assign wanted = {4{start_valid | resident}} & (start_valid ? 4'hf : missing);
  assign wanted_state = start_valid | (resident & missing_state);
  assign gather_read = wanted & ~bank_read;
  assign gather_state_read = wanted_state & ~state_read & ~sweep_state_read;

  for (genvar b = 0; b < 4; b++) begin : g_shared
    assign shared[b] = wanted[b] & bank_read[b] & (bank_read_row[b] == gather_row);
  end

  assign shared_state = wanted_state & state_read & (state_read_row == gather_row);

  assign record_block = resident & (|missing | missing_state) & (waited == PATIENCE);

  always_ff @(posedge clk) begin
    if (rst) begin
      resident <= 1'b0;
      have <= '0;
      arrive <= '0;
      have_state <= 1'b0;
      arrive_state <= 1'b0;
      waited <= '0;
    end else begin
      arrive <= gather_read | shared;
      arrive_state <= gather_state_read | shared_state;
      if (start_valid) begin
        resident <= 1'b1;
        have <= '0;
        have_state <= 1'b0;
        waited <= '0;
      end else begin
        if (launch) begin
          resident <= 1'b0;
        end
        have <= landed_issue ? '0 : (have | arrive);
        have_state <= ~landed_issue & (have_state | arrive_state);
        if (resident && !complete && waited != PATIENCE) begin
          waited <= waited + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      queue <= start_queue;
    end
  end

  // writes of this cycle, for the copy of the row gathered from the next cycle on
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      landed_set[b] <= set_valid[b] & (set_row[b] == gather_row);
      landed_bit[b] <= set_bit[b];
    end
    landed_issue <= tail_write & (tail_row == gather_row);
  end

  for (genvar b = 0; b < 4; b++) begin : g_view
    assign view[b] = arrive[b] ? bank_data[b] : mirror[b];
    assign view_next[b] = view[b] | ({63'b0, landed_set[b]} << landed_bit[b]);
  end

  assign view_head = arrive_state ? state_data[15:0] : mirror_head;
  assign view_tail = arrive_state ? state_data[31:16] : mirror_tail;

  always_ff @(posedge clk) begin
    mirror <= view_next;
    mirror_head <= view_head;
    mirror_tail <= view_tail;
  end

  // launch: rotate so that the head slot comes first, largest step first so that a narrow scan trims the later steps
  for (genvar s = 0; s < WINDOW; s++) begin : g_window
    assign window[s] = view[s % 4][s / 4];
  end

  always_comb begin
    rotated = window;
    for (int step = 7; step >= 0; step--) begin
      if (view_head[step]) begin
        rotated = (rotated >> (1 << step)) | (rotated << (WINDOW - (1 << step)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e8_valid <= 1'b0;
    end else begin
      e8_valid <= launch;
    end
  end

  // the bits from the posted tail on belong to slots not yet issued, so the head stops at the tail
  always_ff @(posedge clk) begin
    e8_queue <= queue;
    e8_head <= view_head;
    e8_room <= 9'(view_tail - view_head);
    e8_window <= rotated[SCAN_WIDTH-1:0];
  end

  // e8: a scan that moves the head writes the queue-state at its e9, so no issue reads in this cycle
  assign issue_block = e8_valid & e8_window[0] & (e8_room != '0);

  // a scan whose head can move at e9, known a cycle early, so the queue-state port is chosen from a register
  always_ff @(posedge clk) begin
    if (rst) begin
      e9_valid <= 1'b0;
      head_planned <= 1'b0;
    end else begin
      e9_valid <= e8_valid;
      head_planned <= issue_block;
    end
  end

  always_ff @(posedge clk) begin
    e9_queue <= e8_queue;
    e9_head <= e8_head;
    e9_room <= e8_room;
    e9_ones <= leading_ones(WINDOW'(e8_window));
  end

  // e9: new head, unless the passed slots cannot be listed yet; the queue then waits for the sweep
  assign count = (e9_ones < e9_room) ? e9_ones : e9_room;
  assign listed_valid = e9_valid & (count != '0);
  assign reclaim = listed_valid & ~listed_hold;

  assign write_queue = e9_queue;
  assign head_write = reclaim;
  assign head_value = e9_head + 16'(count);
  assign again_valid = (e9_valid & (count == 9'(SCAN_WIDTH)) & ~listed_hold) | listed_again;

  assign listed_queue = e9_queue;
  assign listed_from = e9_head[8:0];
  assign listed_to = head_value[8:0];
  assign again_queue = e9_queue;

  // a queue is not gathered again until its head is written
  assign busy_valid = resident;
  assign busy_queue = queue;
  assign scan_valid = {e9_valid, e8_valid};
  assign scan_queue = {e9_queue, e8_queue};

  // e10: reclaim event, also forwarded to issues that read the queue-state at this edge
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= reclaim;
    end
  end

  always_ff @(posedge clk) begin
    done_queue <= e9_queue;
    done_head <= head_value;
    done_count <= count;
  end

endmodule

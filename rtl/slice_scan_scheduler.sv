module slice_scan_scheduler (
  input  logic            clk,
  input  logic            rst,

  input  logic [1:0]      request,
  input  logic [1:0][6:0] request_queue,
  input  logic            again_valid,
  input  logic [6:0]      again_queue,
  input  logic [127:0]    release_queues,

  input  logic            gather_idle,
  input  logic            busy_valid,
  input  logic [6:0]      busy_queue,
  input  logic [1:0]      scan_valid,
  input  logic [1:0][6:0] scan_queue,

  output logic            start_valid,
  output logic [6:0]      start_queue
);

  localparam int QUEUES = 128;

  // found flag and index of the lowest set bit, as a tree of (any, index) pairs
  function automatic logic [7:0] lowest_set(input logic [QUEUES-1:0] bits);
    logic [QUEUES-1:0] any;
    logic [6:0] index [QUEUES];
    any = bits;
    for (int i = 0; i < QUEUES; i++) begin
      index[i] = '0;
    end
    for (int level = 1; level <= 7; level++) begin
      for (int i = 0; i < (QUEUES >> level); i++) begin
        index[i] = any[2 * i] ? index[2 * i] : (index[2 * i + 1] | 7'(1 << (level - 1)));
        any[i] = any[2 * i] | any[2 * i + 1];
      end
    end
    lowest_set = {any[0], index[0]};
  endfunction

  logic [QUEUES-1:0] available;
  logic [QUEUES-1:0] above_pointer;
  logic [7:0]        picked_above;
  logic [7:0]        picked_any;

  logic [QUEUES-1:0] pending;
  logic              candidate_valid;
  logic [6:0]        candidate_queue;
  logic [6:0]        pointer;

  logic [QUEUES-1:0] excluded;
  logic [QUEUES-1:0] arriving;
  logic [7:0]        picked;
  logic [1:0]        bypass;
  logic              refill;

  // a queue starts as soon as the gather is free, since a gather takes only ports that records leave
  assign start_valid = candidate_valid & gather_idle;
  assign start_queue = candidate_queue;

  // The next candidate must differ from the queue that starts now and from every queue still gathered
  // or scanned, whose head is written only at its e9.
  always_comb begin
    excluded = '0;
    if (candidate_valid) begin
      excluded[candidate_queue] = 1'b1;
    end
    if (busy_valid) begin
      excluded[busy_queue] = 1'b1;
    end
    for (int stage = 0; stage < 2; stage++) begin
      if (scan_valid[stage]) begin
        excluded[scan_queue[stage]] = 1'b1;
      end
    end
    arriving = release_queues;
    for (int lane = 0; lane < 2; lane++) begin
      if (request[lane]) begin
        arriving[request_queue[lane]] = 1'b1;
      end
    end
    if (again_valid) begin
      arriving[again_queue] = 1'b1;
    end
  end

  // round robin from the pointer
  assign available = pending & ~excluded;
  assign above_pointer = available & ({QUEUES{1'b1}} << pointer);
  assign picked_above = lowest_set(above_pointer);
  assign picked_any = lowest_set(available);
  assign picked = picked_above[7] ? picked_above : picked_any;

  // with nothing pending, a completion that sets its bit now becomes the candidate at once
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      bypass[lane] = request[lane] & ~excluded[request_queue[lane]];
    end
  end

  assign refill = ~candidate_valid | start_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      candidate_valid <= 1'b0;
      pointer <= '0;
    end else begin
      // a set of this cycle lands after the start's read, so its request stays
      pending <= (pending & ~(QUEUES'(start_valid) << candidate_queue)) | arriving;
      if (refill) begin
        candidate_valid <= picked[7] | (|bypass);
        if (picked[7]) begin
          pointer <= picked[6:0] + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      if (picked[7]) begin
        candidate_queue <= picked[6:0];
      end else if (bypass[0]) begin
        candidate_queue <= request_queue[0];
      end else begin
        candidate_queue <= request_queue[1];
      end
    end
  end

endmodule

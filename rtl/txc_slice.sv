module txc_slice
  import txc_pkg::*;
#(
  parameter int SCAN_WIDTH = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clk_en,

  input  logic                  in0_valid,
  input  logic [34:0]           in0_data,
  input  logic                  in1_valid,
  input  logic [34:0]           in1_data,
  output logic [1:0]            in_credit,

  output logic                  rcl_valid,
  input  logic                  rcl_ready,
  output logic [31:0]           rcl_data,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [2:0]            cfg_addr,
  output logic [31:0]           cfg_rdata,
  output logic                  cfg_init_done,

  input  logic                  bist_en,
  input  logic                  bist_we,
  input  logic                  bist_re,
  input  logic [6:0]            bist_addr,
  input  logic                  bist_wdata,
  input  logic                  bist_cmp,
  input  logic                  bist_exp,
  input  logic                  bist_clear,
  output logic [6:0]            bist_fail,

  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  logic             slice_clk;
  logic             rst;

  logic             clearing;
  logic [6:0]       clear_row;

  logic [1:0]       head_valid;
  logic [1:0]       head_complete;
  logic [1:0][6:0]  head_queue;
  logic [1:0][9:0]  head_buffer;
  logic [1:0][15:0] head_slot;
  logic [1:0]       take;

  logic [1:0]       map_read;
  logic [1:0][6:0]  map_read_row;
  logic [1:0][63:0] map_data;
  logic [1:0]       map_write;
  logic [1:0][6:0]  map_write_row;
  logic [1:0][1:0]  map_write_index;
  logic [1:0][15:0] map_write_entry;
  logic [1:0][15:0] map_entry_mask;

  logic [1:0]       e4_valid;
  logic [1:0]       e4_complete;
  logic [1:0][6:0]  e4_queue;
  logic [1:0][9:0]  e4_buffer;
  logic [1:0][15:0] e4_slot;
  logic [1:0][15:0] e4_entry;
  logic [1:0]       e4_wait;
  logic [1:0]       advance;
  logic [1:0]       e5_valid;
  logic [1:0][9:0]  e5_buffer;

  logic [3:0]       bank_read;
  logic [3:0][6:0]  bank_read_row;
  logic [3:0][63:0] bank_data;
  logic             state_read;
  logic [6:0]       state_read_row;
  logic [63:0]      state_data;

  logic [3:0]       set_write;
  logic [3:0][6:0]  set_row;
  logic [3:0][5:0]  set_bit;
  logic             tail_write;
  logic [6:0]       tail_row;
  logic [15:0]      tail_value;
  logic             open_valid;
  logic [6:0]       open_queue;
  logic [7:0]       open_base;
  logic [7:0]       open_stop;
  logic [3:0]       open_bank;
  logic [3:0][63:0] open_mask;

  logic [1:0]       request;
  logic [1:0][6:0]  request_queue;
  logic             record_block;
  logic             issue_block;
  logic             start_valid;
  logic [6:0]       start_queue;
  logic             gather_idle;
  logic             busy_valid;
  logic [6:0]       busy_queue;
  logic [1:0]       scan_valid;
  logic [1:0][6:0]  scan_queue;
  logic [3:0]       gather_read;
  logic             gather_state_read;
  logic [6:0]       gather_row;

  logic [6:0]       write_queue;
  logic             head_write;
  logic [15:0]      head_value;
  logic             again_valid;
  logic [6:0]       again_queue;
  logic             done_valid;
  logic [6:0]       done_queue;
  logic [15:0]      done_head;
  logic [8:0]       done_count;

  logic [1:0]       outcome_valid;
  logic [1:0][2:0]  outcome;

  logic             macro_bist;
  logic             macro_bist_write;
  logic             macro_bist_read;
  logic [6:0]       macro_bist_address;
  logic             macro_bist_data;

  logic [1:0]       map_port_write;
  logic [1:0][6:0]  map_port_row;
  logic [1:0][63:0] map_port_data;
  logic [1:0][63:0] map_port_mask;
  logic [3:0]       bank_port_read;
  logic [3:0][6:0]  bank_port_read_row;
  logic [3:0]       bank_port_write;
  logic [3:0][6:0]  bank_port_row;
  logic [3:0][63:0] bank_port_data;
  logic [3:0][63:0] bank_port_mask;
  logic             state_port_read;
  logic [6:0]       state_port_read_row;
  logic             state_port_write;
  logic [6:0]       state_port_row;
  logic [63:0]      state_port_data;
  logic [63:0]      state_port_mask;

  // root clock gate: its test enable stays low so that clk_en alone staggers the shift edges
  txc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (1'b0),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    rst <= ~rst_n;
  end

  slice_init u_init (
    .clk       (slice_clk),
    .rst       (rst),
    .clearing  (clearing),
    .clear_row (clear_row),
    .done      (cfg_init_done)
  );

  slice_input_queue u_input_queue (
    .clk           (slice_clk),
    .rst           (rst),
    .in0_valid     (in0_valid),
    .in0_data      (in0_data),
    .in1_valid     (in1_valid),
    .in1_data      (in1_data),
    .credit        (in_credit),
    .head_valid    (head_valid),
    .head_complete (head_complete),
    .head_queue    (head_queue),
    .head_buffer   (head_buffer),
    .head_slot     (head_slot),
    .take          (take)
  );

  slice_lookup u_lookup (
    .clk             (slice_clk),
    .rst             (rst),
    .enable          (cfg_init_done),
    .head_valid      (head_valid),
    .head_complete   (head_complete),
    .head_queue      (head_queue),
    .head_buffer     (head_buffer),
    .head_slot       (head_slot),
    .take            (take),
    .map_read        (map_read),
    .map_read_row    (map_read_row),
    .map_data        (map_data),
    .map_write       (map_write),
    .map_write_row   (map_write_row),
    .map_write_index (map_write_index),
    .map_write_entry (map_write_entry),
    .e5_valid        (e5_valid),
    .e5_buffer       (e5_buffer),
    .e4_valid        (e4_valid),
    .e4_complete     (e4_complete),
    .e4_queue        (e4_queue),
    .e4_buffer       (e4_buffer),
    .e4_slot         (e4_slot),
    .e4_entry        (e4_entry),
    .e4_wait         (e4_wait),
    .advance         (advance)
  );

  slice_retire u_retire (
    .clk             (slice_clk),
    .rst             (rst),
    .e4_valid        (e4_valid),
    .e4_complete     (e4_complete),
    .e4_queue        (e4_queue),
    .e4_buffer       (e4_buffer),
    .e4_slot         (e4_slot),
    .e4_entry        (e4_entry),
    .e4_wait         (e4_wait),
    .advance         (advance),
    .record_block    (record_block),
    .issue_block     (issue_block),
    .bank_read       (bank_read),
    .bank_read_row   (bank_read_row),
    .bank_data       (bank_data),
    .state_read      (state_read),
    .state_read_row  (state_read_row),
    .state_data      (state_data[31:0]),
    .done_valid      (done_valid),
    .done_queue      (done_queue),
    .done_head       (done_head),
    .set_write       (set_write),
    .set_row         (set_row),
    .set_bit         (set_bit),
    .tail_write      (tail_write),
    .tail_row        (tail_row),
    .tail_value      (tail_value),
    .open_valid      (open_valid),
    .open_queue      (open_queue),
    .open_base       (open_base),
    .open_stop       (open_stop),
    .open_bank       (open_bank),
    .open_mask       (open_mask),
    .map_write       (map_write),
    .map_write_row   (map_write_row),
    .map_write_index (map_write_index),
    .map_write_entry (map_write_entry),
    .e5_valid        (e5_valid),
    .e5_buffer       (e5_buffer),
    .request         (request),
    .request_queue   (request_queue),
    .outcome_valid   (outcome_valid),
    .outcome         (outcome)
  );

  slice_scan_scheduler u_scheduler (
    .clk           (slice_clk),
    .rst           (rst),
    .request       (request),
    .request_queue (request_queue),
    .again_valid   (again_valid),
    .again_queue   (again_queue),
    .gather_idle   (gather_idle),
    .busy_valid    (busy_valid),
    .busy_queue    (busy_queue),
    .scan_valid    (scan_valid),
    .scan_queue    (scan_queue),
    .start_valid   (start_valid),
    .start_queue   (start_queue)
  );

  slice_scanner #(
    .SCAN_WIDTH (SCAN_WIDTH)
  ) u_scanner (
    .clk               (slice_clk),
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
    .bank_read_row     (bank_read_row),
    .state_read        (state_read),
    .state_read_row    (state_read_row),
    .gather_read       (gather_read),
    .gather_state_read (gather_state_read),
    .gather_row        (gather_row),
    .record_block      (record_block),
    .issue_block       (issue_block),
    .set_valid         (set_write),
    .set_row           (set_row),
    .set_bit           (set_bit),
    .tail_write        (tail_write),
    .tail_row          (tail_row),
    .bank_data         (bank_data),
    .state_data        (state_data[31:0]),
    .write_queue       (write_queue),
    .head_write        (head_write),
    .head_value        (head_value),
    .again_valid       (again_valid),
    .again_queue       (again_queue),
    .done_valid        (done_valid),
    .done_queue        (done_queue),
    .done_head         (done_head),
    .done_count        (done_count)
  );

  assign rcl_valid = done_valid;
  assign rcl_data = {done_count, done_queue, done_head};

  slice_counters u_counters (
    .clk           (slice_clk),
    .rst           (rst),
    .outcome_valid (outcome_valid),
    .outcome       (outcome),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_rdata     (cfg_rdata)
  );

  slice_bist u_bist (
    .clk           (slice_clk),
    .rst           (rst),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail),
    .macro_bist    (macro_bist),
    .macro_write   (macro_bist_write),
    .macro_read    (macro_bist_read),
    .macro_address (macro_bist_address),
    .macro_data    (macro_bist_data),
    .read_data     ({state_data, bank_data, map_data})
  );

  // buffer map ports: the memory clear, else e6 entry writes and invalidations
  for (genvar macro = 0; macro < 2; macro++) begin : g_map_port
    assign map_entry_mask[macro] = map_write_entry[macro][15] ? 16'hffff : 16'h8000;
    assign map_port_write[macro] = clearing | map_write[macro];
    assign map_port_row[macro] = clearing ? clear_row : map_write_row[macro];
    assign map_port_data[macro] = clearing ? '0 : {4{map_write_entry[macro]}};
    assign map_port_mask[macro] = clearing ? '1 : 64'(map_entry_mask[macro]) << (16 * map_write_index[macro]);
  end

  // Bitmap bank ports: records read first and the gather takes the rest. The memory clear and sets write
  // ones, an issue's open writes zeros, and an issue never shares a cycle with a set.
  for (genvar b = 0; b < 4; b++) begin : g_bank_port
    assign bank_port_read[b] = bank_read[b] | gather_read[b];
    assign bank_port_read_row[b] = bank_read[b] ? bank_read_row[b] : gather_row;
    assign bank_port_write[b] = clearing | set_write[b] | open_bank[b];
    assign bank_port_row[b] = clearing ? clear_row : (open_bank[b] ? open_queue : set_row[b]);
    assign bank_port_data[b] = {64{clearing | set_write[b]}};
    assign bank_port_mask[b] = {64{clearing}} | (open_bank[b] ? open_mask[b] : '0) | (64'(set_write[b]) << set_bit[b]);
  end

  // queue-state port: issues write the tail, scans the head, never in one cycle
  assign state_port_read = state_read | gather_state_read;
  assign state_port_read_row = state_read ? state_read_row : gather_row;
  assign state_port_write = clearing | head_write | tail_write;
  assign state_port_row = clearing ? clear_row : (head_write ? write_queue : tail_row);
  assign state_port_data = clearing ? '0 : {32'b0, tail_value, head_value};
  assign state_port_mask = {{32{clearing}}, {16{clearing | tail_write}}, {16{clearing | head_write}}};

  always_ff @(posedge slice_clk) begin
    if (!rst) begin
      assert (!(head_write && tail_write))
        else $error("head of queue %0d and tail of queue %0d written in one cycle", write_queue, tail_row);
      assert (!(|(open_bank & set_write)))
        else $error("open of queue %0d and a set share a bank write port", open_queue);
    end
  end

  txc_sram u_map0 (
    .clk           (slice_clk),
    .scan_en       (scan_en),
    .read_enable   (map_read[0]),
    .read_address  (map_read_row[0]),
    .read_data     (map_data[0]),
    .write_enable  (map_port_write[0]),
    .write_address (map_port_row[0]),
    .write_data    (map_port_data[0]),
    .write_mask    (map_port_mask[0]),
    .bist_enable   (macro_bist),
    .bist_write    (macro_bist_write),
    .bist_read     (macro_bist_read),
    .bist_address  (macro_bist_address),
    .bist_data     (macro_bist_data)
  );

  txc_sram u_map1 (
    .clk           (slice_clk),
    .scan_en       (scan_en),
    .read_enable   (map_read[1]),
    .read_address  (map_read_row[1]),
    .read_data     (map_data[1]),
    .write_enable  (map_port_write[1]),
    .write_address (map_port_row[1]),
    .write_data    (map_port_data[1]),
    .write_mask    (map_port_mask[1]),
    .bist_enable   (macro_bist),
    .bist_write    (macro_bist_write),
    .bist_read     (macro_bist_read),
    .bist_address  (macro_bist_address),
    .bist_data     (macro_bist_data)
  );

  txc_sram u_bank0 (
    .clk           (slice_clk),
    .scan_en       (scan_en),
    .read_enable   (bank_port_read[0]),
    .read_address  (bank_port_read_row[0]),
    .read_data     (bank_data[0]),
    .write_enable  (bank_port_write[0]),
    .write_address (bank_port_row[0]),
    .write_data    (bank_port_data[0]),
    .write_mask    (bank_port_mask[0]),
    .bist_enable   (macro_bist),
    .bist_write    (macro_bist_write),
    .bist_read     (macro_bist_read),
    .bist_address  (macro_bist_address),
    .bist_data     (macro_bist_data)
  );

  txc_sram u_bank1 (
    .clk           (slice_clk),
    .scan_en       (scan_en),
    .read_enable   (bank_port_read[1]),
    .read_address  (bank_port_read_row[1]),
    .read_data     (bank_data[1]),
    .write_enable  (bank_port_write[1]),
    .write_address (bank_port_row[1]),
    .write_data    (bank_port_data[1]),
    .write_mask    (bank_port_mask[1]),
    .bist_enable   (macro_bist),
    .bist_write    (macro_bist_write),
    .bist_read     (macro_bist_read),
    .bist_address  (macro_bist_address),
    .bist_data     (macro_bist_data)
  );

  txc_sram u_bank2 (
    .clk           (slice_clk),
    .scan_en       (scan_en),
    .read_enable   (bank_port_read[2]),
    .read_address  (bank_port_read_row[2]),
    .read_data     (bank_data[2]),
    .write_enable  (bank_port_write[2]),
    .write_address (bank_port_row[2]),
    .write_data    (bank_port_data[2]),
    .write_mask    (bank_port_mask[2]),
    .bist_enable   (macro_bist),
    .bist_write    (macro_bist_write),
    .bist_read     (macro_bist_read),
    .bist_address  (macro_bist_address),
    .bist_data     (macro_bist_data)
  );

  txc_sram u_bank3 (
    .clk           (slice_clk),
    .scan_en       (scan_en),
    .read_enable   (bank_port_read[3]),
    .read_address  (bank_port_read_row[3]),
    .read_data     (bank_data[3]),
    .write_enable  (bank_port_write[3]),
    .write_address (bank_port_row[3]),
    .write_data    (bank_port_data[3]),
    .write_mask    (bank_port_mask[3]),
    .bist_enable   (macro_bist),
    .bist_write    (macro_bist_write),
    .bist_read     (macro_bist_read),
    .bist_address  (macro_bist_address),
    .bist_data     (macro_bist_data)
  );

  txc_sram u_qstate (
    .clk           (slice_clk),
    .scan_en       (scan_en),
    .read_enable   (state_port_read),
    .read_address  (state_port_read_row),
    .read_data     (state_data),
    .write_enable  (state_port_write),
    .write_address (state_port_row),
    .write_data    (state_port_data),
    .write_mask    (state_port_mask),
    .bist_enable   (macro_bist),
    .bist_write    (macro_bist_write),
    .bist_read     (macro_bist_read),
    .bist_address  (macro_bist_address),
    .bist_data     (macro_bist_data)
  );

  // the flow stitches the chains
  assign scan_out = '0;

endmodule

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
  logic             gaps_write;
  logic [23:0]      gaps_value;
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
  logic             head_planned;
  logic [15:0]      head_value;
  logic             again_valid;
  logic [6:0]       again_queue;
  logic             done_valid;
  logic [6:0]       done_queue;
  logic [15:0]      done_head;
  logic [8:0]       done_count;

  logic [1:0]       outcome_valid;
  logic [1:0][2:0]  outcome;

  logic             lap_full;
  logic             lap_push;
  logic [9:0]       lap_buffer;
  logic             lap_value;
  logic             lap_write;
  logic [6:0]       lap_row;
  logic [7:0]       lap_mask;
  logic [7:0]       lap_values;
  logic [2:0]       lap_pending;
  logic [1:0]       look_listed;
  logic             sweep_state_read;
  logic             flag_set;
  logic             flag_clear;
  logic [6:0]       flag_queue;
  logic [1:0]       look_hit;
  logic [1:0]       look_lap;
  logic             listed_valid;
  logic [6:0]       listed_queue;
  logic [8:0]       listed_from;
  logic [8:0]       listed_to;
  logic             listed_hold;
  logic             listed_again;
  logic [127:0]     release_queues;
  logic [1:0]       sweep_map_read;
  logic [1:0]       mark_write;
  logic [6:0]       sweep_row;
  logic [3:0]       mark_entries;
  logic             sweep_stall;
  logic [1:0]       map_port_read;
  logic [1:0][6:0]  map_port_read_row;
  logic [1:0]       record_map_write;
  logic             issue_e5;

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
    .advance         (advance),
    .hold            (sweep_stall),
    .mark_write      (mark_write),
    .mark_row        (sweep_row),
    .mark_entries    (mark_entries)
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
    .record_block    (record_block | sweep_stall),
    .issue_block     (issue_block),
    .lap_full        (lap_full),
    .look_listed     (look_listed),
    .look_hit        (look_hit),
    .look_lap        (look_lap),
    .lap_pending     (lap_pending[1:0]),
    .laps            (state_data[39:32]),
    .bank_read       (bank_read),
    .bank_read_row   (bank_read_row),
    .bank_data       (bank_data),
    .state_read      (state_read),
    .state_read_row  (state_read_row),
    .state_data      ({state_data[63:40], state_data[31:0]}),
    .done_valid      (done_valid),
    .done_queue      (done_queue),
    .done_head       (done_head),
    .set_write       (set_write),
    .set_row         (set_row),
    .set_bit         (set_bit),
    .tail_write      (tail_write),
    .tail_row        (tail_row),
    .tail_value      (tail_value),
    .gaps_write      (gaps_write),
    .gaps_value      (gaps_value),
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
    .lap_push        (lap_push),
    .lap_buffer      (lap_buffer),
    .lap_value       (lap_value),
    .flag_set        (flag_set),
    .flag_clear      (flag_clear),
    .flag_queue      (flag_queue),
    .e5_valid        (e5_valid),
    .e5_buffer       (e5_buffer),
    .issue_e5        (issue_e5),
    .request         (request),
    .request_queue   (request_queue),
    .outcome_valid   (outcome_valid),
    .outcome         (outcome)
  );

  slice_scan_scheduler u_scheduler (
    .clk            (slice_clk),
    .rst            (rst),
    .request        (request),
    .request_queue  (request_queue),
    .again_valid    (again_valid),
    .again_queue    (again_queue),
    .release_queues (release_queues),
    .gather_idle    (gather_idle),
    .busy_valid     (busy_valid),
    .busy_queue     (busy_queue),
    .scan_valid     (scan_valid),
    .scan_queue     (scan_queue),
    .start_valid    (start_valid),
    .start_queue    (start_queue)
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
    .sweep_state_read  (sweep_state_read),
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

  slice_sweep u_sweep (
    .clk                (slice_clk),
    .rst                (rst),
    .flag_set           (flag_set),
    .flag_clear         (flag_clear),
    .flag_queue         (flag_queue),
    .scan_valid         (listed_valid),
    .scan_queue         (listed_queue),
    .scan_from          (listed_from),
    .scan_to            (listed_to),
    .scan_hold          (listed_hold),
    .scan_again         (listed_again),
    .release_queues     (release_queues),
    .look_queue         (e4_queue),
    .look_index         ({e4_entry[1][7:0], e4_entry[0][7:0]}),
    .look_listed        (look_listed),
    .look_hit           (look_hit),
    .look_lap           (look_lap),
    .map_read_busy      (map_read),
    .map_write_busy     (record_map_write | {2{clearing}}),
    .record_write       (map_write),
    .record_write_row   (map_write_row),
    .record_write_index (map_write_index),
    .map_data           (map_data),
    .map_read           (sweep_map_read),
    .mark_write         (mark_write),
    .row                (sweep_row),
    .mark_entries       (mark_entries),
    .state_busy         (state_read),
    .state_read         (sweep_state_read),
    .lap_pending        (lap_pending[2]),
    .laps               (state_data[39:32]),
    .stall              (sweep_stall)
  );

  slice_lap_queue u_lap_queue (
    .clk         (slice_clk),
    .rst         (rst),
    .push        (lap_push),
    .push_buffer (lap_buffer),
    .push_lap    (lap_value),
    .full        (lap_full),
    .port_busy   (clearing | head_planned | issue_e5),
    .write       (lap_write),
    .write_row   (lap_row),
    .write_mask  (lap_mask),
    .write_laps  (lap_values),
    .check_row   ({sweep_row, e4_buffer[1][9:3], e4_buffer[0][9:3]}),
    .check_pending (lap_pending)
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

  // Buffer map ports: the sweep reads a macro that no record reads and writes one that no record at e5
  // could write, so the write's row, data and mask follow registers. The memory clear, else e6 entry
  // writes and frees, else sweep marks, which set bit 0 and clear bit 15.
  for (genvar macro = 0; macro < 2; macro++) begin : g_map_port
    logic [63:0] mark_mask;

    for (genvar e = 0; e < 4; e++) begin : g_mark
      assign mark_mask[16 * e +: 16] = mark_entries[e] ? 16'h8001 : 16'h0000;
    end

    assign record_map_write[macro] = (e5_valid[0] & (e5_buffer[0][0] == macro[0])) | (e5_valid[1] & (e5_buffer[1][0] == macro[0]));
    assign map_port_read[macro] = map_read[macro] | sweep_map_read[macro];
    assign map_port_read_row[macro] = map_read[macro] ? map_read_row[macro] : sweep_row;
    assign map_entry_mask[macro] = map_write_entry[macro][15] ? 16'hffff : 16'h8001;
    assign map_port_write[macro] = clearing | map_write[macro] | mark_write[macro];
    assign map_port_row[macro] = clearing ? clear_row : (record_map_write[macro] ? map_write_row[macro] : sweep_row);
    assign map_port_data[macro] = clearing ? '0 : (record_map_write[macro] ? {4{map_write_entry[macro]}} : {4{16'h0001}});
    assign map_port_mask[macro] = clearing ? '1 : (record_map_write[macro] ? 64'(map_entry_mask[macro]) << (16 * map_write_index[macro])
                                                                           : mark_mask);
  end

  // Bitmap bank ports: records read first and the gather takes the rest. The memory clear and sets write
  // ones, an issue's open writes zeros, and an issue never shares a cycle with a set, so row, data and
  // mask follow whether an issue is at e5 and only the write enable waits for the outcome.
  for (genvar b = 0; b < 4; b++) begin : g_bank_port
    assign bank_port_read[b] = bank_read[b] | gather_read[b];
    assign bank_port_read_row[b] = bank_read[b] ? bank_read_row[b] : gather_row;
    assign bank_port_write[b] = clearing | set_write[b] | open_bank[b];
    assign bank_port_row[b] = clearing ? clear_row : (issue_e5 ? open_queue : set_row[b]);
    assign bank_port_data[b] = {64{clearing | ~issue_e5}};
    assign bank_port_mask[b] = clearing ? '1 : (issue_e5 ? open_mask[b] : 64'(1) << set_bit[b]);
  end

  // Queue-state port: records read first, then the sweep, then the gather. Row r holds {gaps, lap bits,
  // posted tail, head}: the gaps, tail and head of queue r and the lap bits of buffers {r, 0} to {r, 7}.
  // Scans at e9 write the head, issues at e5 the tail and gaps, never in one cycle, and the lap write
  // queue takes a cycle with neither, so the row follows registers.
  assign state_port_read = state_read | sweep_state_read | gather_state_read;
  assign state_port_read_row = state_read ? state_read_row : (sweep_state_read ? sweep_row : gather_row);
  assign state_port_write = clearing | head_write | tail_write | gaps_write | lap_write;
  assign state_port_row = clearing ? clear_row : (head_planned ? write_queue : (issue_e5 ? tail_row : lap_row));
  assign state_port_data = clearing ? '0 : {gaps_value, lap_values, tail_value, head_value};
  assign state_port_mask = {{24{clearing | gaps_write}}, clearing ? 8'hff : (lap_write ? lap_mask : 8'h00),
                            {16{clearing | tail_write}}, {16{clearing | head_write}}};

  // Assertions judge only once the reset has acted: from a random start, as gate-level simulation begins,
  // every register holds any value until then. Only assertions read this flag and synthesis ignores them,
  // so it leaves no register in the netlist.
  logic reset_seen = 1'b0;
  always_ff @(posedge slice_clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  always_ff @(posedge slice_clk) begin
    if (!rst && reset_seen) begin
      assert (!(head_write && (tail_write || gaps_write)))
        else $error("head of queue %0d and tail of queue %0d written in one cycle", write_queue, tail_row);
      assert (!(head_planned && issue_e5) && !(head_write && !head_planned))
        else $error("scan of queue %0d at e9 beside an issue of queue %0d at e5", write_queue, tail_row);
      assert (!(|(open_bank & set_write)))
        else $error("open of queue %0d and a set share a bank write port", open_queue);
    end
  end

  txc_sram u_map0 (
    .clk           (slice_clk),
    .scan_en       (scan_en),
    .read_enable   (map_port_read[0]),
    .read_address  (map_port_read_row[0]),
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
    .read_enable   (map_port_read[1]),
    .read_address  (map_port_read_row[1]),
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

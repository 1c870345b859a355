module txc_top
  import txc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,

  input  logic                  cpl0_valid,
  output logic                  cpl0_ready,
  input  logic [47:0]           cpl0_data,
  input  logic                  cpl1_valid,
  output logic                  cpl1_ready,
  input  logic [47:0]           cpl1_data,
  input  logic                  cpl2_valid,
  output logic                  cpl2_ready,
  input  logic [47:0]           cpl2_data,
  input  logic                  cpl3_valid,
  output logic                  cpl3_ready,
  input  logic [47:0]           cpl3_data,

  output logic                  upd_valid,
  input  logic                  upd_ready,
  output logic [127:0]          upd_data,

  input  logic                  reg_req,
  output logic                  reg_ack,
  input  logic                  reg_write,
  input  logic [11:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,

  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [19:0]           scan_in,
  output logic [19:0]           scan_out,

  input  logic                  mbist_en,
  output logic                  mbist_done,
  output logic                  mbist_fail
);

  logic                                  core_rst_n;
  logic                                  core_reset;
  logic                                  reg_domain_clk;
  logic                                  reg_reset;
  logic [SLICES-1:0]                     slice_clk_en;

  logic [PORTS-1:0]                      port_valid;
  logic [PORTS-1:0]                      port_ready;
  logic [PORTS-1:0][PORT_W-1:0]          port_data;
  logic                                  port_enable;
  logic [PORTS-1:0][SLICES-1:0]          head_target;
  logic [PORTS-1:0][LANE_W-1:0]          head_record;
  logic [PORTS-1:0]                      port_drop;

  logic [SLICES-1:0][PORTS-1:0]          slice_request;
  logic [SLICES-1:0][1:0]                slice_pointer;
  logic [SLICES-1:0]                     slice_credit_ge1;
  logic [SLICES-1:0]                     slice_credit_ge2;
  logic [SLICES-1:0]                     lane0_valid;
  logic [SLICES-1:0][LANE_W-1:0]         lane0_data;
  logic [SLICES-1:0]                     lane1_valid;
  logic [SLICES-1:0][LANE_W-1:0]         lane1_data;
  logic [SLICES-1:0][1:0]                in_credit;

  logic [SLICES-1:0]                     rcl_valid;
  logic [SLICES-1:0]                     rcl_ready;
  logic [SLICES-1:0][EVENT_W-1:0]        rcl_data;
  logic                                  event_valid;
  logic [8:0]                            event_count;
  logic [9:0]                            event_queue;
  logic [15:0]                           event_head;
  logic                                  event_space;
  logic                                  flush_space;
  logic                                  event_flush_valid;
  logic [25:0]                           event_flush_update;
  logic                                  entry_flush_valid;
  logic [25:0]                           entry_flush_update;

  logic                                  request_level;
  logic                                  held_write;
  logic [9:0]                            held_addr;
  logic [15:0]                           held_wdata;
  logic                                  core_ack;
  logic                                  core_busy;
  logic [31:0]                           core_rdata;
  logic                                  memory_ready;
  logic [15:0]                           count_threshold;
  logic [15:0]                           timer_threshold;
  logic [SLICES-1:0]                     cfg_valid;
  logic                                  cfg_write;
  logic [CFG_ADDR_W-1:0]                 cfg_addr;
  logic [SLICES-1:0][31:0]               cfg_rdata;
  logic [SLICES-1:0][15:0]               cfg_counter;
  logic [SLICES-1:0][15:0]               unused_cfg_rdata;
  logic [SLICES-1:0]                     cfg_init_done;

  logic                                  bist_en;
  logic                                  bist_we;
  logic                                  bist_re;
  logic [6:0]                            bist_addr;
  logic                                  bist_wdata;
  logic                                  bist_cmp;
  logic                                  bist_exp;
  logic                                  bist_clear;
  logic [SLICES-1:0][MACROS_PER_SLICE-1:0] bist_fail;
  logic [SLICES*MACROS_PER_SLICE-1:0]    bist_fail_bits;

  logic [SLICES-1:0][SLICE_CHAINS-1:0]   slice_scan_in;
  logic [SLICES-1:0][SLICE_CHAINS-1:0]   slice_scan_out;
  logic [SCAN_PORTS-2*SLICE_CHAINS-1:0]  unused_scan_in;

  // reset and test control
  top_test_control u_test_control (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .reg_domain_clk (reg_domain_clk),
    .slice_clk_en   (slice_clk_en)
  );

  top_reset_control u_reset_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_domain_clk (reg_domain_clk),
    .reg_rst_n      (reg_rst_n),
    .core_rst_n     (core_rst_n),
    .core_reset     (core_reset),
    .reg_reset      (reg_reset)
  );

  // Scan. The slices' chains are joined here as the netlist's stitching joins them, so that every
  // slice input is the same in the RTL and in the layout: ports 0 to 7 enter slice 3 and leave
  // slice 0, ports 8 to 15 enter slice 4 and leave slice 7, each on the slices' chain of the port
  // number mod 8 (the later shift phase feeds the earlier one). The top's own flops form the
  // chains of ports 16 to 19, which are stitched in the netlist after placement.
  assign slice_scan_in[3] = scan_in[SLICE_CHAINS-1:0];
  assign slice_scan_in[2] = slice_scan_out[3];
  assign slice_scan_in[1] = slice_scan_out[2];
  assign slice_scan_in[0] = slice_scan_out[1];
  assign slice_scan_in[4] = scan_in[2*SLICE_CHAINS-1:SLICE_CHAINS];
  assign slice_scan_in[5] = slice_scan_out[4];
  assign slice_scan_in[6] = slice_scan_out[5];
  assign slice_scan_in[7] = slice_scan_out[6];
  assign scan_out = {(SCAN_PORTS-2*SLICE_CHAINS)'(0), slice_scan_out[7], slice_scan_out[0]};
  assign unused_scan_in = scan_in[SCAN_PORTS-1:2*SLICE_CHAINS];

  // completion ports
  assign port_valid = {cpl3_valid, cpl2_valid, cpl1_valid, cpl0_valid};
  assign port_data = {cpl3_data, cpl2_data, cpl1_data, cpl0_data};
  assign cpl0_ready = port_ready[0];
  assign cpl1_ready = port_ready[1];
  assign cpl2_ready = port_ready[2];
  assign cpl3_ready = port_ready[3];

  // closed until every slice has cleared its memories, and during memory BIST
  assign port_enable = memory_ready & ~mbist_en;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    top_input_port #(
      .PORT (p)
    ) u_port (
      .clk              (clk),
      .reset            (core_reset),
      .scan_en          (scan_en),
      .enable           (port_enable),
      .cpl_valid        (port_valid[p]),
      .cpl_ready        (port_ready[p]),
      .cpl_data         (port_data[p]),
      .head_target_all  (head_target),
      .slice_pointer    (slice_pointer),
      .slice_credit_ge1 (slice_credit_ge1),
      .slice_credit_ge2 (slice_credit_ge2),
      .head_target      (head_target[p]),
      .head_record      (head_record[p]),
      .drop             (port_drop[p])
    );
  end

  // pickers in front of the slices
  for (genvar s = 0; s < SLICES; s++) begin : g_picker
    for (genvar p = 0; p < PORTS; p++) begin : g_request
      assign slice_request[s][p] = head_target[p][s];
    end

    top_slice_picker u_picker (
      .clk         (clk),
      .reset       (core_reset),
      .request     (slice_request[s]),
      .record      (head_record),
      .in_credit   (in_credit[s]),
      .lane0_valid (lane0_valid[s]),
      .lane0_data  (lane0_data[s]),
      .lane1_valid (lane1_valid[s]),
      .lane1_data  (lane1_data[s]),
      .pointer     (slice_pointer[s]),
      .credit_ge1  (slice_credit_ge1[s]),
      .credit_ge2  (slice_credit_ge2[s])
    );
  end

  // slices, west to east
  txc_slice u_slice_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clk_en        (slice_clk_en[0]),
    .in0_valid     (lane0_valid[0]),
    .in0_data      (lane0_data[0]),
    .in1_valid     (lane1_valid[0]),
    .in1_data      (lane1_data[0]),
    .in_credit     (in_credit[0]),
    .rcl_valid     (rcl_valid[0]),
    .rcl_ready     (rcl_ready[0]),
    .rcl_data      (rcl_data[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_rdata     (cfg_rdata[0]),
    .cfg_init_done (cfg_init_done[0]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[0]),
    .scan_out      (slice_scan_out[0])
  );

  txc_slice u_slice_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clk_en        (slice_clk_en[1]),
    .in0_valid     (lane0_valid[1]),
    .in0_data      (lane0_data[1]),
    .in1_valid     (lane1_valid[1]),
    .in1_data      (lane1_data[1]),
    .in_credit     (in_credit[1]),
    .rcl_valid     (rcl_valid[1]),
    .rcl_ready     (rcl_ready[1]),
    .rcl_data      (rcl_data[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_rdata     (cfg_rdata[1]),
    .cfg_init_done (cfg_init_done[1]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[1]),
    .scan_out      (slice_scan_out[1])
  );

  txc_slice u_slice_2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clk_en        (slice_clk_en[2]),
    .in0_valid     (lane0_valid[2]),
    .in0_data      (lane0_data[2]),
    .in1_valid     (lane1_valid[2]),
    .in1_data      (lane1_data[2]),
    .in_credit     (in_credit[2]),
    .rcl_valid     (rcl_valid[2]),
    .rcl_ready     (rcl_ready[2]),
    .rcl_data      (rcl_data[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_rdata     (cfg_rdata[2]),
    .cfg_init_done (cfg_init_done[2]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[2]),
    .scan_out      (slice_scan_out[2])
  );

  txc_slice u_slice_3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clk_en        (slice_clk_en[3]),
    .in0_valid     (lane0_valid[3]),
    .in0_data      (lane0_data[3]),
    .in1_valid     (lane1_valid[3]),
    .in1_data      (lane1_data[3]),
    .in_credit     (in_credit[3]),
    .rcl_valid     (rcl_valid[3]),
    .rcl_ready     (rcl_ready[3]),
    .rcl_data      (rcl_data[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_rdata     (cfg_rdata[3]),
    .cfg_init_done (cfg_init_done[3]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[3]),
    .scan_out      (slice_scan_out[3])
  );

  txc_slice u_slice_4 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clk_en        (slice_clk_en[4]),
    .in0_valid     (lane0_valid[4]),
    .in0_data      (lane0_data[4]),
    .in1_valid     (lane1_valid[4]),
    .in1_data      (lane1_data[4]),
    .in_credit     (in_credit[4]),
    .rcl_valid     (rcl_valid[4]),
    .rcl_ready     (rcl_ready[4]),
    .rcl_data      (rcl_data[4]),
    .cfg_valid     (cfg_valid[4]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_rdata     (cfg_rdata[4]),
    .cfg_init_done (cfg_init_done[4]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[4]),
    .scan_out      (slice_scan_out[4])
  );

  txc_slice u_slice_5 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clk_en        (slice_clk_en[5]),
    .in0_valid     (lane0_valid[5]),
    .in0_data      (lane0_data[5]),
    .in1_valid     (lane1_valid[5]),
    .in1_data      (lane1_data[5]),
    .in_credit     (in_credit[5]),
    .rcl_valid     (rcl_valid[5]),
    .rcl_ready     (rcl_ready[5]),
    .rcl_data      (rcl_data[5]),
    .cfg_valid     (cfg_valid[5]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_rdata     (cfg_rdata[5]),
    .cfg_init_done (cfg_init_done[5]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[5]),
    .scan_out      (slice_scan_out[5])
  );

  txc_slice u_slice_6 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clk_en        (slice_clk_en[6]),
    .in0_valid     (lane0_valid[6]),
    .in0_data      (lane0_data[6]),
    .in1_valid     (lane1_valid[6]),
    .in1_data      (lane1_data[6]),
    .in_credit     (in_credit[6]),
    .rcl_valid     (rcl_valid[6]),
    .rcl_ready     (rcl_ready[6]),
    .rcl_data      (rcl_data[6]),
    .cfg_valid     (cfg_valid[6]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_rdata     (cfg_rdata[6]),
    .cfg_init_done (cfg_init_done[6]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[6]),
    .scan_out      (slice_scan_out[6])
  );

  txc_slice u_slice_7 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clk_en        (slice_clk_en[7]),
    .in0_valid     (lane0_valid[7]),
    .in0_data      (lane0_data[7]),
    .in1_valid     (lane1_valid[7]),
    .in1_data      (lane1_data[7]),
    .in_credit     (in_credit[7]),
    .rcl_valid     (rcl_valid[7]),
    .rcl_ready     (rcl_ready[7]),
    .rcl_data      (rcl_data[7]),
    .cfg_valid     (cfg_valid[7]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_rdata     (cfg_rdata[7]),
    .cfg_init_done (cfg_init_done[7]),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[7]),
    .scan_out      (slice_scan_out[7])
  );

  // reclaim merge, coalescer and update stream
  top_reclaim_merge u_merge (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .rcl_valid   (rcl_valid),
    .rcl_data    (rcl_data),
    .rcl_ready   (rcl_ready),
    .accept      (event_space),
    .event_valid (event_valid),
    .event_count (event_count),
    .event_queue (event_queue),
    .event_head  (event_head)
  );

  top_coalescer u_coalescer (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .event_valid        (event_valid),
    .event_count        (event_count),
    .event_queue        (event_queue),
    .event_head         (event_head),
    .count_threshold    (count_threshold),
    .timer_threshold    (timer_threshold),
    .flush_space        (flush_space),
    .event_flush_valid  (event_flush_valid),
    .event_flush_update (event_flush_update),
    .entry_flush_valid  (entry_flush_valid),
    .entry_flush_update (entry_flush_update)
  );

  top_update_stream u_update_stream (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .event_flush_valid  (event_flush_valid),
    .event_flush_update (event_flush_update),
    .entry_flush_valid  (entry_flush_valid),
    .entry_flush_update (entry_flush_update),
    .event_space        (event_space),
    .flush_space        (flush_space),
    .upd_valid          (upd_valid),
    .upd_ready          (upd_ready),
    .upd_data           (upd_data)
  );

  // register port
  top_register_port u_register_port (
    .reg_domain_clk (reg_domain_clk),
    .reg_reset      (reg_reset),
    .memory_ready   (memory_ready),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .request_level  (request_level),
    .held_write     (held_write),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .core_ack       (core_ack),
    .core_busy      (core_busy),
    .core_rdata     (core_rdata)
  );

  // slice counters are 16 bits wide
  for (genvar s = 0; s < SLICES; s++) begin : g_counter
    assign cfg_counter[s] = cfg_rdata[s][15:0];
    assign unused_cfg_rdata[s] = cfg_rdata[s][31:16];
  end

  top_register_block u_register_block (
    .clk             (clk),
    .reset           (core_reset),
    .request_level   (request_level),
    .held_write      (held_write),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata),
    .core_ack        (core_ack),
    .core_busy       (core_busy),
    .core_rdata      (core_rdata),
    .init_done       (cfg_init_done),
    .drop            (port_drop),
    .bist_done       (mbist_done),
    .bist_failed     (mbist_fail),
    .bist_fail_bits  (bist_fail_bits),
    .memory_ready    (memory_ready),
    .count_threshold (count_threshold),
    .timer_threshold (timer_threshold),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_counter     (cfg_counter)
  );

  // memory BIST
  top_bist_controller u_bist_controller (
    .clk          (clk),
    .reset        (core_reset),
    .mbist_en     (mbist_en),
    .memory_ready (memory_ready),
    .bist_fail    (bist_fail),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_cmp     (bist_cmp),
    .bist_exp     (bist_exp),
    .bist_clear   (bist_clear),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .fail_bits    (bist_fail_bits)
  );

endmodule

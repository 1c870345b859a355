module slice_lap_queue (
  input  logic       clk,
  input  logic       rst,

  input  logic       push,
  input  logic [9:0] push_buffer,
  input  logic       push_lap,
  output logic       full,

  input  logic       port_busy,
  output logic       write,
  output logic [6:0] write_row,
  output logic [7:0] write_mask,
  output logic [7:0] write_laps,

  input  logic [2:0][6:0] check_row,
  output logic [2:0]      check_pending
);

  localparam int DEPTH = 8;

  // pending lap bits, one entry a queue-state row, oldest first
  logic [3:0]             count;
  logic [DEPTH-1:0][6:0]  row;
  logic [DEPTH-1:0][7:0]  mask;
  logic [DEPTH-1:0][7:0]  value;
  logic [DEPTH-1:0]       merge;
  logic                   merged;
  logic [3:0]             count_after_pop;
  logic [7:0]             push_bit;
  logic                   taken;
  logic [9:0]             taken_buffer;
  logic                   taken_lap;


  assign write = (count != '0) & ~port_busy;
  assign write_row = row[0];
  assign write_mask = mask[0];
  assign write_laps = value[0];
  assign count_after_pop = count - 4'(write);
  // the e5 outcome is registered before it joins the queue, and reads take it from there too
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= push;
    end
  end

  always_ff @(posedge clk) begin
    taken_buffer <= push_buffer;
    taken_lap <= push_lap;
  end

  assign push_bit = 8'(1) << taken_buffer[2:0];

  // a push joins a pending entry of its row, unless that entry is being written now
  for (genvar i = 0; i < DEPTH; i++) begin : g_merge
    assign merge[i] = taken & (4'(i) < count) & (row[i] == taken_buffer[9:3]) & ~(write & (i == 0));
  end

  assign merged = |merge;

  // issues wait at e4 with six rows held, so the ones at e5 and in the register and the one leaving e4
  // still fit
  assign full = count >= 4'd6;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_after_pop + {3'b0, taken & ~merged};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (taken && !merged && 4'(i) == count_after_pop) begin
        row[i] <= taken_buffer[9:3];
        mask[i] <= push_bit;
        value[i] <= {8{taken_lap}};
      end else if (write && i < DEPTH - 1) begin
        row[i] <= row[i + 1];
        mask[i] <= mask[i + 1] | (merge[i + 1] ? push_bit : 8'b0);
        value[i] <= merge[i + 1] ? ((value[i + 1] & ~push_bit) | ({8{taken_lap}} & push_bit)) : value[i + 1];
      end else if (merge[i]) begin
        mask[i] <= mask[i] | push_bit;
        value[i] <= (value[i] & ~push_bit) | ({8{taken_lap}} & push_bit);
      end
    end
  end

  // A row with bits still to be written is not read: its readers wait, so no read needs the queue's bits.
  for (genvar c = 0; c < 3; c++) begin : g_check
    always_comb begin
      check_pending[c] = taken & (taken_buffer[9:3] == check_row[c]);
      for (int i = 0; i < DEPTH; i++) begin
        check_pending[c] = check_pending[c] | ((4'(i) < count) & (row[i] == check_row[c]));
      end
    end
  end

  // Assertions judge only once the reset has acted: from a random start, as gate-level simulation begins,
  // every register holds any value until then. Only assertions read this flag and synthesis ignores them,
  // so it leaves no register in the netlist.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(taken && !merged && count_after_pop == 4'(DEPTH)))
        else $error("lap write queue overflows");
    end
  end

endmodule

module slice_lookup (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,

  input  logic [1:0]       head_valid,
  input  logic [1:0]       head_complete,
  input  logic [1:0][6:0]  head_queue,
  input  logic [1:0][9:0]  head_buffer,
  input  logic [1:0][15:0] head_slot,
  output logic [1:0]       take,

  output logic [1:0]       map_read,
  output logic [1:0][6:0]  map_read_row,
  input  logic [1:0][63:0] map_data,

  input  logic [1:0]       map_write,
  input  logic [1:0][6:0]  map_write_row,
  input  logic [1:0][1:0]  map_write_index,
  input  logic [1:0][15:0] map_write_entry,

  input  logic [1:0]       e5_valid,
  input  logic [1:0][9:0]  e5_buffer,

  output logic [1:0]       e4_valid,
  output logic [1:0]       e4_complete,
  output logic [1:0][6:0]  e4_queue,
  output logic [1:0][9:0]  e4_buffer,
  output logic [1:0][15:0] e4_slot,
  output logic [1:0][15:0] e4_entry,
  output logic [1:0]       e4_wait,
  input  logic [1:0]       advance,

  input  logic             hold,
  input  logic [1:0]       mark_write,
  input  logic [6:0]       mark_row,
  input  logic [3:0]       mark_entries
);

  // map entry: {live, local queue, slot[7:0]}, four to a row; macro buffer[0], row buffer[9:3], entry buffer[2:1]
  logic [1:0]       landed;
  logic [1:0]       marked;
  logic [6:0]       marked_row;
  logic [3:0]       marked_entries;
  logic [1:0][6:0]  landed_row;
  logic [1:0][1:0]  landed_index;
  logic [1:0][15:0] landed_entry;

  logic [1:0]       e3_valid;
  logic [1:0]       e3_complete;
  logic [1:0][6:0]  e3_queue;
  logic [1:0][9:0]  e3_buffer;
  logic [1:0][15:0] e3_slot;
  logic [1:0]       e3_held;
  logic [1:0][15:0] e3_saved;
  logic [1:0][15:0] e3_entry;

  logic [1:0][15:0] e4_stored;
  logic [1:0]       e4_forward;

  logic             e4_stuck;
  logic             e3_free;
  logic             e3_move;
  logic [1:0][15:0] read_entry;
  logic [1:0]       e3_hit;
  logic [1:0]       behind_e5;
  logic [1:0]       behind_e4;

  // map writes that the macros captured at the last edge
  always_ff @(posedge clk) begin
    if (rst) begin
      landed <= '0;
    end else begin
      landed <= map_write;
    end
  end

  always_ff @(posedge clk) begin
    landed_row <= map_write_row;
    landed_index <= map_write_index;
    landed_entry <= map_write_entry;
  end

  // sweep marks that the macros captured at the last edge, laid over the copies held at e3 and e4
  always_ff @(posedge clk) begin
    if (rst) begin
      marked <= '0;
    end else begin
      marked <= mark_write;
    end
  end

  always_ff @(posedge clk) begin
    marked_row <= mark_row;
    marked_entries <= mark_entries;
  end

  function automatic logic [15:0] with_mark(input logic [15:0] value, input logic [9:0] buffer);
    logic hit;
    hit = marked[buffer[0]] & (marked_row == buffer[9:3]) & marked_entries[buffer[2:1]];
    with_mark = hit ? {1'b0, value[14:1], 1'b1} : value;
  endfunction

  // e3 grant: in order, the two records on different map macros
  assign e4_stuck = |(e4_valid & ~advance);
  assign e3_free = ~|e3_valid | ~e4_stuck;
  assign e3_move = |e3_valid & ~e4_stuck;
  assign take[0] = enable & ~hold & head_valid[0] & e3_free;
  assign take[1] = take[0] & head_valid[1] & (head_buffer[1][0] != head_buffer[0][0]);

  for (genvar macro = 0; macro < 2; macro++) begin : g_map_read
    assign map_read[macro] = (take[0] & (head_buffer[0][0] == macro[0])) | (take[1] & (head_buffer[1][0] == macro[0]));
    assign map_read_row[macro] = (head_buffer[0][0] == macro[0]) ? head_buffer[0][9:3] : head_buffer[1][9:3];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_valid <= '0;
    end else if (e3_free) begin
      e3_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (e3_free) begin
      e3_complete <= head_complete;
      e3_queue <= head_queue;
      e3_buffer <= head_buffer;
      e3_slot <= head_slot;
      e3_held <= '0;
    end else begin
      e3_saved <= e3_entry;
      e3_held <= '1;
    end
  end

  // e3: entry from the macro, or the copy kept while stalled, with the write that landed at the last edge
  for (genvar lane = 0; lane < 2; lane++) begin : g_e3
    logic        macro;
    logic [63:0] read_row;

    assign macro = e3_buffer[lane][0];
    assign read_row = map_data[macro];
    assign read_entry[lane] = read_row[16 * e3_buffer[lane][2:1] +: 16];
    assign e3_hit[lane] = landed[macro] & (landed_row[macro] == e3_buffer[lane][9:3]) & (landed_index[macro] == e3_buffer[lane][2:1]);
    assign e3_entry[lane] = with_mark(e3_hit[lane] ? landed_entry[macro] : (e3_held[lane] ? e3_saved[lane] : read_entry[lane]),
                                      e3_buffer[lane]);

    // records of the same buffer ahead: e5 writes land at the coming edge, e4 ones a cycle later
    assign behind_e5[lane] = (e5_valid[0] & (e5_buffer[0] == e3_buffer[lane])) | (e5_valid[1] & (e5_buffer[1] == e3_buffer[lane]));
    assign behind_e4[lane] = (e4_valid[0] & (e4_buffer[0] == e3_buffer[lane])) | (e4_valid[1] & (e4_buffer[1] == e3_buffer[lane]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e4_valid <= '0;
    end else if (e4_stuck) begin
      e4_valid <= e4_valid & ~advance;
    end else begin
      e4_valid <= e3_valid;
    end
  end

  // a record whose buffer is in e5 waits one cycle, then takes that record's write as it lands
  always_ff @(posedge clk) begin
    if (e3_move) begin
      e4_complete <= e3_complete;
      e4_queue <= e3_queue;
      e4_buffer <= e3_buffer;
      e4_slot <= e3_slot;
      e4_stored <= e3_entry;
      e4_forward <= behind_e5;
      e4_wait <= behind_e4;
    end else begin
      e4_stored <= e4_entry;
      e4_forward <= e4_wait;
      e4_wait <= '0;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_e4
    logic macro;

    assign macro = e4_buffer[lane][0];
    assign e4_entry[lane] = with_mark((e4_forward[lane] & landed[macro]) ? landed_entry[macro] : e4_stored[lane],
                                      e4_buffer[lane]);
  end

endmodule

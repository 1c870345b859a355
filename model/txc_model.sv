package txc_model_pkg;

  typedef enum int {
    ISSUE_ACCEPTED,
    WINDOW_OVERFLOW,
    REISSUE,
    COMPLETION_ACCEPTED,
    DUPLICATE,
    UNKNOWN_BUFFER,
    QUEUE_MISMATCH,
    RESERVED_DROP,
    UNPREDICTABLE
  } outcome_e;

  // slice counter numbers of the register map
  localparam int COUNT_COMPLETIONS = 0;
  localparam int COUNT_ISSUES = 1;
  localparam int COUNT_DUPLICATES = 2;
  localparam int COUNT_UNKNOWN = 3;
  localparam int COUNT_MISMATCH = 4;
  localparam int COUNT_WINDOW = 5;
  localparam int COUNT_REISSUE = 6;

  // records of other ports are unordered, so an entry that another port changed this recently is not predicted
  localparam longint PORT_GUARD_CYCLES = 64;

  function automatic logic [2:0] slice_of(input logic [9:0] queue);
    return queue[2:0] ^ queue[5:3] ^ queue[8:6];
  endfunction

  function automatic logic [9:0] queue_of(input logic [2:0] slice, input logic [6:0] local_queue);
    return {local_queue, slice ^ local_queue[2:0] ^ local_queue[5:3]};
  endfunction

  class txc_model;

    // buffer map of each slice
    bit        map_valid [8][1024];
    bit [6:0]  map_queue [8][1024];
    bit [15:0] map_slot  [8][1024];
    int        map_port  [8][1024];
    longint    map_cycle [8][1024];

    // each queue: the head last sent on the update stream and the completed slots beyond it
    bit [15:0]  reported [1024];
    bit [511:0] done [1024];
    longint     done_cycle [1024][512];

    int unsigned counters [8][8];
    int unsigned reserved_drops;
    longint      completions_accepted;
    longint      issues_accepted;
    string       reason;

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < 8; s++) begin
        for (int b = 0; b < 1024; b++) begin
          map_valid[s][b] = 0;
          map_queue[s][b] = 0;
          map_slot[s][b] = 0;
          map_port[s][b] = -1;
          map_cycle[s][b] = -PORT_GUARD_CYCLES;
        end
        for (int k = 0; k < 8; k++) begin
          counters[s][k] = 0;
        end
      end
      for (int q = 0; q < 1024; q++) begin
        reported[q] = 0;
        done[q] = '0;
      end
      reserved_drops = 0;
      completions_accepted = 0;
      issues_accepted = 0;
      reason = "";
    endfunction

    // completed slots from the reported head up to the first incomplete one
    function int frontier_distance(int queue);
      int distance = 0;
      bit [15:0] slot = reported[queue];
      while (distance < 512 && done[queue][slot[8:0]]) begin
        distance++;
        slot++;
      end
      return distance;
    endfunction

    // the edge at which the oldest slot that no update has passed yet was completed, or -1
    function longint waiting_since(int queue);
      bit [15:0] slot = reported[queue];
      return done[queue][slot[8:0]] ? done_cycle[queue][slot[8:0]] : -1;
    endfunction

    function bit [15:0] frontier(int queue);
      return reported[queue] + 16'(frontier_distance(queue));
    endfunction

    function void count(int slice, int kind);
      if (counters[slice][kind] < 65535) begin
        counters[slice][kind]++;
      end
    endfunction

    function bit is_reserved(bit [47:0] record);
      return record[47] || record[25:16] != 0;
    endfunction

    // outcome of a record accepted at a port, without changing any state
    function outcome_e predict(int port, bit [47:0] record, longint cycle);
      bit [9:0]  queue = record[45:36];
      bit [9:0]  buffer = record[35:26];
      int        slice = slice_of(queue);
      bit [15:0] slot;
      bit [15:0] offset;
      int        distance;
      bit        foreign;

      if (is_reserved(record)) begin
        return RESERVED_DROP;
      end
      foreign = map_port[slice][buffer] != port && cycle - map_cycle[slice][buffer] < PORT_GUARD_CYCLES;
      if (foreign) begin
        reason = $sformatf("buffer %0d of slice %0d changed on port %0d %0d cycles before", buffer, slice, map_port[slice][buffer],
                           cycle - map_cycle[slice][buffer]);
        return UNPREDICTABLE;
      end

      // issue
      if (record[46] == 0) begin
        if (map_valid[slice][buffer]) begin
          return REISSUE;
        end
        slot = record[15:0];
        offset = slot - reported[queue];
        distance = frontier_distance(queue);
        if (offset >= 16'(distance) && offset < 256) begin
          return ISSUE_ACCEPTED;
        end
        if (offset >= 16'(256 + distance)) begin
          return WINDOW_OVERFLOW;
        end
        reason = $sformatf("issue of queue %0d slot %0d while its head lies between %0d and %0d", queue, slot, reported[queue],
                           reported[queue] + 16'(distance));
        return UNPREDICTABLE;
      end

      // completion
      if (!map_valid[slice][buffer]) begin
        return UNKNOWN_BUFFER;
      end
      if (map_queue[slice][buffer] != queue[9:3]) begin
        return QUEUE_MISMATCH;
      end
      slot = map_slot[slice][buffer];
      offset = slot - reported[queue];
      if (offset < 512 && !done[queue][slot[8:0]] && !done[queue][slot[8:0] ^ 9'd256]) begin
        return COMPLETION_ACCEPTED;
      end

      // A completed slot is a duplicate whether its bit is still set or the head has passed it. An entry is
      // written only inside the window, so one that lies behind the reported head names a slot already passed.
      if (offset >= 512 || done[queue][slot[8:0]]) begin
        return DUPLICATE;
      end
      reason = $sformatf("completion of queue %0d slot %0d while slot %0d is complete", queue, slot, slot ^ 16'd256);
      return UNPREDICTABLE;
    endfunction

    // a record transferred at a port on the edge numbered cycle
    function outcome_e accept(int port, bit [47:0] record, longint cycle);
      bit [9:0]  queue = record[45:36];
      bit [9:0]  buffer = record[35:26];
      int        slice = slice_of(queue);
      outcome_e  outcome = predict(port, record, cycle);
      bit [15:0] slot;

      case (outcome)
        RESERVED_DROP: begin
          if (reserved_drops < 65535) begin
            reserved_drops++;
          end
        end
        ISSUE_ACCEPTED: begin
          map_valid[slice][buffer] = 1;
          map_queue[slice][buffer] = queue[9:3];
          map_slot[slice][buffer] = record[15:0];
          map_port[slice][buffer] = port;
          map_cycle[slice][buffer] = cycle;
          issues_accepted++;
          count(slice, COUNT_ISSUES);
        end
        WINDOW_OVERFLOW: count(slice, COUNT_WINDOW);
        REISSUE: count(slice, COUNT_REISSUE);
        COMPLETION_ACCEPTED: begin
          slot = map_slot[slice][buffer];
          done[queue][slot[8:0]] = 1;
          done_cycle[queue][slot[8:0]] = cycle;
          map_valid[slice][buffer] = 0;
          map_port[slice][buffer] = port;
          map_cycle[slice][buffer] = cycle;
          completions_accepted++;
          count(slice, COUNT_COMPLETIONS);
        end
        DUPLICATE: begin
          map_valid[slice][buffer] = 0;
          map_port[slice][buffer] = port;
          map_cycle[slice][buffer] = cycle;
          count(slice, COUNT_DUPLICATES);
        end
        UNKNOWN_BUFFER: count(slice, COUNT_UNKNOWN);
        QUEUE_MISMATCH: count(slice, COUNT_MISMATCH);
        default: ;
      endcase
      return outcome;
    endfunction

    // an update word from the stream: empty when it is correct, else what is wrong
    function string update(bit [9:0] queue, bit [15:0] head);
      bit [15:0] previous = reported[queue];
      bit [15:0] advance = head - previous;
      int        distance = frontier_distance(queue);

      if (advance == 0) begin
        return $sformatf("update of queue %0d repeats head %0d", queue, head);
      end
      if (advance > 16'(distance)) begin
        return $sformatf("update of queue %0d moves the head from %0d to %0d, past incomplete slot %0d", queue, previous, head,
                         previous + 16'(distance));
      end
      for (bit [15:0] slot = previous; slot != head; slot++) begin
        done[queue][slot[8:0]] = 0;
      end
      reported[queue] = head;
      return "";
    endfunction

    function void clear_counter(int slice, int kind);
      counters[slice][kind] = 0;
    endfunction

    function string outcome_name(outcome_e outcome);
      return outcome.name();
    endfunction

  endclass

endpackage

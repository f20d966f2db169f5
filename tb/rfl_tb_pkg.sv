// Bench state read by the simulation models, and the fetch engine, DMA and ring agents of the bench
package rfl_tb_pkg;
  import rfl_model_pkg::*;

  // Read by the sensor and offset memory models
  logic sensor_alarm = 0;
  logic [9:0] sensor_temp = 0;
  logic [7:0] sensor_droop = 0;
  longint corrupt_offset = -1;

  // Schema entries known to hold their intended value; a core reset clears the table
  bit schema_ready[16];

  typedef enum int {PickRoundRobin, PickBurst, PickRandom} lane_pick_t;
  typedef enum int {StreamRoundRobin, StreamRandom, StreamValidityFirst} stream_pick_t;

  // Ring frame word 0
  localparam int FrameEmpty = 0;
  localparam int FrameRequest = 1;
  localparam int FrameResponse = 2;
  localparam int FrameError = 3;

  localparam int ErrorBusy = 1;
  localparam int ErrorReset = 2;

  localparam int RegSchema = 'h000;
  localparam int RegStatus = 'h010;
  localparam int RegRows = 'h020;
  localparam int RegGroups = 'h021;
  localparam int RegErrors = 'h022;
  localparam int RegAbortRow = 'h023;
  localparam int RegSensor = 'h100;

  function automatic bit [15:0] frame_head(int kind, int hop, bit write, int address);
    return {2'(kind), 4'(hop), write, 9'(address)};
  endfunction

  function automatic string frame_text(bit [15:0] head, bit [31:0] data);
    return $sformatf("type %0d hop %0d %s addr 0x%03h data 0x%08h", head[15:14], head[13:10],
                     head[9] ? "write" : "read", head[8:0], data);
  endfunction

  // How a ring request ended
  typedef enum int {ReplyNone, ReplyResponse, ReplyError, ReplyLost} reply_kind_t;

  class rfl_ring_request;
    bit [15:0] head;
    bit [31:0] data;
    longint sent_cycle;
    realtime sent_time;
    bit sent;
    bit done;
    reply_kind_t reply;
    bit [15:0] reply_head;
    bit [31:0] reply_data;

    function new(bit write, int address, bit [31:0] data, int hop = 0);
      head = frame_head(FrameRequest, hop, write, address);
      this.data = data;
      sent = 0;
      done = 0;
      reply = ReplyNone;
      sent_cycle = -1;
    endfunction

    function int address();
      return int'(head[8:0]);
    endfunction

    function bit write();
      return head[9];
    endfunction

    function bit core_target();
      return head[8] == 1'b0;
    endfunction

    function string describe();
      return frame_text(head, data);
    endfunction
  endclass

  // A frame as the master sent it; broken frames lose valid or see a new start before their third word
  class rfl_ring_frame;
    bit [15:0] head;
    bit [31:0] data;
    rfl_ring_request request;
    int cut_at;
    bit restart;
    realtime time_sent;

    function new(bit [15:0] head, bit [31:0] data, rfl_ring_request request = null);
      this.head = head;
      this.data = data;
      this.request = request;
      cut_at = 3;
      restart = 0;
    endfunction

    function bit [15:0] word(int index);
      case (index)
        0: return head;
        1: return data[15:0];
        default: return data[31:16];
      endcase
    endfunction

    function int kind();
      return int'(head[15:14]);
    endfunction
  endclass

  // Failures of a run and their BENCH FAIL lines, at most 25. A step whose fault would repeat in every later
  // check of the step gathers its failures into one line. A class keeps this out of the bench's inlined checks,
  // which Verilator would otherwise copy in full to every one of them. No method calls itself through another,
  // since split C++ output cannot compile such a cycle.
  class rfl_failures;
    int count;
    int shown;
    bit finished;
    string gathering;
    int gathered;
    string first;
    string last;

    function new();
      count = 0;
      shown = 0;
      finished = 0;
      gathering = "";
      gathered = 0;
    endfunction

    function void add(string text, realtime now, string test);
      string line;
      count++;
      line = $sformatf("at %0.3f ns: %s", now, text);
      if (gathering != "") begin
        gathered++;
        last = line;
        if (gathered == 1)
          first = line;
      end else if (show(line)) begin
        finish(now, test);
      end
    endfunction

    // Returns 1 at the last line shown
    function bit show(string line);
      shown++;
      if (shown <= 25)
        $display("BENCH FAIL %s", line);
      return shown == 25;
    endfunction

    function void gather(string what);
      gathering = what;
      gathered = 0;
    endfunction

    // Returns 1 when the gathered line was the last one shown
    function bit end_gather(realtime now);
      string what;
      what = gathering;
      gathering = "";
      if (gathered == 1)
        return show($sformatf("at %0.3f ns: %s: 1 failed check %s", now, what, first));
      if (gathered > 1)
        return show($sformatf("at %0.3f ns: %s: %0d failed checks, the first %s; the last %s", now, what, gathered,
                              first, last));
      return 0;
    endfunction

    function void finish(realtime now, string test);
      if (finished)
        return;
      finished = 1;
      void'(end_gather(now));
      if (count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d failures in test %s", count, test);
      $finish(0);
    endfunction
  endclass

  // Fetch engine and DMA view of one lane: the groups to send, their credits, and the records due
  class rfl_lane_agent;
    int lane;
    rfl_group groups[$];
    rfl_beat_queue stream[7];
    int credit[7];
    int capacity[7];
    int header_next;
    int started;
    bit open;
    int stream_turn;
    bit hold;
    bit stream_hold[7];

    int rx_group;
    int rx_record;
    int rx_beat;

    // Since the last core reset, as the counters see them
    int rows_received;
    int groups_completed;
    int offset_errors;
    int protocol_errors;
    longint unsigned abort_row;

    // Leaf beat copies sent without a credit
    rfl_beat copy_sent;
    int copies_dropped;
    int copies_used;

    function new(int lane);
      this.lane = lane;
      for (int s = 0; s < 7; s++) begin
        stream[s] = new();
        stream_hold[s] = 0;
      end
      hold = 0;
      rx_group = 0;
      rx_record = 0;
      restart();
    endfunction

    function void clear_streams();
      for (int s = 0; s < 7; s++) begin
        stream[s].items.delete();
        credit[s] = 0;
        capacity[s] = 0;
      end
      stream_turn = 0;
    endfunction

    function void add_group(rfl_group g);
      g.set_lane(lane);
      g.id = groups.size();
      groups.push_back(g);
    endfunction

    // After a core reset: groups whose records all arrived stay done, the rest are sent again
    function void restart();
      clear_streams();
      rx_record = 0;
      rx_beat = 0;
      settle();
      header_next = rx_group;
      started = rx_group;
      open = 0;
      rows_received = 0;
      groups_completed = 0;
      offset_errors = 0;
      protocol_errors = 0;
      abort_row = 0;
      copy_sent = null;
      copies_dropped = 0;
      copies_used = 0;
    endfunction

    // After a core reset that cleared a hung lane: the groups that had not ended are not sent again
    function void drop_unfinished();
      settle();
      while (groups.size() > rx_group)
        void'(groups.pop_back());
      rx_record = 0;
      header_next = rx_group;
      started = rx_group;
      open = 0;
      hold = 0;
      for (int s = 0; s < 7; s++)
        stream_hold[s] = 0;
      clear_streams();
    endfunction

    function void settle();
      while (rx_group < groups.size() && rx_record >= groups[rx_group].records.size()) begin
        rx_group++;
        rx_record = 0;
      end
    endfunction

    function bit streams_empty();
      for (int s = 0; s < 7; s++)
        if (stream[s].size() != 0)
          return 0;
      return 1;
    endfunction

    function bit header_ready();
      if (hold || header_next >= groups.size() || header_next != started || !streams_empty())
        return 0;
      return schema_ready[groups[header_next].schema_index];
    endfunction

    function bit stream_ready(int s);
      rfl_beat b;
      if (hold || stream_hold[s] || stream[s].size() == 0)
        return 0;
      b = stream[s].head();
      return b.window() < 0 || credit[b.window()] > 0;
    endfunction

    function bit data_ready();
      for (int s = 0; s < 7; s++)
        if (stream_ready(s))
          return 1;
      return 0;
    endfunction

    function bit ready();
      return header_ready() || data_ready();
    endfunction

    // Head beats waiting for a credit that has not come back
    function string starved();
      string text;
      rfl_beat b;
      text = "";
      for (int s = 0; s < 7; s++)
        if (stream[s].size() != 0) begin
          b = stream[s].head();
          if (b.window() >= 0 && credit[b.window()] == 0)
            text = {text, $sformatf(" window %0d", b.window())};
        end
      return text;
    endfunction

    function bit is_validity(int s);
      rfl_beat b;
      b = stream[s].head();
      return b.kind == KindValidity;
    endfunction

    function rfl_beat take_header();
      rfl_beat b;
      b = groups[header_next].header_beat();
      header_next++;
      return b;
    endfunction

    // Next beat of a stream, for a sequence that the bench places on the port itself
    function rfl_beat take_beat(int s);
      rfl_beat b;
      b = stream[s].pop();
      if (b.window() >= 0)
        credit[b.window()]--;
      return b;
    endfunction

    function bit copy_possible();
      return !hold && !stream_hold[3] && stream[3].size() != 0 && credit[3] == 0;
    endfunction

    function rfl_beat leaf_copy();
      rfl_beat head;
      head = stream[3].head();
      copy_sent = new(head.kind, head.index, head.data);
      copy_sent.lane = lane;
      return copy_sent;
    endfunction

    // A copy is judged at its transfer by the credits seen before that edge. With one seen since the copy
    // was sent, the copy is the next leaf beat and uses the credit; without, it is a protocol error.
    function void beat_taken(rfl_beat b);
      if (b == null || b != copy_sent)
        return;
      copy_sent = null;
      if (credit[3] > 0) begin
        void'(stream[3].pop());
        credit[3]--;
        copies_used++;
      end else begin
        copies_dropped++;
        protocol_errors++;
      end
    endfunction

    function rfl_beat next_beat(stream_pick_t policy, rfl_random rng);
      int choice;
      rfl_beat b;
      if (header_ready())
        return take_header();
      choice = -1;
      if (policy == StreamValidityFirst)
        for (int s = 0; s < 3 && choice < 0; s++)
          if (stream_ready(s) && is_validity(s))
            choice = s;
      if (choice < 0 && policy == StreamRandom) begin
        int first;
        first = int'(rng.range(0, 6));
        for (int i = 0; i < 7 && choice < 0; i++)
          if (stream_ready((first + i) % 7))
            choice = (first + i) % 7;
      end
      for (int i = 0; i < 7 && choice < 0; i++)
        if (stream_ready((stream_turn + i) % 7))
          choice = (stream_turn + i) % 7;
      if (choice < 0)
        return null;
      stream_turn = (choice + 1) % 7;
      b = stream[choice].pop();
      if (b.window() >= 0)
        credit[b.window()]--;
      return b;
    endfunction

    // Credit port; returns an empty string or what was wrong
    function string take_credit(int window);
      rfl_group g;
      rfl_plan p;
      string problem;
      int slack;
      if (window == WindowReset) begin
        if (started >= header_next)
          return $sformatf("lane %0d: credit reset with no header outstanding", lane);
        if (!streams_empty())
          return $sformatf("lane %0d: credit reset before group %0d was sent", lane, started - 1);

        // The previous group's credits came back first, but for the beat that holds its last entry and
        // the entries after it; an abandoned group is credited in full
        problem = "";
        slack = (started > 0 && groups[started - 1].abandons) ? 0 : 1;
        for (int w = 0; w < 7; w++)
          if (open && credit[w] < capacity[w] - slack)
            problem = {problem, $sformatf(" window %0d has %0d of %0d", w, credit[w], capacity[w])};
        if (problem != "")
          problem = $sformatf("lane %0d: credit reset for group %0d before the credits of group %0d returned:%s",
                              lane, started, started - 1, problem);
        g = groups[started];
        started++;
        open = 1;
        clear_streams();
        for (int w = 0; w < 7; w++) begin
          capacity[w] = g.column.schema.capacity(w);
          credit[w] = capacity[w];
        end
        p = g.plan();
        for (int s = 0; s < 7; s++)
          stream[s] = p.stream[s];
        if (g.records.size() == 0)
          groups_completed++;
        return problem;
      end
      if (!open)
        return $sformatf("lane %0d: credit for window %0d before a credit reset", lane, window);
      if (credit[window] >= capacity[window])
        return $sformatf("lane %0d: credit for window %0d beyond its capacity %0d (group %0d)", lane, window,
                         capacity[window], started - 1);
      credit[window]++;
      return "";
    endfunction

    function rfl_record expected();
      settle();
      if (rx_group >= groups.size())
        return null;
      return groups[rx_group].records[rx_record];
    endfunction

    function void record_done();
      rfl_group g;
      g = groups[rx_group];
      if (g.records[rx_record].flags == FlagOffsetError) begin
        offset_errors++;
        abort_row = g.first_row;
      end
      rx_record++;
      rx_beat = 0;
      rows_received++;
      if (rx_record >= g.records.size())
        groups_completed++;
      settle();
    endfunction

    function bit all_received();
      settle();
      return rx_group >= groups.size();
    endfunction

    function int records_due();
      int total;
      settle();
      total = 0;
      for (int g = rx_group; g < groups.size(); g++)
        total += groups[g].records.size();
      return total - rx_record;
    endfunction

    function bit idle();
      return all_received() && header_next >= groups.size() && streams_empty();
    endfunction

    function string describe();
      string text;
      text = $sformatf("lane %0d: group %0d/%0d record %0d beat %0d, headers sent %0d, credit resets %0d",
                       lane, rx_group, groups.size(), rx_record, rx_beat, header_next, started);
      text = {text, $sformatf(", credits %0d %0d %0d %0d %0d %0d %0d", credit[0], credit[1], credit[2], credit[3],
                              credit[4], credit[5], credit[6])};
      text = {text, $sformatf(", beats left %0d %0d %0d %0d %0d %0d %0d", stream[0].size(), stream[1].size(),
                              stream[2].size(), stream[3].size(), stream[4].size(), stream[5].size(),
                              stream[6].size())};
      if (starved() != "")
        text = {text, ", starved:", starved()};
      return text;
    endfunction
  endclass

endpackage

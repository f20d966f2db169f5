`timescale 1ns/1ps

// Design top and lane count
`ifndef RFL_TOP
`define RFL_TOP dolina_rfl
`endif
`ifndef RFL_LANES
`define RFL_LANES 3
`endif

// Self-checking top-level testbench of dolina_rfl and its four-lane build, one run per +test=NAME
module dolina_rfl_tb;
  import rfl_model_pkg::*;
  import rfl_tb_pkg::*;

  // Throughput floor: 0.5 output beats a cycle with three lanes, 0.7 with four
  localparam int Lanes = `RFL_LANES;
  localparam int ThroughputLimit = (Lanes > 3) ? 700 : 500;
  localparam real RingPeriod = 8.0;
  localparam real RefPeriod = 10.0;
  localparam real ResetMinimum = 80.0;

  // Core reset window seen at the ports: handshakes may complete at the first HandshakeGrace edges
  localparam int HandshakeGrace = 4;
  localparam int StallRelease = 16;
  localparam int DroopLimit = 6;

  // Output word at a sampling edge belongs to the input word driven this many ring edges earlier
  localparam int RingSampleOffset = 3;

  string test_name;
  bit trace;
  longint unsigned seed;
  real core_period;

  logic core_clk;
  logic ring_clk;
  logic ref_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic ref_rst_n;

  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  logic [255:0] s_axis_tdata;
  logic [3:0] s_axis_tuser;
  logic [1:0] s_axis_tdest;
  logic s_axis_tvalid;
  wire s_axis_tready;
  wire s_axis_credit_valid;
  wire [1:0] s_axis_credit_lane;
  wire [2:0] s_axis_credit_window;

  wire [255:0] m_axis_tdata;
  wire [31:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [31:0] m_axis_tuser;
  wire [1:0] m_axis_tid;
  wire m_axis_tvalid;
  logic m_axis_tready;

  logic [15:0] ring_in_data;
  logic ring_in_valid;
  logic ring_in_start;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire ring_out_start;

  `RFL_TOP dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_credit_valid(s_axis_credit_valid),
    .s_axis_credit_lane(s_axis_credit_lane),
    .s_axis_credit_window(s_axis_credit_window),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tid(m_axis_tid),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start)
  );

  // Failures

  rfl_failures failures = new();

  function automatic void finish_run();
    failures.finish($realtime, test_name);
  endfunction

  function automatic void fail(string text);
    failures.add(text, $realtime, test_name);
  endfunction

  function automatic void gather_begin(string what);
    failures.gather(what);
  endfunction

  function automatic void gather_end();
    if (failures.end_gather($realtime))
      finish_run();
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // Configuration

  function automatic longint unsigned name_hash(string text);
    longint unsigned h;
    h = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < text.len(); i++)
      h = (h ^ 64'(text[i])) * 64'h0000_0100_0000_01B3;
    return h;
  endfunction

  function automatic void configure();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    if (!$value$plusargs("seed=%d", seed))
      seed = name_hash(test_name) & 64'hFFFF;
    trace = $test$plusargs("trace");
  endfunction

  // Clocks, with phases from the seed

  initial begin : core_clock_gen
    real high;
    real low;
    configure();
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    low = core_period - high;
    core_clk = 0;
    #(0.1 + real'(scramble(seed, 1) % 1000) / 1000.0);
    forever begin
      core_clk = 1;
      #(high);
      core_clk = 0;
      #(low);
    end
  end

  initial begin : ring_clock_gen
    configure();
    ring_clk = 0;
    #(0.2 + real'(scramble(seed, 2) % 7000) / 1000.0);
    forever begin
      ring_clk = 1;
      #(RingPeriod / 2.0);
      ring_clk = 0;
      #(RingPeriod / 2.0);
    end
  end

  initial begin : ref_clock_gen
    configure();
    ref_clk = 0;
    #(0.3 + real'(scramble(seed, 3) % 9000) / 1000.0);
    forever begin
      ref_clk = 1;
      #(RefPeriod / 2.0);
      ref_clk = 0;
      #(RefPeriod / 2.0);
    end
  end

  // Bench state

  rfl_random rng;
  rfl_lane_agent agent[Lanes];
  bit [31:0] schema_value[16];

  lane_pick_t lane_pick;
  stream_pick_t stream_pick;
  int ready_percent;
  rfl_beat inject[$];

  // Beats placed for a transfer edge, ahead of every other beat. Each is presented at the edge before its
  // own or, when the port is busy then, as soon as it is free.
  rfl_beat placed[$];
  longint placed_edge[$];

  // Input transfer log
  bit transfer_logging;
  rfl_beat transferred[$];
  longint transfer_edges[$];

  // Last code 7 seen, per lane
  longint reset_seen[Lanes];

  // Leaf beat copies without a credit
  int copy_lane;
  int copy_percent;

  rfl_beat presented;
  bit beat_waiting;
  int lane_turn;
  int burst_lane;
  int burst_left;

  longint core_cycle;
  longint core_edge_ps;
  int answers_checked;
  int slots_timed;
  longint core_period_ps;
  longint accept_cycle;
  longint inject_release;
  int credit_watch;
  int credit_log[$];
  longint credit_edges[$];
  longint beats_in;
  longint beats_out;
  longint last_progress;
  int out_lane_active;
  longint figure_start_beat;
  longint figure_end_beat;
  longint figure_start_cycle;
  longint figure_end_cycle;

  // Core reset and droop trackers, in core edges
  int core_reset_edges;
  int core_release_edges;
  realtime core_fall_time;
  realtime core_rise_time;
  int core_resets;
  int rows_cut;
  int first_cycle_accesses;
  bit ready_seen_since_reset;
  int alarm_edges;
  int alarm_low_edges;
  bit stall_armed;
  bit stall_held;
  bit resume_due;
  int droop_events;

  // Outputs of a domain are judged once its first reset has acted. Gate simulation starts every flop and
  // memory from random values, so the ports mean nothing before that.
  bit core_judged;

  initial begin
    configure();
    if (Lanes < 3 || Lanes > 4) begin
      fail($sformatf("bench: RFL_LANES is %0d, the bench drives three or four lanes", Lanes));
      finish_run();
    end
    rng = new(seed);
    for (int l = 0; l < Lanes; l++)
      agent[l] = new(l);
    for (int i = 0; i < 16; i++) begin
      schema_value[i] = 0;
      schema_ready[i] = 1;
    end
    lane_pick = PickRoundRobin;
    stream_pick = StreamRoundRobin;
    ready_percent = 100;
    transfer_logging = 0;
    copy_lane = -1;
    copy_percent = 0;
    for (int l = 0; l < Lanes; l++)
      reset_seen[l] = -1;
    presented = null;
    beat_waiting = 0;
    lane_turn = 0;
    burst_lane = 0;
    burst_left = 0;
    core_cycle = 0;
    core_edge_ps = 0;
    answers_checked = 0;
    slots_timed = 0;
    core_period_ps = longint'($rtoi(core_period * 1000.0 + 0.5));
    accept_cycle = -1;
    inject_release = 0;
    credit_watch = -1;
    beats_in = 0;
    beats_out = 0;
    last_progress = 0;
    out_lane_active = -1;
    figure_start_beat = -1;
    figure_end_beat = -1;
    figure_start_cycle = 0;
    figure_end_cycle = 0;
    core_reset_edges = 0;
    core_release_edges = 0;
    core_fall_time = 0;
    core_rise_time = 0;
    core_resets = 0;
    rows_cut = 0;
    first_cycle_accesses = 0;
    ready_seen_since_reset = 1;
    alarm_edges = 0;
    alarm_low_edges = 1000;
    stall_armed = 0;
    stall_held = 0;
    resume_due = 0;
    droop_events = 0;
    core_judged = 0;
  end

  // Fetch engine: beat choice

  function automatic bit lane_ready(int l);
    return agent[l].ready();
  endfunction

  function automatic rfl_beat lane_beat(int l);
    return agent[l].next_beat(stream_pick, rng);
  endfunction

  function automatic rfl_beat choose_beat();
    int first;
    if (placed.size() != 0 && core_cycle >= placed_edge[0] - 1) begin
      void'(placed_edge.pop_front());
      return placed.pop_front();
    end
    if (inject.size() != 0)
      return (core_cycle >= inject_release) ? inject.pop_front() : null;
    if (copy_lane >= 0 && agent[copy_lane].copy_possible() && rng.chance(copy_percent))
      return agent[copy_lane].leaf_copy();
    case (lane_pick)
      PickBurst: begin
        if (burst_left > 0 && lane_ready(burst_lane)) begin
          burst_left--;
          return lane_beat(burst_lane);
        end
        for (int i = 1; i <= Lanes; i++)
          if (lane_ready((burst_lane + i) % Lanes)) begin
            burst_lane = (burst_lane + i) % Lanes;
            burst_left = 3;
            return lane_beat(burst_lane);
          end
      end
      PickRandom: begin
        first = int'(rng.range(0, Lanes - 1));
        for (int i = 0; i < Lanes; i++)
          if (lane_ready((first + i) % Lanes))
            return lane_beat((first + i) % Lanes);
      end
      default: begin
        for (int i = 0; i < Lanes; i++)
          if (lane_ready((lane_turn + i) % Lanes)) begin
            first = (lane_turn + i) % Lanes;
            lane_turn = (first + 1) % Lanes;
            return lane_beat(first);
          end
      end
    endcase
    return null;
  endfunction

  // DMA: record checks

  function automatic void output_beat();
    rfl_record expected;
    int lane;
    int beat;
    bit last;
    string where;
    lane = int'(m_axis_tid);
    beats_out++;
    if (beats_out == figure_start_beat)
      figure_start_cycle = core_cycle;
    if (beats_out == figure_end_beat)
      figure_end_cycle = core_cycle;
    if (lane >= Lanes) begin
      fail($sformatf("output beat with tid %0d, only %0d lanes", lane, Lanes));
      return;
    end
    if (out_lane_active >= 0 && out_lane_active != lane)
      fail($sformatf("output beat of lane %0d inside a row of lane %0d (rows must not interleave)", lane,
                     out_lane_active));
    expected = agent[lane].expected();
    if (expected == null) begin
      fail($sformatf("unexpected output beat: lane %0d row %0d, no record due on that lane", lane, m_axis_tuser));
      return;
    end
    beat = agent[lane].rx_beat;

    // A group sent against a racing schema write takes the racing records if its first blob length says so
    if (beat == 0 && agent[lane].rx_record == 0 && agent[lane].groups[agent[lane].rx_group].racing.size() != 0) begin
      rfl_group g;
      g = agent[lane].groups[agent[lane].rx_group];
      if (m_axis_tdata[31:0] != expected.length() && m_axis_tdata[31:0] == g.racing[0].length()) begin
        g.records = g.racing;
        g.took_racing = 1;
        expected = g.records[0];
      end
      g.racing.delete();
    end
    last = (beat == expected.beats() - 1);
    where = $sformatf("%s, group %0d, beat %0d of %0d", expected.describe(), agent[lane].rx_group, beat,
                      expected.beats());
    if (m_axis_tuser != 32'(expected.row))
      fail($sformatf("row index %0d where %s was due", m_axis_tuser, where));
    if (m_axis_tkeep != expected.keep(beat))
      fail($sformatf("tkeep 0x%08h, expected 0x%08h: %s", m_axis_tkeep, expected.keep(beat), where));
    if (m_axis_tlast != last)
      fail($sformatf("tlast %0d, expected %0d: %s", m_axis_tlast, last, where));
    for (int i = 0; i < 32; i++)
      if (expected.keep(beat)[i] && m_axis_tdata[8 * i +: 8] != expected.data_byte(32 * beat + i)) begin
        fail($sformatf("byte %0d is 0x%02h, expected 0x%02h: %s", 32 * beat + i, m_axis_tdata[8 * i +: 8],
                       expected.data_byte(32 * beat + i), where));
        break;
      end
    if (last) begin
      agent[lane].record_done();
      out_lane_active = -1;
    end else begin
      agent[lane].rx_beat++;
      out_lane_active = lane;
    end
  endfunction

  function automatic void credit_returned();
    string problem;
    int lane;
    lane = int'(s_axis_credit_lane);
    if (lane >= Lanes) begin
      fail($sformatf("credit for lane %0d, only %0d lanes", lane, Lanes));
      return;
    end
    if (lane == credit_watch) begin
      credit_log.push_back(int'(s_axis_credit_window));
      credit_edges.push_back(core_cycle);
    end
    if (int'(s_axis_credit_window) == WindowReset)
      reset_seen[lane] = core_cycle;
    problem = agent[lane].take_credit(int'(s_axis_credit_window));
    if (problem != "")
      fail(problem);
  endfunction

  function automatic void restart_agents();
    for (int l = 0; l < Lanes; l++)
      agent[l].restart();
    presented = null;
    beat_waiting = 0;
    inject.delete();
    placed.delete();
    placed_edge.delete();
    out_lane_active = -1;
    burst_left = 0;
  endfunction

  function automatic bit work_left();
    if (inject.size() != 0 || placed.size() != 0 || beat_waiting)
      return 1;
    for (int l = 0; l < Lanes; l++)
      if (!agent[l].idle())
        return 1;
    return 0;
  endfunction

  function automatic void report_lanes();
    for (int l = 0; l < Lanes; l++)
      note(agent[l].describe());
  endfunction

  // Core side: one block samples every handshake and drives the next beat
  always @(posedge core_clk) begin : core_side
    bit accepted;
    real now;
    core_cycle++;
    now = $realtime;
    core_edge_ps = longint'($rtoi(now * 1000.0 + 0.5));

    if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
    end

    if (rfl_tb_pkg::sensor_alarm) begin
      alarm_edges++;
      if (alarm_edges == 1 && stall_armed)
        stall_held = 1;
      alarm_low_edges = 0;
      if (alarm_edges >= 3)
        stall_armed = 1;
    end else begin
      alarm_low_edges++;
      alarm_edges = 0;
      if (alarm_low_edges >= StallRelease) begin
        stall_armed = 0;
        stall_held = 0;
      end
    end

    if (!core_rst_n && core_reset_edges > HandshakeGrace)
      core_judged = 1;

    if (!core_rst_n && core_reset_edges > HandshakeGrace && (s_axis_tready || m_axis_tvalid))
      fail($sformatf("s_axis_tready %0d m_axis_tvalid %0d, %0d core edges into the core reset", s_axis_tready,
                     m_axis_tvalid, core_reset_edges));

    accepted = core_judged && s_axis_tvalid && s_axis_tready;
    if (core_judged && core_rst_n && s_axis_tready && !ready_seen_since_reset) begin
      ready_seen_since_reset = 1;
      if (accepted)
        first_cycle_accesses++;
    end
    if (accepted && trace)
      note($sformatf("in  lane %0d user %0d data %064h", s_axis_tdest, s_axis_tuser, s_axis_tdata));
    if (core_judged && s_axis_credit_valid && trace)
      note($sformatf("credit lane %0d window %0d", s_axis_credit_lane, s_axis_credit_window));
    if (core_judged && m_axis_tvalid && m_axis_tready && trace)
      note($sformatf("out lane %0d row %0d keep %08h last %0d data %064h", m_axis_tid, m_axis_tuser, m_axis_tkeep,
                     m_axis_tlast, m_axis_tdata));
    if (accepted) begin
      beats_in++;
      accept_cycle = core_cycle;
      last_progress = core_cycle;
      resume_due = 0;
      if (presented != null && presented.lane < Lanes)
        agent[presented.lane].beat_taken(presented);
      if (transfer_logging) begin
        transferred.push_back(presented);
        transfer_edges.push_back(core_cycle);
      end
      presented = null;
      beat_waiting = 0;
      if (!core_rst_n && core_reset_edges > HandshakeGrace)
        fail($sformatf("input beat accepted %0d core edges into the core reset", core_reset_edges));
      if (core_rst_n && core_release_edges < StallRelease && core_resets > 0)
        fail($sformatf("input beat accepted %0d core edges after the core reset ended, before the stall released",
                       core_release_edges));
      if (rfl_tb_pkg::sensor_alarm && alarm_edges >= DroopLimit)
        fail($sformatf("input beat accepted %0d core edges after the droop alarm rose", alarm_edges));
      else if (rfl_tb_pkg::sensor_alarm && stall_held)
        fail($sformatf("input beat accepted after a droop alarm gap of less than %0d cycles", StallRelease));
      if (!rfl_tb_pkg::sensor_alarm && stall_armed && alarm_low_edges < StallRelease)
        fail($sformatf("input beat accepted %0d core edges after the droop alarm fell, before the stall released",
                       alarm_low_edges));
    end

    if (core_judged && s_axis_credit_valid) begin
      last_progress = core_cycle;
      if (!core_rst_n && core_reset_edges > HandshakeGrace)
        fail("credit returned during the core reset");
      else
        credit_returned();
    end

    if (core_judged && m_axis_tvalid && m_axis_tready) begin
      last_progress = core_cycle;
      if (!core_rst_n && core_reset_edges > HandshakeGrace)
        fail($sformatf("output beat taken %0d core edges into the core reset", core_reset_edges));
      else
        output_beat();
    end

    // Restart once the reset has surely reached every port
    if (!core_rst_n && core_reset_edges == HandshakeGrace + 1) begin
      if (out_lane_active >= 0)
        rows_cut++;
      ready_seen_since_reset = 0;
      restart_agents();
    end

    // Intake must come back after a droop stall ends
    if (!rfl_tb_pkg::sensor_alarm && alarm_low_edges == 1 && droop_events > 0)
      resume_due = 1;
    if (resume_due && alarm_low_edges == 120 && core_rst_n && core_release_edges > 120 && beat_waiting) begin
      fail("input intake did not resume within 120 core cycles of the droop alarm falling");
      resume_due = 0;
    end

    if (!beat_waiting) begin
      presented = choose_beat();
      beat_waiting = (presented != null);
      if (beat_waiting && trace)
        note($sformatf("present lane %0d user %0d data %064h", presented.lane, presented.user(), presented.data));
    end
    if (beat_waiting) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= presented.data;
      s_axis_tuser <= presented.user();
      s_axis_tdest <= 2'(presented.lane);
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= '0;
      s_axis_tuser <= '0;
      s_axis_tdest <= '0;
    end

    if (ready_percent >= 100)
      m_axis_tready <= 1'b1;
    else
      m_axis_tready <= rng.chance(ready_percent);

    // Progress watchdog
    if (core_rst_n && !rfl_tb_pkg::sensor_alarm && work_left() && core_cycle - last_progress > 30000) begin
      fail("no handshake or credit for 30000 core cycles with work outstanding");
      report_lanes();
      finish_run();
    end
  end

  // Register ring: master, in-place checks and the response tracker

  rfl_ring_frame ring_queue[$];
  rfl_ring_frame ring_current;
  int ring_word;
  rfl_ring_frame sent_frames[longint];
  longint sent_order[$];
  longint ring_cycle;
  int ring_noise_percent;
  bit ring_run_through;
  bit ring_decoy;
  int ring_reset_edges;
  int ring_release_edges;
  bit ring_judged;

  rfl_ring_request pending;
  rfl_ring_request stale;
  realtime stale_until;

  int out_count;
  bit [15:0] out_head;
  bit [31:0] out_data;
  longint out_key;
  longint ring_tolerate_until;
  bit [15:0] driven_data[16];
  bit driven_valid[16];

  initial begin
    ring_current = null;
    ring_word = 3;
    ring_cycle = 0;
    ring_noise_percent = 0;
    ring_run_through = 0;
    ring_decoy = 0;
    ring_reset_edges = 0;
    ring_release_edges = 0;
    ring_judged = 0;
    pending = null;
    stale = null;
    stale_until = 0;
    out_count = 0;
    out_key = 0;
    ring_tolerate_until = 0;
    for (int i = 0; i < 16; i++) begin
      driven_data[i] = 0;
      driven_valid[i] = 0;
    end
  end

  function automatic rfl_ring_frame noise_frame();
    int kind;
    bit [15:0] head;
    rfl_ring_frame frame;
    kind = int'(rng.range(1, 3));
    head = frame_head(kind, int'(rng.range(kind == FrameRequest ? 1 : 0, 15)), rng.chance(50),
                      int'(rng.range(0, 511)));
    frame = new(head, 32'(rng.next()));
    return frame;
  endfunction

  function automatic rfl_ring_frame next_frame();
    rfl_ring_frame frame;
    if (ring_queue.size() != 0)
      return ring_queue.pop_front();
    if (ring_noise_percent > 0 && rng.chance(ring_noise_percent))
      return noise_frame();
    frame = new(frame_head(FrameEmpty, int'(rng.range(0, 15)), rng.chance(50), int'(rng.range(0, 511))),
                32'(rng.next()));

    // Data words that read as an owned schema write if a node takes a frame from its middle
    if (ring_decoy)
      frame.data = {16'hBEEF, frame_head(FrameRequest, 0, 1, RegSchema + 14)};
    return frame;
  endfunction

  // Time that the core's reset state takes to reach the ring node, either way
  localparam real CoreStateDelay = 40.0;

  // An access taken just before a core reset may still be answered, either way, until this long after it
  localparam real StaleWindow = 100.0;

  function automatic bit core_reset_certain(realtime t);
    if (core_resets == 0 || t < core_fall_time + CoreStateDelay)
      return 0;
    return !core_rst_n || t <= core_rise_time;
  endfunction

  function automatic bit core_reset_possible(realtime t);
    if (core_resets == 0)
      return 0;
    if (!core_rst_n)
      return t >= core_fall_time;
    return t >= core_fall_time && t <= core_rise_time + CoreStateDelay;
  endfunction

  // An empty frame driven this many ring edges after a core access's request frame, or later, carries its response
  localparam int ResponseDelay = 6;

  // Response timing is judged only away from resets, which may end an access early or drop it
  function automatic bit response_timed(rfl_ring_request request);
    if (request == null || !ring_rst_n || ring_release_edges <= 8)
      return 0;
    return !core_reset_possible(request.sent_time) && !core_reset_possible($realtime);
  endfunction

  // Every answer carries the request's write bit and address, and a write response its data
  function automatic void check_answer(rfl_ring_request request, bit [15:0] head, bit [31:0] data);
    string text;
    answers_checked++;
    text = $sformatf("request [%s] answered [%s]", request.describe(), frame_text(head, data));
    if (head[9:0] != request.head[9:0])
      fail($sformatf("answer does not carry the request's write bit and address: %s", text));
    if (head[15:14] == 2'(FrameResponse) && request.write() && data != request.data)
      fail($sformatf("write response does not return the written data: %s", text));
  endfunction

  function automatic void complete(rfl_ring_request request, reply_kind_t reply, bit [15:0] head, bit [31:0] data);
    if (reply == ReplyResponse || reply == ReplyError)
      check_answer(request, head, data);
    request.reply = reply;
    request.reply_head = head;
    request.reply_data = data;
    request.done = 1;
  endfunction

  function automatic void ring_frame_out(rfl_ring_frame sent);
    int out_kind;
    int in_kind;
    int hop;
    bit [15:0] want;
    string text;
    rfl_ring_request request;
    out_kind = int'(out_head[15:14]);
    in_kind = sent.kind();
    hop = int'(sent.head[13:10]);
    text = $sformatf("frame in [%s] out [%s]", frame_text(sent.head, sent.data), frame_text(out_head, out_data));
    if (sent.cut_at < 3) begin
      if (out_kind != FrameEmpty)
        fail($sformatf("broken ring frame was not passed as empty: %s", text));
      if (sent.request != null)
        complete(sent.request, ReplyLost, out_head, out_data);
      return;
    end
    case (in_kind)
      FrameEmpty: begin
        if (out_kind == FrameEmpty) begin
          if (response_timed(pending) && out_key >= pending.sent_cycle + ResponseDelay)
            fail($sformatf("empty frame %0d ring edges after a core access passed without its response: %s",
                           out_key - pending.sent_cycle, text));
          return;
        end
        if (out_kind == FrameRequest) begin
          fail($sformatf("empty ring frame left as a request: %s", text));
          return;
        end
        if (out_head[13:10] != 0)
          fail($sformatf("inserted response has hop %0d, expected 0: %s", out_head[13:10], text));
        if (pending != null) begin
          if (response_timed(pending)) begin
            slots_timed++;
            if (out_key < pending.sent_cycle + ResponseDelay)
              fail($sformatf("response inserted %0d ring edges after its request, before the access completed: %s",
                             out_key - pending.sent_cycle, text));
          end
          complete(pending, out_kind == FrameError ? ReplyError : ReplyResponse, out_head, out_data);
          pending = null;
        end else if (stale != null && $realtime <= stale_until) begin
          complete(stale, out_kind == FrameError ? ReplyError : ReplyResponse, out_head, out_data);
          stale = null;
        end else begin
          fail($sformatf("response inserted with no access outstanding (%0.1f ns after the last core reset fell): %s",
                         $realtime - core_fall_time, text));
        end
      end
      FrameRequest: begin
        if (hop > 0) begin
          want = frame_head(FrameRequest, hop - 1, sent.head[9], int'(sent.head[8:0]));
          if (out_head != want || out_data != sent.data)
            fail($sformatf("request for another node forwarded wrongly (hop-1 expected): %s", text));
          if (sent.request != null)
            complete(sent.request, ReplyLost, out_head, out_data);
          return;
        end
        request = sent.request;
        if (request == null) begin
          fail($sformatf("bench sent an owned request without a tracker: %s", text));
          return;
        end
        if (!request.core_target()) begin
          if (out_kind != FrameResponse || out_head[13:10] != 0)
            fail($sformatf("node register access not answered in place as a response with hop 0: %s", text));
          else if (!request.write() && request.address() != RegSensor && out_data != 0)
            fail($sformatf("unmapped node register read 0x%08h, expected 0: %s", out_data, text));
          complete(request, out_kind == FrameError ? ReplyError : ReplyResponse, out_head, out_data);
          return;
        end
        case (out_kind)
          FrameEmpty: begin
            if (pending != null)
              fail($sformatf("second core access taken while one is outstanding: %s", text));
            if (core_reset_certain(sent.time_sent))
              fail($sformatf("core access taken while the core was in reset: %s", text));
            if (core_reset_possible($realtime)) begin
              stale = request;
              stale_until = $realtime + StaleWindow;
            end else begin
              pending = request;
            end
          end
          FrameError: begin
              if (out_data == 32'(ErrorReset)) begin
              if (!core_reset_possible(sent.time_sent))
                fail($sformatf("reset error answer with the core out of reset: %s", text));
            end else if (out_data == 32'(ErrorBusy)) begin
              if (pending == null && !(stale != null && $realtime <= stale_until))
                fail($sformatf("busy answer with no access outstanding: %s", text));
              if (core_reset_certain(sent.time_sent))
                fail($sformatf("busy answer where the core was in reset (reset error expected): %s", text));
            end else begin
              fail($sformatf("error answer with unknown code: %s", text));
            end
            if (out_head[13:10] != 0)
              fail($sformatf("in-place error answer has hop %0d, expected 0: %s", out_head[13:10], text));
            complete(request, ReplyError, out_head, out_data);
          end
          default: begin
            fail($sformatf("core register access came out as type %0d: %s", out_kind, text));
            complete(request, ReplyResponse, out_head, out_data);
          end
        endcase
        if (core_reset_certain(sent.time_sent) && !(out_kind == FrameError && out_data == 32'(ErrorReset)))
          fail($sformatf("core access during core reset not answered with the reset error: %s", text));
      end
      default: begin
        want = frame_head(in_kind, (hop == 15) ? 15 : hop + 1, sent.head[9], int'(sent.head[8:0]));
        if (out_head != want || out_data != sent.data)
          fail($sformatf("passing response not forwarded with hop+1: %s", text));
      end
    endcase
  endfunction

  function automatic void ring_lost_requests();
    if (pending != null)
      complete(pending, ReplyLost, '0, '0);
    pending = null;
    if (stale != null)
      complete(stale, ReplyLost, '0, '0);
    stale = null;
    foreach (sent_frames[key])
      if (sent_frames[key].request != null && !sent_frames[key].request.done)
        complete(sent_frames[key].request, ReplyLost, '0, '0);
    sent_frames.delete();
    sent_order.delete();
    out_count = 0;
  endfunction

  always @(posedge ring_clk) begin : ring_side
    rfl_ring_frame frame;
    bit in_reset;
    ring_cycle++;
    in_reset = !ring_rst_n;
    if (in_reset) begin
      ring_reset_edges++;
      ring_release_edges = 0;
    end else begin
      ring_reset_edges = 0;
      ring_release_edges++;
    end

    if (ring_release_edges == 1)
      ring_tolerate_until = ring_cycle + 10;
    if (in_reset && ring_reset_edges > HandshakeGrace)
      ring_judged = 1;

    // Output monitor
    if (in_reset) begin
      if (ring_out_valid && ring_reset_edges > HandshakeGrace)
        fail($sformatf("ring_out_valid high %0d ring edges into the ring reset", ring_reset_edges));
      if (ring_reset_edges == HandshakeGrace + 1)
        ring_lost_requests();
    end else if (ring_judged && ring_out_valid) begin
      if (ring_out_start) begin
        if (out_count != 0 && ring_cycle > ring_tolerate_until)
          fail($sformatf("output ring frame cut after %0d words by a new start", out_count));
        out_count = 1;
        out_head = ring_out_data;
        out_key = ring_cycle - RingSampleOffset;
      end else if (out_count == 1) begin
        out_data[15:0] = ring_out_data;
        out_count = 2;
      end else if (out_count == 2) begin
        out_data[31:16] = ring_out_data;
        out_count = 0;
        if (sent_frames.exists(out_key)) begin
          frame = sent_frames[out_key];
          sent_frames.delete(out_key);
          ring_frame_out(frame);
        end else if (ring_cycle > ring_tolerate_until) begin
          fail($sformatf("output ring frame [%s] has no input frame two ring cycles before it",
                         frame_text(out_head, out_data)));
        end
      end else if (ring_cycle > ring_tolerate_until) begin
        fail("ring_out_valid word outside a frame");
      end else if (!driven_valid[4'(ring_cycle - RingSampleOffset)] ||
                   driven_data[4'(ring_cycle - RingSampleOffset)] != ring_out_data) begin
        // A word the node passes before its first start must pass unchanged
        fail($sformatf("word 0x%04h outside a frame after a ring reset, input two cycles before was %s0x%04h",
                       ring_out_data, driven_valid[4'(ring_cycle - RingSampleOffset)] ? "" : "idle ",
                       driven_data[4'(ring_cycle - RingSampleOffset)]));
      end
    end else if (out_count != 0) begin
      if (ring_cycle > ring_tolerate_until)
        fail($sformatf("ring_out_valid fell after %0d words of an output frame", out_count));
      out_count = 0;
    end

    // Frames that never came out
    while (sent_order.size() != 0 && sent_order[0] < ring_cycle - RingSampleOffset - 4) begin
      if (sent_frames.exists(sent_order[0])) begin
        frame = sent_frames[sent_order[0]];
        sent_frames.delete(sent_order[0]);
        if (frame.request != null && !frame.request.done)
          complete(frame.request, ReplyLost, '0, '0);
        if (!frame.restart && ring_rst_n && ring_release_edges > 8 && sent_order[0] > ring_tolerate_until)
          fail($sformatf("ring frame [%s] did not come out of the node", frame_text(frame.head, frame.data)));
      end
      void'(sent_order.pop_front());
    end

    // Stale core access from before a core reset
    if (stale != null && $realtime > stale_until) begin
      complete(stale, ReplyLost, '0, '0);
      stale = null;
    end

    // Master, idle while the ring is in reset unless it runs through, as the rest of the ring would
    if (in_reset && !ring_run_through) begin
      if (ring_current != null && ring_word < ring_current.cut_at) begin
        ring_tolerate_until = ring_cycle + 8;
        if (ring_current.request != null && !ring_current.request.done)
          complete(ring_current.request, ReplyLost, '0, '0);
      end
      ring_current = null;
      ring_word = 3;
      ring_in_valid <= 1'b0;
      ring_in_start <= 1'b0;
      ring_in_data <= '0;
      driven_valid[4'(ring_cycle)] = 0;
    end else if (ring_current == null || ring_word >= ring_current.cut_at) begin
      if (ring_current != null && ring_current.cut_at < 3 && !ring_current.restart && ring_word == ring_current.cut_at) begin
        ring_in_valid <= 1'b0;
        ring_in_start <= 1'b0;
        ring_in_data <= 16'(rng.next());
        driven_valid[4'(ring_cycle)] = 0;
        ring_word++;
        ring_tolerate_until = ring_cycle + 8;
      end else begin
        ring_current = next_frame();
        ring_current.time_sent = $realtime;
        if (ring_current.request != null) begin
          ring_current.request.sent = 1;
          ring_current.request.sent_cycle = ring_cycle;
          ring_current.request.sent_time = $realtime;
        end
        ring_word = 0;
        sent_frames[ring_cycle] = ring_current;
        sent_order.push_back(ring_cycle);
        if (ring_current.cut_at < 3)
          ring_tolerate_until = ring_cycle + 8;
      end
    end
    if ((!in_reset || ring_run_through) && ring_word < 3 && ring_word < ring_current.cut_at) begin
      ring_in_valid <= 1'b1;
      ring_in_start <= (ring_word == 0);
      ring_in_data <= ring_current.word(ring_word);
      driven_valid[4'(ring_cycle)] = 1;
      driven_data[4'(ring_cycle)] = ring_current.word(ring_word);
      ring_word++;
    end
  end

  // Resets

  // Bench view of a core reset pin fall
  function automatic void core_reset_fall();
    core_rst_n = 0;
    core_fall_time = $realtime;
    core_resets++;
    for (int i = 0; i < 16; i++)
      schema_ready[i] = (schema_value[i] == 0);
    if (pending != null) begin
      stale = pending;
      pending = null;
    end
    stale_until = $realtime + StaleWindow;
  endfunction

  // Handshake outputs a moment after a reset pin fell between clock edges. Out of test mode the pin first
  // passes the synchroniser, so nothing may change before the next edge; in test mode the pin acts at once.
  localparam real PinSettle = 0.03;

  function automatic void check_core_pin_fall(bit ready_before, bit valid_before);
    if (test_mode && (s_axis_tready || m_axis_tvalid))
      fail($sformatf("test mode: s_axis_tready %0d m_axis_tvalid %0d right after core_rst_n fell", s_axis_tready,
                     m_axis_tvalid));
    if (!test_mode && (s_axis_tready != ready_before || m_axis_tvalid != valid_before))
      fail($sformatf("s_axis_tready %0d->%0d m_axis_tvalid %0d->%0d before the first core edge after core_rst_n fell",
                     ready_before, s_axis_tready, valid_before, m_axis_tvalid));
  endfunction

  task automatic core_reset_pulse(real length);
    bit ready_before;
    bit valid_before;
    @(posedge core_clk);
    #(0.08 + (core_period - 0.16) * real'(rng.range(0, 999)) / 1000.0);
    ready_before = s_axis_tready;
    valid_before = m_axis_tvalid;
    core_reset_fall();
    #(PinSettle);
    check_core_pin_fall(ready_before, valid_before);
    #(length - PinSettle);
    core_rst_n = 1;
    core_rise_time = $realtime;
  endtask

  task automatic ring_reset_pulse(real length);
    bit valid_before;
    @(posedge ring_clk);
    #(0.1 + (RingPeriod - 0.2) * real'(rng.range(0, 999)) / 1000.0);
    valid_before = ring_out_valid;
    fork
      ring_reset_now(length);
      begin
        #(PinSettle);
        if (!test_mode && ring_out_valid != valid_before)
          fail($sformatf("ring_out_valid %0d->%0d before the first ring edge after ring_rst_n fell", valid_before,
                         ring_out_valid));
      end
    join
  endtask

  task automatic ring_reset_now(real length);
    ring_rst_n = 0;
    if (test_mode) begin
      #(PinSettle);
      if (ring_out_valid)
        fail("test mode: ring_out_valid high right after ring_rst_n fell");
      #(length - PinSettle);
    end else begin
      #(length);
    end
    ring_rst_n = 1;
    ring_tolerate_until = ring_cycle + 8;
  endtask

  task automatic ref_reset_pulse(real length);
    ref_rst_n = 0;
    #(length);
    ref_rst_n = 1;
  endtask

  task automatic all_reset_pulse(real length, real spread);
    real ring_delay;
    real ref_delay;
    ring_delay = spread * real'(rng.range(0, 999)) / 1000.0;
    ref_delay = spread * real'(rng.range(0, 999)) / 1000.0;
    fork
      core_reset_pulse(length);
      begin
        #(ring_delay);
        ring_reset_now(length);
      end
      begin
        #(ref_delay);
        ref_reset_pulse(length);
      end
    join
  endtask

  // Ring accesses

  task automatic ring_send(rfl_ring_request request);
    rfl_ring_frame frame;
    frame = new(request.head, request.data, request);
    ring_queue.push_back(frame);
  endtask

  task automatic ring_wait(rfl_ring_request request, int limit_cycles = 400);
    int waited;
    waited = 0;
    while (!request.done && waited < limit_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!request.done)
      complete(request, ReplyLost, '0, '0);
  endtask

  task automatic ring_access(bit write, int address, bit [31:0] data, output rfl_ring_request request,
                             input int hop = 0);
    request = new(write, address, data, hop);
    ring_send(request);
    ring_wait(request);
  endtask

  // Register access that must succeed; reset and busy answers are retried
  task automatic reg_access(bit write, int address, bit [31:0] data, output bit [31:0] value);
    rfl_ring_request request;
    value = 0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_access(write, address, data, request);
      if (request.reply == ReplyResponse) begin
        value = request.reply_data;
        return;
      end
      repeat (10) @(posedge ring_clk);
    end
    fail($sformatf("register %s at 0x%03h never answered: last reply %s", write ? "write" : "read", address,
                   request.reply.name()));
  endtask

  task automatic reg_read(int address, output bit [31:0] value);
    reg_access(0, address, 0, value);
  endtask

  task automatic reg_write(int address, bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_expect(int address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value != expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // Core edge of a core-register access, counted from the ring edge that drove its request's word 0. Word 2
  // enters the node three ring edges later, the bridge request rises one edge after that, and the register bank
  // acts at the third core edge after the rise. Returns -1 when a core edge lies within EdgeMargin ps of the
  // rise, since the order of two edges that close is up to the simulator and not a property of the design.
  localparam longint EdgeMargin = 30;

  function automatic longint access_edge(rfl_ring_request request);
    longint rise;
    longint since;
    rise = longint'($rtoi(request.sent_time * 1000.0 + 0.5)) + 4 * longint'($rtoi(RingPeriod * 1000.0 + 0.5));
    since = rise - core_edge_ps;
    if (since <= 0 || since % core_period_ps < EdgeMargin || since % core_period_ps > core_period_ps - EdgeMargin)
      return -1;
    return core_cycle + since / core_period_ps + 3;
  endfunction

  // A beat that a lane acts on at the given core edge, two edges after its transfer on the port
  task automatic place_beat(rfl_beat b, longint due);
    inject_release = due - 3;
    inject.push_back(b);
    while (core_cycle < due)
      @(posedge core_clk);
    inject_release = 0;
    if (accept_cycle != due - 2)
      fail($sformatf("bench: beat placed for core edge %0d transferred at edge %0d, expected %0d", due,
                     accept_cycle, due - 2));
  endtask

  function automatic void place_at(rfl_beat b, longint due);
    placed.push_back(b);
    placed_edge.push_back(due);
  endfunction

  function automatic void transfer_log_start();
    transferred.delete();
    transfer_edges.delete();
    transfer_logging = 1;
  endfunction

  // Edge of a logged transfer, or -1
  function automatic longint transfer_edge(rfl_beat b);
    for (int i = 0; i < transferred.size(); i++)
      if (transferred[i] == b)
        return transfer_edges[i];
    return -1;
  endfunction

  task automatic write_schema(int index, rfl_schema schema);
    schema_value[index] = schema.entry();
    reg_write(RegSchema + index, schema.entry());
    schema_ready[index] = 1;
  endtask

  // Entries a core reset cleared are written again
  task automatic restore_schema();
    for (int i = 0; i < 16; i++)
      if (!schema_ready[i]) begin
        reg_write(RegSchema + i, schema_value[i]);
        schema_ready[i] = 1;
      end
  endtask

  task automatic check_sensor(string what);
    bit [31:0] value;
    reg_read(RegSensor, value);
    if (value[9:0] != rfl_tb_pkg::sensor_temp || value[23:16] != rfl_tb_pkg::sensor_droop || !value[31])
      fail($sformatf("%s: SENSOR reads 0x%08h, expected temp 0x%03h droop 0x%02h arrived 1", what, value,
                     rfl_tb_pkg::sensor_temp, rfl_tb_pkg::sensor_droop));
  endtask

  task automatic set_sensor(int temp, int droop);
    rfl_tb_pkg::sensor_temp = 10'(temp);
    rfl_tb_pkg::sensor_droop = 8'(droop);
  endtask

  // Waits and traffic

  task automatic wait_sent(rfl_ring_request request);
    while (!request.sent)
      @(posedge ring_clk);
  endtask

  task automatic wait_started(int lane, int count);
    while (agent[lane].started < count)
      @(posedge core_clk);
  endtask

  task automatic wait_input_beat();
    do
      @(posedge core_clk);
    while (!(s_axis_tvalid && s_axis_tready));
  endtask

  task automatic wait_row_middle();
    do
      @(posedge core_clk);
    while (!(m_axis_tvalid && m_axis_tready && !m_axis_tlast));
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle(string what, int limit_cycles = 400000);
    int waited;
    waited = 0;
    while ((work_left() || out_lane_active >= 0) && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (work_left()) begin
      fail($sformatf("%s: traffic did not finish in %0d core cycles", what, limit_cycles));
      report_lanes();
    end
    core_cycles(64);
  endtask

  function automatic int total_due();
    int total;
    total = 0;
    for (int l = 0; l < Lanes; l++)
      total += agent[l].records_due();
    return total;
  endfunction

  function automatic rfl_column random_column(rfl_schema schema, int rows, rfl_shape shape, bit aligned = 0);
    rfl_column column;
    longint unsigned bases[4];
    for (int i = 0; i < 4; i++)
      bases[i] = aligned ? 0 : longint'(rng.range(0, 3000));
    column = new(schema, bases[0], bases[1], bases[2], bases[3]);
    column.fill_random(rng, rows, shape);
    return column;
  endfunction

  // Row groups of random size over the whole column, dealt to lanes
  task automatic deal_groups(rfl_column column, int schema_index, int min_rows, int max_rows, int empty_percent,
                             int lane = -1, int first_lane = 0);
    longint unsigned row;
    longint unsigned end_row;
    int rows;
    rfl_group g;
    row = column.level[0].base;
    end_row = row + longint'(column.level[0].lists());
    while (row < end_row) begin
      rows = rng.chance(empty_percent) ? 0 : int'(rng.range(min_rows, max_rows));
      if (row + longint'(rows) > end_row)
        rows = int'(end_row - row);
      g = new(column, schema_index, row, rows);
      agent[(lane >= 0) ? lane : int'(rng.range(first_lane, Lanes - 1))].add_group(g);
      row += longint'(rows);
    end
  endtask

  function automatic rfl_shape flat_shape(int leaves);
    rfl_shape shape;
    shape = new();
    shape.set(0, leaves, leaves);
    return shape;
  endfunction

  // Tests

  task automatic test_workload();
    rfl_schema schema;
    rfl_column column;
    rfl_group g;
    longint total;
    int figure;
    schema = new(1, 1, 8);
    write_schema(0, schema);
    column = new(schema, 0, 0, 0, 0);
    column.fill_random(rng, 2048, flat_shape(16));
    for (int i = 0; i < 32; i++) begin
      g = new(column, 0, 64 * i, 64);
      agent[i % Lanes].add_group(g);
    end
    total = 0;
    for (int l = 0; l < Lanes; l++)
      for (int i = 0; i < agent[l].groups.size(); i++)
        total += agent[l].groups[i].output_beats();
    figure_start_beat = beats_out + total / 8;
    figure_end_beat = beats_out + total * 7 / 8;
    wait_idle("workload");
    figure = int'((figure_end_beat - figure_start_beat) * 1000 / (figure_end_cycle - figure_start_cycle));
    note($sformatf("workload: %0d output beats, %0d in the window over %0d core cycles", total,
                   figure_end_beat - figure_start_beat, figure_end_cycle - figure_start_cycle));
    $display("FIGURE out_beats_per_kcycle %0d", figure);
    if (figure < ThroughputLimit)
      fail($sformatf("sustained workload gives %0d output beats per 1000 cycles, below %0d", figure,
                     ThroughputLimit));
  endtask

  // Random nested columns over the schema table
  rfl_schema table_schema[16];

  task automatic random_schemas(int first, int count);
    rfl_schema schema;
    int widths[4];
    for (int i = first; i < first + count; i++) begin
      for (int f = 0; f < 4; f++)
        widths[f] = 1 << rng.range(0, 3);
      schema = new(int'(rng.range(1, 3)), int'(rng.range(1, 4)), widths[0], widths[1], widths[2], widths[3]);
      if (i == 3) begin
        schema.levels = 1;
        schema.zero_levels_code = 1;
      end
      table_schema[i] = schema;
      write_schema(i, schema);
    end
  endtask

  function automatic rfl_shape nested_shape(int levels, int null_percent);
    rfl_shape shape;
    shape = new();
    for (int l = 0; l < 3; l++)
      shape.set(l, 0, (levels == 3) ? 3 : (levels == 2) ? 4 : 9, null_percent, 40);
    return shape;
  endfunction

  task automatic test_nested();
    rfl_column column;
    int index;
    ready_percent = 85;
    stream_pick = StreamRandom;
    lane_pick = PickRandom;

    // Two rounds, the second with new schemas in the other half of the table
    for (int round = 0; round < 2; round++) begin
      random_schemas(8 * round, 8);
      for (int c = 0; c < 24; c++) begin
        index = 8 * round + c % 8;
        column = random_column(table_schema[index], int'(rng.range(20, 70)),
                               nested_shape(table_schema[index].levels, (c % 3 == 0) ? 0 : 20));
        deal_groups(column, index, 1, 16, 15);
      end
      wait_idle("nested");
    end
  endtask

  task automatic test_window();
    rfl_schema schema;
    rfl_column column;
    rfl_group g;
    rfl_shape shape;

    // 200 leaves, then 300 leaves (oversize), then 509 and 510 four-byte leaves across the 2048-byte edge
    schema = new(1, 1, 8);
    write_schema(0, schema);
    column = new(schema, 100, 0, 0, 37);
    column.push_list(0, 3);
    column.push_list(0, 200);
    column.push_list(0, 5);
    column.push_list(0, 300);
    column.push_list(0, 16);
    column.push_list(0, 0);
    column.push_list(0, 130);
    column.fill_leaves(rng);
    g = new(column, 0, 100, 7);
    agent[0].add_group(g);

    schema = new(1, 1, 4);
    write_schema(1, schema);
    column = new(schema, 5, 0, 0, 1001);
    column.push_list(0, 509);
    column.push_list(0, 510);
    column.push_list(0, 2);
    column.fill_leaves(rng);
    g = new(column, 1, 5, 3);
    agent[1].add_group(g);

    // 300 child lists in one row
    schema = new(2, 1, 1);
    write_schema(2, schema);
    column = new(schema, 0, 77, 0, 13);
    column.push_list(0, 1);
    column.push_list(0, 300);
    column.push_list(0, 2);
    for (int i = 0; i < 303; i++)
      column.push_list(1, int'(rng.range(0, 3)), !rng.chance(10));
    column.fill_leaves(rng);
    g = new(column, 2, 0, 3);
    agent[2].add_group(g);

    // 33 and 40 four-field structs
    schema = new(1, 4, 8, 4, 2, 1);
    write_schema(3, schema);
    column = new(schema, 9, 0, 0, 3);
    column.push_list(0, 33);
    column.push_list(0, 40);
    column.push_list(0, 31);
    column.fill_leaves(rng);
    g = new(column, 3, 9, 3);
    agent[3 % Lanes].add_group(g);

    // The same shapes again behind each other on one lane
    schema = new(3, 2, 2, 8);
    write_schema(4, schema);
    shape = new();
    shape.set(0, 1, 2);
    shape.set(1, 100, 160);
    shape.set(2, 0, 3);
    column = random_column(schema, 3, shape);
    g = new(column, 4, column.level[0].base, 3);
    agent[1].add_group(g);

    // Groups of exactly 1024 rows, the row count with bit 10 alone set, of empty, one-leaf and null lists
    schema = new(1, 1, 2);
    write_schema(5, schema);
    shape = new();
    shape.set(0, 0, 1, 30);
    for (int l = 0; l < Lanes; l++) begin
      column = random_column(schema, 1024, shape);
      g = new(column, 5, column.level[0].base, 1024);
      agent[l].add_group(g);
    end
    lane_pick = PickRandom;
    wait_idle("window");
  endtask

  task automatic test_validity();
    rfl_schema schema;
    rfl_column column;
    rfl_shape shape;
    rfl_group g;
    longint unsigned row;
    stream_pick = StreamValidityFirst;
    ready_percent = 90;

    // Two levels: many small groups inside one validity block, then groups across blocks
    schema = new(2, 2, 4, 1);
    write_schema(0, schema);
    shape = new();
    shape.set(0, 0, 5, 30, 30);
    shape.set(1, 0, 3, 30, 30);
    column = random_column(schema, 600, shape);
    row = column.level[0].base;
    for (int i = 0; i < 12; i++) begin
      g = new(column, 0, row, 7);
      agent[i % 2].add_group(g);
      row += 7;
    end
    g = new(column, 0, row, 300);
    agent[2].add_group(g);
    row += 300;
    g = new(column, 0, row, 600 - 84 - 300);
    agent[3 % Lanes].add_group(g);

    // Three levels with nulls everywhere
    schema = new(3, 1, 2);
    write_schema(1, schema);
    shape = new();
    shape.set(0, 0, 4, 25, 50);
    shape.set(1, 0, 4, 25, 50);
    shape.set(2, 0, 4, 25, 50);
    column = random_column(schema, 160, shape);
    deal_groups(column, 1, 5, 40, 5);

    // Level-2 ranges over several validity blocks
    schema = new(3, 2, 1, 4);
    write_schema(2, schema);
    shape = new();
    shape.set(0, 1, 3, 10, 50);
    shape.set(1, 20, 60, 10, 50);
    shape.set(2, 0, 5, 20, 50);
    column = random_column(schema, 40, shape);
    deal_groups(column, 2, 4, 12, 0);
    wait_idle("validity");
  endtask

  task automatic test_burst();
    rfl_schema schema;
    rfl_column column;
    lane_pick = PickBurst;
    schema = new(1, 1, 8);
    write_schema(0, schema);
    column = random_column(schema, 600, flat_shape(16), 1);
    deal_groups(column, 0, 10, 30, 0);
    schema = new(2, 3, 8, 1, 2);
    write_schema(1, schema);
    column = random_column(schema, 300, nested_shape(2, 15));
    deal_groups(column, 1, 5, 20, 5);
    wait_idle("burst");
  endtask

  task automatic test_ready();
    rfl_schema schema;
    rfl_column column;
    schema = new(1, 1, 8);
    write_schema(0, schema);
    column = random_column(schema, 600, flat_shape(16), 1);
    deal_groups(column, 0, 10, 40, 0);
    schema = new(2, 2, 1, 8);
    write_schema(1, schema);
    column = random_column(schema, 300, nested_shape(2, 20));
    deal_groups(column, 1, 4, 20, 5);
    for (int phase = 0; total_due() > 0 && phase < 400; phase++) begin
      case (phase % 5)
        0: ready_percent = 50;
        1: ready_percent = 10;
        2: ready_percent = 95;
        3: ready_percent = 0;
        default: ready_percent = 70;
      endcase
      core_cycles(int'(rng.range(20, 300)));
    end
    ready_percent = 60;
    wait_idle("ready");
  endtask

  // Raise the alarm a given phase after an accepted beat
  task automatic droop_pulse(int cycle_offset, real phase, int high_cycles);
    wait_input_beat();
    core_cycles(cycle_offset);
    #(0.05 + phase);
    rfl_tb_pkg::sensor_alarm = 1;
    droop_events++;
    core_cycles(high_cycles);
    #(0.05 + phase / 2.0);
    rfl_tb_pkg::sensor_alarm = 0;
  endtask

  // A lone data beat for the lane, then the alarm right after the edge that took it. Nothing is ahead of the
  // beat, so it reaches the gearbox before the synchronised alarm blocks writes, and STATUS must show it.
  task automatic droop_gearbox_status(int lane);
    rfl_beat b;
    bit [31:0] status;
    int tries;
    for (int l = 0; l < Lanes; l++)
      agent[l].hold = 1;
    core_cycles(80);
    b = null;
    for (tries = 0; tries < 200; tries++) begin
      agent[lane].hold = 0;
      b = agent[lane].next_beat(stream_pick, rng);
      agent[lane].hold = 1;
      if (b == null) begin
        core_cycles(20);
        continue;
      end
      inject.push_back(b);
      wait_input_beat();
      if (b.window() >= 0)
        break;
      core_cycles(20);
    end
    if (b == null || b.window() < 0) begin
      fail($sformatf("bench: no data beat for lane %0d to hold in a droop stall", lane));
      return;
    end
    #(0.05);
    rfl_tb_pkg::sensor_alarm = 1;
    droop_events++;
    core_cycles(20);
    reg_read(RegStatus, status);
    if (!status[31] || !status[4 * lane + 2])
      fail($sformatf("STATUS 0x%08h in a droop stall with a beat of lane %0d in its gearbox, bits 31 and %0d expected",
                     status, lane, 4 * lane + 2));
    rfl_tb_pkg::sensor_alarm = 0;
    for (int l = 0; l < Lanes; l++)
      agent[l].hold = 0;
    core_cycles(100);
  endtask

  task automatic test_droop();
    rfl_schema schema;
    rfl_column column;
    bit [31:0] status;
    schema = new(1, 1, 8);
    write_schema(0, schema);
    column = random_column(schema, 1400, flat_shape(16), 1);
    deal_groups(column, 0, 40, 80, 0);
    core_cycles(300);

    // Per-lane stall bits
    for (int l = 0; l < Lanes; l++)
      droop_gearbox_status(l);

    // Each phase of a beat and of a leaf write
    for (int k = 0; k < 24; k++) begin
      droop_pulse(k % 4, (core_period - 0.1) * real'(k % 12) / 12.0, int'(rng.range(30, 160)));
      core_cycles(int'(rng.range(40, 200)));
    end

    // A gap shorter than the release count keeps the stall
    droop_pulse(1, 0.3, 60);
    core_cycles(8);
    rfl_tb_pkg::sensor_alarm = 1;
    core_cycles(40);
    reg_read(RegStatus, status);
    if (!status[31])
      fail($sformatf("STATUS 0x%08h during a droop stall, bit 31 clear", status));
    rfl_tb_pkg::sensor_alarm = 0;
    core_cycles(200);

    // Through a core reset with the alarm held high
    rfl_tb_pkg::sensor_alarm = 1;
    droop_events++;
    core_cycles(20);
    core_reset_pulse(ResetMinimum);
    core_cycles(60);
    rfl_tb_pkg::sensor_alarm = 0;
    restore_schema();
    core_cycles(100);

    // A core reset alone also starts stalled
    core_reset_pulse(ResetMinimum);
    restore_schema();
    wait_idle("droop");

    // A stall with every gearbox empty sets bit 31 alone
    rfl_tb_pkg::sensor_alarm = 1;
    droop_events++;
    core_cycles(30);
    reg_read(RegStatus, status);
    if (status != 32'h8000_0000)
      fail($sformatf("STATUS 0x%08h in a droop stall at idle, expected 0x80000000", status));
    rfl_tb_pkg::sensor_alarm = 0;
    core_cycles(40);
    reg_read(RegStatus, status);
    if (status != 0)
      fail($sformatf("STATUS 0x%08h at idle after the droop test, expected 0", status));
  endtask

  // Traffic mix for the reset runs. Schema 0 keeps its reset value, so lane 0 can take a header in the first
  // ready cycle after a core reset, before the other entries are written again.
  task automatic reset_traffic(int rows);
    rfl_schema schema;
    rfl_column column;
    rfl_shape shape;
    schema = new(1, 1, 1);
    schema.zero_levels_code = 1;
    write_schema(0, schema);
    shape = new();
    shape.set(0, 30, 120, 10);
    column = random_column(schema, rows, shape);
    deal_groups(column, 0, 5, 25, 5, 0);
    schema = new(1, 1, 8);
    write_schema(1, schema);
    column = random_column(schema, rows, flat_shape(16), 1);
    deal_groups(column, 1, 10, 30, 0, -1, 1);
    schema = new(2, 2, 4, 2);
    write_schema(2, schema);
    column = random_column(schema, rows / 2, nested_shape(2, 15));
    deal_groups(column, 2, 5, 20, 5, -1, 1);
  endtask

  task automatic check_counters(string what);
    for (int l = 0; l < Lanes; l++) begin
      reg_expect(RegRows + 4 * l, 32'(agent[l].rows_received), $sformatf("%s: ROWS of lane %0d", what, l));
      reg_expect(RegGroups + 4 * l, 32'(agent[l].groups_completed), $sformatf("%s: GROUPS of lane %0d", what, l));
    end
  endtask

  task automatic test_reset_core();
    rfl_ring_request request;
    rfl_ring_request during;
    bit [31:0] value;
    reset_traffic(400);
    ready_percent = 70;
    core_cycles(400);

    // Every cycle of an output row, every phase of the core clock
    for (int k = 0; k < 12; k++) begin
      wait_row_middle();
      core_cycles(k % 4);
      core_reset_pulse(ResetMinimum + ((k % 4 == 3) ? real'(rng.range(0, 200)) : 0.0));
      restore_schema();
      core_cycles(int'(rng.range(100, 600)));
    end

    // Every cycle of an input beat
    for (int k = 0; k < 4; k++) begin
      wait_input_beat();
      core_cycles(k);
      core_reset_pulse(ResetMinimum);
      restore_schema();
      core_cycles(300);
    end

    // Each phase of the register bridge handshake; a cleared write must not land after the reset
    for (int k = 0; k < 14; k++) begin
      request = new(1, RegSchema + 9, 32'hA5A0_0000 | 32'(k), 0);
      ring_send(request);
      wait_sent(request);
      #(RingPeriod * 0.6 + 4.1 * real'(k));
      fork
        core_reset_pulse(ResetMinimum + 60.0);
        begin
          #(CoreStateDelay + 12.0);
          ring_access(0, RegStatus, 0, during);
        end
      join
      ring_wait(request);
      if (during.reply != ReplyError || during.reply_data != 32'(ErrorReset))
        fail($sformatf("access during the core reset answered %s data 0x%08h, expected the reset error",
                       during.reply.name(), during.reply_data));
      restore_schema();
      reg_expect(RegSchema + 9, 0, $sformatf("schema entry written %0.1f ns before a core reset", 4.1 * real'(k)));
      core_cycles(100);
    end

    wait_idle("reset_core");
    check_counters("after the last core reset");
    reg_read(RegStatus, value);
    if (value != 0)
      fail($sformatf("STATUS 0x%08h at idle, expected 0", value));
  endtask

  task automatic test_reset_domains();
    rfl_ring_request request;
    rfl_ring_request first;
    bit [31:0] value;
    int temp;
    reset_traffic(300);
    ready_percent = 85;
    set_sensor(10'h155, 8'h3C);
    core_cycles(300);

    // Ring reset in every phase of a bridge access and of a frame
    for (int k = 0; k < 16; k++) begin
      request = new(k % 2, RegSchema + 10, 32'h0000_0A00 | 32'(k), 0);
      ring_send(request);
      wait_sent(request);
      #(1.3 + 2.7 * real'(k));
      ring_reset_now(ResetMinimum + ((k % 5 == 4) ? 40.0 : 0.0));
      first = new(0, RegSchema + 11, 0, 0);
      ring_send(first);
      ring_wait(first);
      reg_write(RegSchema + 11, 32'(k) * 32'h0000_0111);
      reg_expect(RegSchema + 11, 32'(k) * 32'h0000_0111, "after a ring reset");
      reg_read(RegSchema + 10, value);
      if (value != 0 && value[11:8] != 4'hA)
        fail($sformatf("schema entry 10 reads 0x%08h after a ring reset during its write", value));
      core_cycles(int'(rng.range(50, 300)));
    end
    core_cycles(300);
    check_sensor("after ring resets");

    // Frames keep coming through the ring reset, so the release falls inside a frame
    reg_write(RegSchema + 14, 32'h0000_0ABC);
    ring_run_through = 1;
    ring_decoy = 1;
    for (int k = 0; k < 6; k++) begin
      ring_reset_pulse(ResetMinimum + 3.0 * real'(k));
      repeat (20) @(posedge ring_clk);
      reg_expect(RegSchema + 11, 32'h0000_0FFF, "after a ring reset inside a frame");
    end
    ring_decoy = 0;
    ring_run_through = 0;
    reg_expect(RegSchema + 14, 32'h0000_0ABC, "schema entry 14 after decoy frames across ring resets");

    // Ref reset alone, in each phase of the sensor hold period
    for (int k = 0; k < 8; k++) begin
      temp = int'(rng.range(0, 1023));
      #(1.7 + 5.3 * real'(k));
      fork
        ref_reset_pulse(ResetMinimum + 120.0);
        begin
          #(20.0);
          set_sensor(temp, int'(rng.range(0, 255)));
          #(20.0);
          reg_read(RegSensor, value);
          if (!value[31])
            fail($sformatf("SENSOR 0x%08h during a ref reset lost its arrived bit", value));
        end
      join
      #(200.0);
      check_sensor("after a ref reset");
    end

    // Ring reset while the sensor side is held in reset: nothing has arrived since
    fork
      ref_reset_pulse(600.0);
      begin
        #(150.0);
        ring_reset_pulse(ResetMinimum);
        #(200.0);
        reg_read(RegSensor, value);
        if (value[31])
          fail($sformatf("SENSOR 0x%08h after a ring reset with the sensor side in reset, arrived bit set",
                         value));
      end
    join
    #(200.0);
    check_sensor("after ring and ref resets");
    wait_idle("reset_domains");
  endtask

  task automatic test_reset_all();
    bit [31:0] value;
    rfl_ring_request request;
    reset_traffic(300);
    ready_percent = 80;
    ring_noise_percent = 30;
    set_sensor(10'h2A7, 8'h81);
    for (int k = 0; k < 5; k++) begin
      core_cycles(int'(rng.range(200, 2000)));
      if (k % 2 == 0)
        wait_row_middle();
      if (k % 2 == 1) begin
        request = new(0, RegStatus + k, 0, 0);
        ring_send(request);
      end
      set_sensor(int'(rng.range(0, 1023)), int'(rng.range(0, 255)));
      all_reset_pulse(ResetMinimum, (k == 0) ? 0.0 : 6.0);
      restore_schema();
      #(250.0);
      check_sensor("after all resets");
    end

    // Test mode with scan_en low: the pins bypass the synchronisers. The core pin falls while a beat waits on the
    // output.
    do begin
      @(posedge core_clk);
      #(0.3);
    end while (!m_axis_tvalid);
    test_mode = 1;
    ring_rst_n = 0;
    ref_rst_n = 0;
    fork
      begin
        #(0.2);
        core_reset_fall();
        #(PinSettle);
        check_core_pin_fall(1'b1, 1'b1);
      end
      begin
        #(PinSettle);
        if (ring_out_valid)
          fail("test mode: ring_out_valid high right after ring_rst_n fell");
      end
    join
    #(ResetMinimum);

    // Ring and ref pins rise in test mode, so their domains leave reset at once, and the ring serves SENSOR with
    // the core still held
    ring_rst_n = 1;
    ref_rst_n = 1;
    ring_tolerate_until = ring_cycle + 8;
    #(250.0);
    check_sensor("in test mode after the ring and ref pins rose");

    // The core pin rises as test_mode drops, so its release runs through the synchroniser as usual
    test_mode = 0;
    core_rst_n = 1;
    core_rise_time = $realtime;
    all_reset_pulse(ResetMinimum, 6.0);
    restore_schema();
    #(250.0);
    check_sensor("after the test mode reset");

    ring_noise_percent = 0;
    wait_idle("reset_all");
    check_counters("after the last reset of all domains");
    reg_read(RegStatus, value);
    if (value != 0)
      fail($sformatf("STATUS 0x%08h at idle, expected 0", value));
  endtask

  task automatic test_ring();
    rfl_ring_request request;
    rfl_ring_request second;
    rfl_ring_frame frame;
    rfl_schema schema;
    rfl_column column;
    rfl_group g;
    bit [31:0] values[16];
    bit [31:0] value;
    int rows_before;
    int rows_after;

    // Schema table with traffic for other nodes around every access
    ring_noise_percent = 60;
    for (int i = 0; i < 16; i++) begin
      values[i] = 32'(rng.next());
      reg_write(RegSchema + i, values[i]);
    end
    begin
      string wrong;
      wrong = "";
      for (int i = 0; i < 16; i++) begin
        reg_read(RegSchema + i, value);
        if (value != values[i])
          wrong = {wrong, $sformatf(" %0d:0x%08h/0x%08h", i, value, values[i])};
      end
      if (wrong != "")
        fail($sformatf("SCHEMA read back differs from the 32-bit value written (entry:read/written):%s", wrong));
    end

    // Unmapped addresses in the core and in the node
    reg_write('h011, 32'hFFFF_FFFF);
    reg_expect('h011, 0, "unmapped core register");
    reg_expect('h030, 0, "unmapped core register");
    reg_expect('h0FF, 0, "unmapped core register");
    ring_access(1, 'h1FF, 32'h1234_5678, request);
    if (request.reply != ReplyResponse)
      fail($sformatf("write to 0x1FF answered %s", request.reply.name()));
    ring_access(0, 'h1FF, 0, request);
    if (request.reply != ReplyResponse || request.reply_data != 0)
      fail($sformatf("read of 0x1FF answered %s 0x%08h, expected a response of 0", request.reply.name(),
                     request.reply_data));
    ring_access(0, 'h101, 0, request);

    // Hop counts
    ring_access(0, RegSchema + 2, 0, request, 15);
    if (request.reply != ReplyLost)
      fail("request with hop 15 was answered by the node");
    ring_access(0, RegSchema + 2, 0, request, 1);
    for (int h = 0; h < 16; h++) begin
      frame = new(frame_head(FrameResponse, h, h % 2, h * 31), 32'(rng.next()));
      ring_queue.push_back(frame);
      frame = new(frame_head(FrameError, h, h % 2, h * 17), 32'(rng.next()));
      ring_queue.push_back(frame);
    end

    // Sensor codes
    set_sensor(10'h3A5, 8'h5E);
    #(200.0);
    check_sensor("sensor read");
    set_sensor(10'h05A, 8'hC3);
    #(200.0);
    check_sensor("sensor read after a change");

    // Busy answer: a second access right behind the first
    ring_noise_percent = 0;
    request = new(0, RegSchema + 5, 0, 0);
    second = new(0, RegSchema + 6, 0, 0);
    ring_send(request);
    ring_send(second);
    ring_wait(request);
    ring_wait(second);
    if (request.reply != ReplyResponse || request.reply_data != values[5])
      fail($sformatf("first of two accesses answered %s 0x%08h", request.reply.name(), request.reply_data));
    if (second.reply != ReplyError || second.reply_data != 32'(ErrorBusy))
      fail($sformatf("second access behind an outstanding one answered %s 0x%08h, expected busy",
                     second.reply.name(), second.reply_data));

    // Response slot: broken frames behind a read move the next empty frame to enter one edge before the
    // response is due, and then exactly when it is due
    for (int shift = 0; shift < 2; shift++) begin
      request = new(0, RegSchema + 5, 0, 0);
      ring_send(request);
      if (shift == 1) begin
        frame = new(frame_head(FrameEmpty, 0, 0, 0), 32'(rng.next()));
        frame.cut_at = 1;
        frame.restart = 1;
        ring_queue.push_back(frame);
      end
      frame = new(frame_head(FrameEmpty, 0, 0, 0), 32'(rng.next()));
      frame.cut_at = 2;
      frame.restart = 1;
      ring_queue.push_back(frame);
      ring_wait(request);
      if (request.reply != ReplyResponse || request.reply_data != values[5])
        fail($sformatf("read with its response slot moved by %0d answered %s 0x%08h, expected 0x%08h", shift + 5,
                       request.reply.name(), request.reply_data, values[5]));
    end

    // Broken frames: valid falls, and a start recurs with a good frame behind it
    frame = new(frame_head(FrameRequest, 0, 1, RegSchema + 12), 32'hDEAD_0001);
    frame.cut_at = 1;
    ring_queue.push_back(frame);
    frame = new(frame_head(FrameRequest, 0, 1, RegSchema + 12), 32'hDEAD_0002);
    frame.cut_at = 2;
    ring_queue.push_back(frame);
    frame = new(frame_head(FrameRequest, 0, 1, RegSchema + 12), 32'hDEAD_0003);
    frame.cut_at = 2;
    frame.restart = 1;
    ring_queue.push_back(frame);
    request = new(0, RegSchema + 13, 0, 0);
    ring_send(request);
    ring_wait(request);
    if (request.reply != ReplyResponse || request.reply_data != values[13])
      fail($sformatf("read right behind a broken frame answered %s 0x%08h, expected 0x%08h", request.reply.name(),
                     request.reply_data, values[13]));
    reg_expect(RegSchema + 12, values[12], "schema entry after broken write frames");

    // Counters after traffic, then cleared
    ring_noise_percent = 40;
    schema = new(1, 1, 8);
    write_schema(0, schema);
    schema = new(2, 2, 2, 4);
    write_schema(1, schema);
    column = random_column(schema, 200, nested_shape(2, 10));
    deal_groups(column, 1, 10, 30, 0);
    wait_idle("ring counters");
    check_counters("after traffic");
    reg_expect(RegStatus, 0, "STATUS at idle");
    for (int l = 0; l < Lanes; l++) begin
      reg_write(RegRows + 4 * l, 32'(rng.next()));
      reg_write(RegGroups + 4 * l, 0);
      reg_write(RegErrors + 4 * l, 1);
    end
    for (int l = 0; l < Lanes; l++) begin
      reg_expect(RegRows + 4 * l, 0, "ROWS after a write");
      reg_expect(RegGroups + 4 * l, 0, "GROUPS after a write");
      reg_expect(RegErrors + 4 * l, 0, "ERRORS after a write");
      agent[l].rows_received = 0;
      agent[l].groups_completed = 0;
    end

    // Clear while rows leave: the count is bounded by the rows before and after the write
    column = random_column(schema, 160, nested_shape(2, 10));
    deal_groups(column, 1, 10, 30, 0, 2);
    core_cycles(400);
    rows_before = agent[2].rows_received;
    reg_write(RegRows + 8, 0);
    rows_after = agent[2].rows_received;
    wait_idle("ring counter clear");
    reg_read(RegRows + 8, value);
    if (value > 32'(agent[2].rows_received - rows_before) || value < 32'(agent[2].rows_received - rows_after))
      fail($sformatf("ROWS of lane 2 reads %0d after a clear in traffic, expected %0d to %0d", value,
                     agent[2].rows_received - rows_after, agent[2].rows_received - rows_before));

    // Group active and header pending
    // The output is held, so the walk stops once the lane's row queue is full, with the first group's eight
    // rows still unfinished. Their 32 leaf beats fit the leaf window, so the next header follows legally.
    schema = new(1, 1, 8);
    write_schema(6, schema);
    column = random_column(schema, 16, flat_shape(16));
    g = new(column, 6, column.level[0].base, 8);
    agent[0].add_group(g);
    g = new(column, 6, column.level[0].base + 8, 8);
    agent[0].add_group(g);
    ready_percent = 0;
    while (agent[0].header_next < agent[0].groups.size())
      @(posedge core_clk);
    core_cycles(50);
    reg_read(RegStatus, value);
    if (value[0] != 1 || value[1] != 1)
      fail($sformatf("STATUS 0x%08h with lane 0 active and a header pending, bits 0 and 1 expected", value));
    ready_percent = 100;
    wait_idle("ring status");

    // Schema writes racing a header, released at every core cycle from the start of the write frame on. Each group
    // must come out whole under one entry value. A header taken before the frame is complete keeps the old value,
    // and one sent after the response takes the new value.
    begin
      rfl_schema earlier;
      rfl_schema later;
      rfl_shape shape;
      int taken[2];
      earlier = new(1, 1, 8);
      later = new(1, 1, 4);
      shape = new();
      shape.set(0, 1, 3);
      column = random_column(earlier, 4 * 65, shape);
      taken = '{0, 0};
      for (int k = 0; k <= 64; k++) begin
        write_schema(7, earlier);
        g = new(column, 7, column.level[0].base + 4 * k, 4);
        g.race(later);
        agent[0].hold = 1;
        agent[0].add_group(g);
        request = new(1, RegSchema + 7, later.entry(), 0);
        ring_send(request);
        wait_sent(request);
        if (k < 64)
          core_cycles(k);
        else
          ring_wait(request);
        agent[0].hold = 0;
        ring_wait(request);
        schema_value[7] = later.entry();
        wait_idle("schema race", 20000);
        taken[g.took_racing]++;
        if (k <= 4 && g.took_racing)
          fail($sformatf("group released %0d core cycles into a schema write frame read the new entry", k));
        if (k == 64 && !g.took_racing)
          fail("group sent after a schema write was answered read the old entry");
      end
      note($sformatf("schema race: %0d groups read the old entry, %0d the new one", taken[0], taken[1]));
    end

    // A header whose lane reads the entry at the edge of the schema write, one edge before and one after. The
    // lane must read the old value up to the write's own edge and the new value after it.
    begin
      rfl_schema earlier;
      rfl_schema later;
      rfl_shape shape;
      longint access;
      earlier = new(1, 1, 8);
      later = new(1, 1, 4);
      shape = new();
      shape.set(0, 1, 3);
      column = random_column(earlier, 12, shape);
      for (int offset = -1; offset <= 1; offset++) begin
        access = -1;
        for (int attempt = 0; attempt < 6 && access < 0; attempt++) begin
          write_schema(7, earlier);
          request = new(1, RegSchema + 7, later.entry(), 0);
          ring_send(request);
          wait_sent(request);
          access = access_edge(request);
          if (access < 0)
            ring_wait(request);
        end
        if (access < 0) begin
          fail("bench: no schema write away from a core edge in six tries");
          continue;
        end
        g = new(column, 7, column.level[0].base + longint'(4 * (offset + 1)), 4);
        g.race(later);
        agent[0].add_group(g);
        place_beat(agent[0].take_header(), access + offset);
        ring_wait(request);
        schema_value[7] = later.entry();
        wait_idle("schema write at the header's edge", 20000);
        note($sformatf("schema write at core edge %0d, lane read at edge %0d: %s value", access, access + offset,
                       g.took_racing ? "new" : "old"));
        if (g.took_racing != (offset > 0))
          fail($sformatf("lane read its schema entry %0d core edges after the write's edge and used the %s value",
                         offset, g.took_racing ? "new" : "old"));
      end
    end

    // Clearing write to ERRORS of lane 1 at the edge of a protocol error increment, one edge before and one
    // after. The count holds 1 when both meet, and the clear wins only over an earlier increment.
    begin
      longint access;
      rfl_beat b;
      for (int offset = -1; offset <= 1; offset++) begin
        access = -1;
        for (int attempt = 0; attempt < 6 && access < 0; attempt++) begin
          for (int i = 0; i < 2; i++) begin
            b = new(KindLeaves, 0, {8{32'hBAD0_0100 | 32'(i)}});
            b.lane = 1;
            inject.push_back(b);
          end
          core_cycles(20);
          request = new(1, RegErrors + 4, 32'(rng.next()), 0);
          ring_send(request);
          wait_sent(request);
          access = access_edge(request);
          if (access < 0)
            ring_wait(request);
        end
        if (access < 0) begin
          fail("bench: no counter clear away from a core edge in six tries");
          continue;
        end
        b = new(KindLeaves, 0, {8{32'hBAD0_0200}});
        b.lane = 1;
        place_beat(b, access + offset);
        ring_wait(request);
        if (request.reply != ReplyResponse)
          fail($sformatf("clearing write to ERRORS answered %s", request.reply.name()));
        core_cycles(10);
        note($sformatf("ERRORS clear at core edge %0d, protocol error counted at edge %0d", access, access + offset));
        reg_expect(RegErrors + 4, (offset < 0) ? 0 : 32'h0001_0000,
                   $sformatf("ERRORS of lane 1, protocol error counted %0d core edges from its clearing write", offset));
      end
      reg_write(RegErrors + 4, 0);
      reg_expect(RegErrors + 4, 0, "ERRORS of lane 1 after the counter races");
    end

    // Error answer during a core reset
    fork
      core_reset_pulse(300.0);
      begin
        #(100.0);
        ring_access(0, RegStatus, 0, request);
        if (request.reply != ReplyError || request.reply_data != 32'(ErrorReset))
          fail($sformatf("access during a core reset answered %s 0x%08h, expected the reset error",
                         request.reply.name(), request.reply_data));
        check_sensor("sensor read during a core reset");
      end
    join
    restore_schema();
    reg_expect(RegRows, 0, "ROWS after a core reset");
    ring_noise_percent = 0;
  endtask

  // Three groups on one lane, the middle one with an offset that the walker must read corrupted
  task automatic errors_parity(int lane, rfl_schema schema, int index, int level, longint unsigned base);
    rfl_column column;
    rfl_group g[3];
    rfl_shape shape;
    longint unsigned row;
    longint unsigned bad;
    int unsigned value;
    shape = new();
    shape.set(0, 1, 6);
    shape.set(1, 1, 4);
    shape.set(2, 1, 3);
    column = new(schema, 40, base, base * 2, base * 3);
    column.fill_random(rng, 60, shape);
    row = 40;
    for (int i = 0; i < 3; i++) begin
      g[i] = new(column, index, row, 20);
      row += 20;
    end

    // End entry of a list in the middle of the second group
    bad = (level == 0) ? g[1].first_row + 9 : column.level[0].entry(g[1].first_row + 6) + 1;
    if (level == 2)
      bad = column.level[1].entry(bad - 1) + 1;
    value = column.level[level].entry(bad);
    column.mark_bad(level, bad);
    g[1].expect_records();
    if (g[1].offset_word_uses(value) != 1)
      fail($sformatf("bench: corrupted offset value %0d used %0d times", value, g[1].offset_word_uses(value)));
    rfl_tb_pkg::corrupt_offset = longint'(value);
    for (int i = 0; i < 3; i++)
      agent[lane].add_group(g[i]);
    wait_idle("parity error");
    rfl_tb_pkg::corrupt_offset = -1;
  endtask

  // Two groups on one lane; in the second, the end entry of a list at the given level drops below its start
  task automatic errors_order(int lane, rfl_schema schema, int index, int level, longint unsigned base);
    rfl_column column;
    rfl_shape shape;
    rfl_group g;
    longint unsigned list;
    shape = new();
    shape.set(0, 1, 4);
    shape.set(1, 1, 3);
    shape.set(2, 1, 3);
    column = new(schema, 300, base, base * 2, base * 3);
    column.fill_random(rng, 30, shape);
    list = 315;
    for (int l = 0; l < level; l++)
      list = column.level[l].entry(list);
    column.level[level].set_entry(list + 1, column.level[level].entry(list) - 1);
    g = new(column, index, 300, 10);
    agent[lane].add_group(g);
    g = new(column, index, 310, 20);
    agent[lane].add_group(g);
  endtask

  // One-row groups whose level-0 entries fall, so every group ends in an offset error at its first row
  task automatic errors_many(int lane, int groups, longint unsigned first_row);
    rfl_schema schema;
    rfl_column column;
    rfl_group g;
    schema = new(1, 1, 8);
    column = new(schema, first_row, 0, 0, 0);
    for (int i = 0; i < groups; i++)
      column.push_list(0, 0);
    for (int i = 0; i <= groups; i++)
      column.level[0].set_entry(first_row + longint'(i), 32'(400 - i));
    column.fill_leaves(rng);
    for (int i = 0; i < groups; i++) begin
      g = new(column, 0, first_row + longint'(i), 1);
      agent[lane].add_group(g);
    end
  endtask

  // Every counter of every lane cleared on its own, with all the others read back unchanged
  task automatic counter_clears(int protocol[Lanes]);
    bit [31:0] expected[Lanes][4];
    bit [31:0] value;
    string wrong;
    for (int l = 0; l < Lanes; l++) begin
      expected[l][0] = 32'(agent[l].rows_received);
      expected[l][1] = 32'(agent[l].groups_completed);
      expected[l][2] = {16'(protocol[l]), 16'(agent[l].offset_errors)};
      expected[l][3] = 32'(agent[l].abort_row);
      for (int k = 0; k < 4; k++)
        if (expected[l][k] == 0)
          fail($sformatf("bench: register 0x%03h of lane %0d is 0 before the clear test", RegRows + k, l));
    end
    for (int step = -1; step < 4 * Lanes; step++) begin
      if (step >= 0) begin
        reg_write(RegRows + step, 32'(rng.next()));
        if (step % 4 != 3)
          expected[step / 4][step % 4] = 0;
      end
      wrong = "";
      for (int l = 0; l < Lanes; l++)
        for (int k = 0; k < 4; k++) begin
          reg_read(RegRows + 4 * l + k, value);
          if (value != expected[l][k])
            wrong = {wrong, $sformatf(" 0x%03h:0x%08h/0x%08h", RegRows + 4 * l + k, value, expected[l][k])};
        end
      if (wrong != "")
        fail($sformatf("%s, lane counters (address:read/expected):%s", (step < 0) ? "before the clears" :
                       $sformatf("after a write to 0x%03h", RegRows + step), wrong));
    end
    for (int l = 0; l < Lanes; l++) begin
      agent[l].rows_received = 0;
      agent[l].groups_completed = 0;
      agent[l].offset_errors = 0;
    end
  endtask

  // Both leaf regions of a two-field group fill while its offsets are held back, and the first row's end
  // entry lies below its start. The abandoned group credits both regions at once, so their credits must
  // alternate on the port.
  task automatic errors_credit_turns(int lane, rfl_schema schema, int index);
    rfl_column column;
    rfl_group g;
    int turns[$];
    column = new(schema, 500, 0, 0, 1000);
    column.push_list(0, 3);
    column.push_list(0, 200);
    column.fill_leaves(rng);
    column.level[0].set_entry(501, 997);
    g = new(column, index, 500, 2);
    agent[lane].add_group(g);
    agent[lane].stream_hold[0] = 1;
    wait_started(lane, agent[lane].groups.size());
    while (agent[lane].credit[3] != 0 || agent[lane].credit[4] != 0)
      @(posedge core_clk);
    core_cycles(100);
    credit_log.delete();
    credit_watch = lane;
    agent[lane].stream_hold[0] = 0;
    wait_idle("credit turns");
    credit_watch = -1;
    foreach (credit_log[i])
      if (credit_log[i] == 3 || credit_log[i] == 4)
        turns.push_back(credit_log[i]);
    if (turns.size() < 32)
      fail($sformatf("lane %0d returned %0d leaf credits after abandoning a group with both regions full", lane,
                     turns.size()));
    note($sformatf("lane %0d: %0d leaf credits after the abandoned group, the first 32 checked for turns", lane,
                   turns.size()));
    for (int i = 1; i < 32 && i < turns.size(); i++)
      if (turns[i] == turns[i - 1]) begin
        fail($sformatf("lane %0d returned window %0d twice in a row with both leaf regions due (credit %0d)", lane,
                       turns[i], i));
        break;
      end
  endtask

  // Groups that the walk abandons while leaf beats keep coming, on one level with two 1-byte fields, blocks of
  // ten groups on every lane. Row 0 holds n leaves, row 1 ends k entries below its start, and each field's
  // leaf stream runs AbandonLeaves elements. Both leaf regions fill while the level-0 beats are held back. The
  // bench then places the level-0 beats 0 to 9 edges after a mark on a tenth edge, and leaf beats on every
  // fifth edge as credits allow, so that the lane's input path is empty whenever a leaf beat arrives. A block
  // runs one draw of n, k and the first leaf with the ten delays, which moves the walk's end through every
  // phase of the leaf beats. Once the offset error record has arrived, the rest of field 0 goes in, then the
  // rest of field 1, and the next header waits until the checks below are done.
  //
  // Turns: the group was abandoned before its record left, so from then on the credits of every beat in its
  // windows were due, and the codes of a lane take turns (Dolina-RFL interface, Windows and credits). While
  // the rest of one field goes in and until its credits are back, the other field sends nothing, so a credit
  // that the other window owes is due: the field's own window may come at most AbandonRun times in a row
  // while the other owes one. The run allows for credits already on their way to the port at the abandon.
  //
  // Return: after the last data beat the credits leave one a cycle, so the agent must hold every credit of
  // the lane again within 64 core cycles plus the credits then due.
  //
  // Reach: the group's level-0 offset beat holds entries of rows that are never walked, so its credit comes
  // with the abandon, as the group's first window-0 credit. A leaf beat that transferred AbandonReach edges
  // before that credit was seen arrived in the cycle of the walk's end. The distance is this design's
  // pipeline from the judgement of a beat to the credit port, not a rule of the interface, so a lane on
  // which no group gets such a beat fails the step as not having reached the case.
  localparam int AbandonDelays = 10;
  localparam int AbandonGap = 5;
  localparam int AbandonRun = 3;
  localparam int AbandonLeaves = 160;
  localparam int AbandonReach = 4;

  task automatic errors_abandon_credits(rfl_schema schema, int index, int blocks);
    rfl_column column;
    rfl_group g;
    rfl_beat b;
    rfl_beat paced[$];
    longint paced_due[$];
    longint unsigned row;
    longint unsigned base;
    longint mark;
    longint due;
    longint offset_credit;
    int n;
    int k;
    int field;
    int first;
    int own;
    int other;
    int owed;
    int run;
    int worst;
    int waited;
    int limit;
    int credits_due;
    int groups_run;
    int groups_reached;
    int groups_late;
    int groups_turns;
    bit full;
    string what;
    string problem;
    for (int lane = 0; lane < Lanes; lane++) begin
      groups_run = 0;
      groups_reached = 0;
      groups_late = 0;
      groups_turns = 0;
      gather_begin($sformatf("lane %0d, credits of groups abandoned while leaf beats come", lane));
      for (int group = 0; group < blocks * AbandonDelays; group++) begin
        if (group % AbandonDelays == 0) begin
          n = int'(rng.range(16, 44));
          k = int'(rng.range(1, 8));
          base = longint'(rng.range(0, 3000));
        end
        row = 640000 + 1000 * longint'(lane) + 8 * longint'(group);
        column = new(schema, row, 0, 0, base);
        column.push_list(0, 32'(n));
        column.push_list(0, 0);
        column.level[0].set_entry(row + 2, 32'(base) + 32'(n - k));
        column.push_list(0, 32'(AbandonLeaves - n + k));
        column.fill_leaves(rng);
        g = new(column, index, row, 3);
        what = $sformatf("lane %0d, group at row %0d (n %0d, k %0d, level 0 at delay %0d)", lane, row, n, k,
                         group % AbandonDelays);
        if (g.records.size() != 2 || g.records[1].flags != FlagOffsetError)
          fail($sformatf("bench: %s: the model gives %0d records, not a row and an offset error at row 1", what,
                         g.records.size()));

        // Both leaf regions fill with the level-0 beats held back
        for (int s = 0; s < 7; s++)
          agent[lane].stream_hold[s] = (s != 3 && s != 4);
        agent[lane].add_group(g);
        wait_started(lane, agent[lane].groups.size());
        waited = 0;
        while ((agent[lane].credit[3] != 0 || agent[lane].credit[4] != 0 || beat_waiting) && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
        agent[lane].stream_hold[3] = 1;
        agent[lane].stream_hold[4] = 1;
        if (agent[lane].credit[3] != 0 || agent[lane].credit[4] != 0) begin
          fail($sformatf("bench: %s: leaf regions not full in 2000 core cycles", what));
          break;
        end

        // Level 0 after its delay and leaf beats on every fifth edge, placed by the bench, until the offset
        // error record has arrived. The lane has written every leaf beat by the mark, since at most four wait
        // in its input path, four cycles each, and the first beat placed can reach edge mark + 3.
        core_cycles(16);
        while (core_cycle % AbandonDelays != 0)
          @(posedge core_clk);
        mark = core_cycle + 3 + group % AbandonDelays;
        paced.delete();
        paced_due.delete();
        field = 0;
        credit_log.delete();
        credit_edges.delete();
        credit_watch = lane;
        transfer_log_start();
        waited = 0;
        while ((!agent[lane].all_received() || placed.size() != 0 || beat_waiting) && waited < 4000) begin
          @(posedge core_clk);
          waited++;
          due = core_cycle + 2;
          b = null;
          if (!agent[lane].all_received() && due >= mark && agent[lane].stream[0].size() != 0) begin
            b = agent[lane].take_beat(0);
          end else if (!agent[lane].all_received() && due % AbandonGap == 0) begin
            for (int i = 0; i < 2 && b == null; i++) begin
              if (agent[lane].stream[3 + field].size() != 0 && agent[lane].credit[3 + field] > 0)
                b = agent[lane].take_beat(3 + field);
              field = 1 - field;
            end
          end
          if (b != null) begin
            place_at(b, due);
            paced.push_back(b);
            paced_due.push_back(due);
          end
        end
        transfer_logging = 0;
        if (!agent[lane].all_received()) begin
          credit_watch = -1;
          fail($sformatf("%s: no offset error record in 4000 core cycles (%0d records due)", what,
                         agent[lane].records_due()));
          clear_hung_lanes();
          break;
        end
        foreach (paced[i])
          if (transfer_edge(paced[i]) != paced_due[i]) begin
            fail($sformatf("bench: %s: beat placed for edge %0d transferred at edge %0d", what, paced_due[i],
                           transfer_edge(paced[i])));
            break;
          end

        // The rest of field 0, then of field 1. After each field's last beat the bench waits for its window's
        // credits, and after field 1 for every credit of the lane, within 64 core cycles plus the credits then
        // due. The turns of the two leaf windows are judged over each field's span of the credit port.
        for (int f = 0; f < 2; f++) begin
          own = 3 + f;
          other = 4 - f;
          first = credit_log.size();
          agent[lane].stream_hold[own] = 0;
          waited = 0;
          while ((agent[lane].stream[own].size() != 0 || beat_waiting) && waited < 4000) begin
            @(posedge core_clk);
            waited++;
          end
          credits_due = 0;
          for (int w = 0; w < 7; w++)
            if (f == 1 || w == own)
              credits_due += agent[lane].capacity[w] - agent[lane].credit[w];
          limit = 64 + credits_due;
          waited = 0;
          do begin
            full = 1;
            for (int w = 0; w < 7; w++)
              if ((f == 1 || w == own) && agent[lane].credit[w] != agent[lane].capacity[w])
                full = 0;
            if (!full) begin
              @(posedge core_clk);
              waited++;
            end
          end while (!full && waited < limit);

          // From the end back: the other window owes what it owes now, and one more before each of its credits
          owed = agent[lane].capacity[other] - agent[lane].credit[other];
          run = 0;
          worst = 0;
          for (int i = credit_log.size() - 1; i >= first; i--) begin
            if (credit_log[i] == other) begin
              owed++;
              run = 0;
            end else if (credit_log[i] == own) begin
              run++;
              if (owed > 0 && run > worst)
                worst = run;
            end
          end
          if (worst > AbandonRun) begin
            groups_turns++;
            fail($sformatf("%s: window %0d credit returned %0d times in a row after the rest of field %0d went in, %s",
                           what, own, worst, f, $sformatf("with window %0d owing a credit of the abandoned group",
                                                          other)));
          end
        end
        credit_watch = -1;

        // Whether a leaf beat arrived in the cycle of the walk's end
        offset_credit = -1;
        foreach (credit_log[i])
          if (credit_log[i] == 0 && offset_credit < 0)
            offset_credit = credit_edges[i];
        foreach (paced[i])
          if (paced[i].window() >= 3 && paced_due[i] + AbandonReach == offset_credit) begin
            groups_reached++;
            break;
          end

        // Every credit back before the next header
        if (!full) begin
          groups_late++;
          problem = "";
          for (int w = 0; w < 7; w++)
            if (agent[lane].credit[w] != agent[lane].capacity[w])
              problem = {problem, $sformatf(" window %0d has %0d of %0d", w, agent[lane].credit[w],
                                            agent[lane].capacity[w])};
          fail($sformatf("%s: %0d core cycles after the group's last data beat, with %0d credits due then,%s", what,
                         limit, credits_due, problem));
        end
        groups_run++;
      end
      for (int s = 0; s < 7; s++)
        agent[lane].stream_hold[s] = 0;
      gather_end();
      note({$sformatf("lane %0d: %0d groups abandoned at row 1 with leaf beats coming, ", lane, groups_run),
            $sformatf("%0d of them with a leaf beat in the cycle of the walk's end; ", groups_reached),
            $sformatf("credits late in %0d, turns broken in %0d", groups_late, groups_turns)});
      if (groups_run < blocks * AbandonDelays)
        fail($sformatf("lane %0d: %0d of %0d groups abandoned while leaf beats come were run", lane, groups_run,
                       blocks * AbandonDelays));
      else if (groups_reached == 0)
        fail($sformatf("bench: lane %0d: in none of %0d groups did a leaf beat transfer %0d edges before %s", lane,
                       groups_run, AbandonReach, "the group's first window-0 credit, at the walk's end"));
    end
  endtask

  // A hung lane comes back only through a core reset. Groups that have not ended are dropped rather than sent
  // again, so the run goes on with the counters cleared.
  task automatic clear_hung_lanes();
    note("core reset to clear hung lanes; their unfinished groups are dropped");
    core_reset_pulse(ResetMinimum);
    for (int l = 0; l < Lanes; l++)
      agent[l].drop_unfinished();
    copy_lane = -1;
    restore_schema();
    core_cycles(StallRelease + 8);
  endtask

  task automatic wait_lanes_idle(int lanes[$], int limit_cycles, output bit done);
    done = 0;
    for (int waited = 0; waited < limit_cycles && !done; waited++) begin
      @(posedge core_clk);
      done = 1;
      foreach (lanes[i])
        if (!agent[lanes[i]].idle())
          done = 0;
    end
  endtask

  // Group at row 64 whose walk needs data past the group's streams; dry names the stream that runs out, the
  // offsets of level 0, 1 or 2, or the leaves (3).
  //   level 0: one level, rows 64 to 70 in offset beat 8 alone under a header of ten rows, so row 71 needs
  //            entry 72
  //   level 1: two levels, row 64 holds level-1 lists 10 to 29 and the level-1 beats end at entry 23
  //   level 2: three levels, row 64 holds level-1 lists 5 and 6, list 6 holds level-2 lists 14 to 29, and the
  //            level-2 beats end at entry 15
  //   leaves: one level, row 64 is the list [100, 200) and the leaf beats end at element 151
  // In the other three, row 65 ends below its start and entries 67 to 71 of the level-0 beat repeat entry 66.
  // The lists in the padding of a dry level's last beat are empty, so the walk runs out of that level's offsets
  // rather than of leaves.
  function automatic rfl_group past_streams_group(rfl_schema schemas[3], int dry);
    rfl_column column;
    rfl_group g;
    case (dry)
      0: begin
        column = new(schemas[0], 64, 0, 0, 100);
        for (int j = 64; j < 71; j++)
          column.push_list(0, 32'(rng.range(1, 6)));
      end
      1: begin
        column = new(schemas[1], 64, 10, 0, 40);
        column.push_list(0, 20);
        column.push_list(0, 0);
        column.level[0].set_entry(66, 20);
        for (int j = 10; j < 23; j++)
          column.push_list(1, (j < 20) ? 32'(rng.range(1, 3)) : 0);
      end
      2: begin
        column = new(schemas[2], 64, 5, 10, 40);
        column.push_list(0, 2);
        column.push_list(0, 0);
        column.level[0].set_entry(66, 6);
        column.push_list(1, 4);
        column.push_list(1, 16);
        for (int j = 10; j < 15; j++)
          column.push_list(2, (j < 14) ? 32'(rng.range(1, 3)) : 0);
      end
      default: begin
        column = new(schemas[0], 64, 0, 0, 100);
        column.push_list(0, 100);
        column.push_list(0, 0);
        column.level[0].set_entry(66, 150);
      end
    endcase
    if (dry != 0)
      for (int j = 67; j < 72; j++)
        column.push_list(0, 0);
    column.fill_leaves(rng);

    // Derive the level-0 group for its seven rows, which sets its plan to offset beat 8 alone and the model's
    // window ends to match, then head it as ten rows and walk them again
    if (dry == 0) begin
      g = new(column, 0, 64, 7);
      g.rows = 10;
      g.expect_records();
    end else begin
      g = new(column, column.schema.levels - 1, 64, 2);
    end
    return g;
  endfunction

  // Four rounds, in which every lane gets a group past its streams and then a correct two-row group, and each
  // lane runs dry on a different stream in each round. Each lane must end the first group as an offset error
  // on the row being walked once its next header waits behind the group's last beat, and then run the second.
  task automatic errors_past_streams(rfl_schema schemas[3]);
    rfl_group g;
    rfl_record last;
    rfl_shape shape;
    rfl_column column;
    int lanes[$];
    int dry;
    int error_row;
    bit done;
    bit hung;
    int addresses[5];
    bit [31:0] expected[5];
    bit [31:0] value[5];
    string needed[4];
    string wrong;
    for (int l = 0; l < Lanes; l++)
      lanes.push_back(l);
    needed = '{"level-0 offsets", "level-1 offsets", "level-2 offsets", "leaves"};
    shape = new();
    shape.set(0, 1, 6);
    shape.set(1, 1, 3);
    shape.set(2, 1, 3);
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < Lanes; lane++) begin
        dry = (lane + round) % 4;
        error_row = (dry == 0) ? 71 : 64;
        g = past_streams_group(schemas, dry);
        last = g.records[g.records.size() - 1];
        if (g.records.size() != error_row - 63 || last.row != error_row || last.flags != FlagOffsetError)
          fail($sformatf("bench: model gives %0d records for a group past its %s, not %0d ending at row %0d",
                         g.records.size(), needed[dry], error_row - 63, error_row));
        agent[lane].add_group(g);
        column = random_column(g.column.schema, 2, shape);
        g = new(column, g.schema_index, column.level[0].base, 2);
        agent[lane].add_group(g);
      end

      // Counters of each lane, and its STATUS bits, which are clear at idle
      wait_lanes_idle(lanes, 8000, done);
      core_cycles(64);
      hung = 0;
      for (int lane = 0; lane < Lanes; lane++) begin
        dry = (lane + round) % 4;
        addresses = '{RegRows + 4 * lane, RegGroups + 4 * lane, RegErrors + 4 * lane, RegAbortRow + 4 * lane,
                      RegStatus};
        expected = '{32'(agent[lane].rows_received), 32'(agent[lane].groups_completed),
                     {16'(agent[lane].protocol_errors), 16'(agent[lane].offset_errors)}, 32'(agent[lane].abort_row), 0};
        wrong = "";
        for (int k = 0; k < 5; k++) begin
          reg_read(addresses[k], value[k]);
          if (k == 4)
            value[k] = value[k] & (32'h7 << (4 * lane));
          if (value[k] != expected[k])
            wrong = {wrong, $sformatf(" 0x%03h:0x%08h/0x%08h", addresses[k], value[k], expected[k])};
        end
        if (!agent[lane].idle()) begin
          hung = 1;
          fail({$sformatf("lane %0d: group at row 64 whose walk needs %s past its streams ", lane, needed[dry]),
                $sformatf("not ended as an offset error in 8000 core cycles (%0d records due, ",
                          agent[lane].records_due()),
                $sformatf("STATUS bits 0x%08h, ERRORS 0x%08h)", value[4], value[2])});
        end else if (wrong != "") begin
          fail($sformatf("lane %0d, after a group whose walk needs %s past its streams (address:read/expected):%s",
                         lane, needed[dry], wrong));
        end
      end
      if (hung)
        clear_hung_lanes();
    end
  endtask

  // One copy of a group's first validity beat behind its header. The fetch engine sees the lane's code 7 at
  // edge E7, so a copy that transfers at E7 or before is a protocol error, and one after it is taken like the
  // group's own beat. Ahead, between and behind hold the busy lane's beats placed around the header and the
  // copy. Errors holds the lane's ERRORS value before the trial and after it, and distance the copy's
  // transfer edge less E7.
  task automatic early_copy(int lane, rfl_column column, longint unsigned row, int spacing, rfl_beat ahead[$],
                            rfl_beat between[$], rfl_beat behind[$], string what, inout bit [31:0] errors,
                            output longint distance, output bit done);
    rfl_group g;
    rfl_beat header;
    rfl_beat copy;
    longint start;
    longint header_edge;
    longint copy_edge;
    bit early;
    bit [31:0] expected;
    int waited;
    string verdict;
    distance = -1000;
    done = 1;
    g = new(column, 0, row, 3);
    agent[lane].hold = 1;
    agent[lane].add_group(g);
    header = agent[lane].take_header();
    copy = g.plan().stream[0].head();

    // Placement
    transfer_log_start();
    start = core_cycle + 8;
    foreach (ahead[i])
      place_at(ahead[i], start);
    place_at(header, start);
    foreach (between[i])
      place_at(between[i], start + spacing);
    place_at(copy, start + spacing);
    foreach (behind[i])
      place_at(behind[i], start + spacing);
    waited = 0;
    while ((transfer_edge(copy) < 0 || agent[lane].started < agent[lane].groups.size()) && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    transfer_logging = 0;
    header_edge = transfer_edge(header);
    copy_edge = transfer_edge(copy);
    agent[lane].hold = 0;
    if (copy_edge < 0 || agent[lane].started < agent[lane].groups.size()) begin
      fail($sformatf("lane %0d, %s: no code 7 or no transfer of the copy within 1000 core cycles", lane, what));
      done = 0;
      return;
    end
    if (ahead.size() == 0 && (header_edge != start || copy_edge != start + spacing))
      fail($sformatf("bench: header and copy placed for edges %0d and %0d transferred at %0d and %0d", start,
                     start + spacing, header_edge, copy_edge));

    // Verdict, then the group's own data
    distance = copy_edge - reset_seen[lane];
    early = (distance <= 0);
    if (early)
      agent[lane].protocol_errors++;
    wait_lanes_idle('{lane}, 4000, done);
    if (!done) begin
      fail($sformatf("lane %0d, %s: group behind the copy of its validity beat did not finish", lane, what));
      return;
    end
    if (early)
      verdict = "sent without the code 7, so it must be dropped and counted";
    else
      verdict = "sent after the code 7 was seen, so it must be taken";
    note($sformatf("lane %0d, %s: header at edge %0d, code 7 seen at %0d, copy at %0d", lane, what, header_edge,
                   reset_seen[lane], copy_edge));
    expected = errors + (early ? 32'h0001_0000 : 0);
    reg_read(RegErrors + 4 * lane, errors);
    if (errors != expected)
      fail({$sformatf("lane %0d, %s: copy of the group's first validity beat transferred at edge %0d, ", lane, what,
                      copy_edge),
            $sformatf("code 7 seen at edge %0d (copy %0d edges from it), %s; ERRORS reads 0x%08h, expected 0x%08h",
                      reset_seen[lane], distance, verdict, errors, expected)});
  endtask

  // Copies k = 1 to 12 edges after the header on an idle port, then behind the header and 0 to 3 level-0
  // offset beats of a busy lane, which hold s_axis_tready low so that the copy waits in the skid buffer. The
  // busy lane's leaves are held, so its walker stops at its first row and the offsets stay in the window.
  // Every trial starts behind a group of no rows, which takes the credits that the previous group left, so
  // the next header's code 7 follows it by a fixed delay.
  task automatic errors_early_copies(int lane, int busy);
    rfl_schema schema;
    rfl_column column;
    rfl_column busy_column;
    rfl_shape shape;
    rfl_group g;
    rfl_beat ahead[$];
    rfl_beat between[$];
    rfl_beat behind[$];
    longint unsigned row;
    longint distance;
    bit [31:0] errors;
    bit around[3];
    bit done;
    int gap;
    string what;
    schema = new(1, 1, 1);
    shape = new();
    shape.set(0, 1, 4);
    column = random_column(schema, 3 * 32, shape);
    row = column.level[0].base;
    around = '{0, 0, 0};
    done = 1;
    reg_read(RegErrors + 4 * lane, errors);
    for (int trial = 0; trial < 16 && done; trial++) begin
      if (trial == 12) begin
        shape.set(0, 1, 2);
        busy_column = random_column(schema, 400, shape);
        g = new(busy_column, 0, busy_column.level[0].base, 400);
        for (int s = 0; s < 7; s++)
          agent[busy].stream_hold[s] = 1;
        agent[busy].add_group(g);
        wait_started(busy, agent[busy].groups.size());
        place_at(agent[busy].take_beat(0), core_cycle + 2);
        core_cycles(40);
      end
      gap = trial - 12;
      what = $sformatf("copy placed %0d edges after the header", trial + 1);
      if (gap >= 0)
        what = $sformatf("copy behind the header and %0d offset beats of lane %0d", gap, busy);
      ahead.delete();
      between.delete();
      behind.delete();
      for (int i = 0; i < ((gap >= 0) ? 3 : 0); i++)
        ahead.push_back(agent[busy].take_beat(0));
      for (int i = 0; i < gap; i++)
        between.push_back(agent[busy].take_beat(0));
      for (int i = 0; i < ((gap >= 0) ? 2 : 0); i++)
        behind.push_back(agent[busy].take_beat(0));
      g = new(column, 0, row, 0);
      agent[lane].add_group(g);
      wait_lanes_idle('{lane}, 2000, done);
      if (!done) begin
        fail($sformatf("lane %0d: group of no rows did not finish", lane));
        break;
      end
      early_copy(lane, column, row, (gap >= 0) ? 0 : trial + 1, ahead, between, behind, what, errors, distance, done);
      if (gap < 0 && distance >= -1 && distance <= 1)
        around[distance + 1] = 1;
      row += 3;
      core_cycles(80);
    end
    if (done && (!around[0] || !around[1] || !around[2]))
      fail($sformatf("bench: lane %0d: copies not placed one edge before, at and after code 7 was seen (%0d %0d %0d)",
                     lane, around[0], around[1], around[2]));
    for (int s = 0; s < 7; s++)
      agent[busy].stream_hold[s] = 0;
    if (done)
      wait_lanes_idle('{busy}, 20000, done);
    if (!done) begin
      fail($sformatf("lanes %0d and %0d did not finish the early copy trials", lane, busy));
      clear_hung_lanes();
    end
  endtask

  // On lanes 1 and 2 in turn, a 160-row group whose level-0 offsets are held back until the leaf window is
  // full. Then everything flows, and in about a third of the port slots in which the fetch engine holds no
  // leaf credit it sends a copy of its next leaf beat, between the lane's offset beats. Each copy must be
  // dropped and counted unless a leaf credit was seen before its transfer, and the records must stay the
  // model's.
  task automatic errors_leaf_copies();
    rfl_schema schema;
    rfl_column column;
    rfl_shape shape;
    rfl_group g;
    int lanes[$];
    int lane;
    bit done;
    bit [31:0] value;
    int waited;
    schema = new(1, 1, 1);
    shape = new();
    shape.set(0, 0, 16);
    lanes = '{1, 2};
    foreach (lanes[i]) begin
      lane = lanes[i];
      column = random_column(schema, 160, shape);
      g = new(column, 0, column.level[0].base, 160);
      agent[lane].stream_hold[0] = 1;
      agent[lane].add_group(g);
      wait_started(lane, agent[lane].groups.size());

      // Leaf window full
      waited = 0;
      while (agent[lane].credit[3] != 0 && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (agent[lane].credit[3] != 0)
        fail($sformatf("bench: lane %0d did not fill its leaf window", lane));
      core_cycles(100);

      // Everything flows, with copies
      agent[lane].copies_dropped = 0;
      agent[lane].copies_used = 0;
      gather_begin($sformatf("lane %0d, copies of leaf beats sent without a leaf credit", lane));
      copy_lane = lane;
      copy_percent = 33;
      agent[lane].stream_hold[0] = 0;
      wait_lanes_idle('{lane}, 30000, done);
      copy_lane = -1;
      core_cycles(64);
      gather_end();
      if (!done) begin
        fail($sformatf("lane %0d: group with leaf beat copies sent without a credit did not finish (%0d records due)",
                       lane, agent[lane].records_due()));
        clear_hung_lanes();
        continue;
      end
      note($sformatf("lane %0d: %0d leaf beat copies without a seen credit, %0d with one seen before their transfer",
                     lane, agent[lane].copies_dropped, agent[lane].copies_used));
      if (agent[lane].copies_dropped == 0)
        fail($sformatf("bench: lane %0d sent no copy without a leaf credit", lane));
      reg_read(RegErrors + 4 * lane, value);
      if (value != {16'(agent[lane].protocol_errors), 16'(agent[lane].offset_errors)})
        fail({$sformatf("lane %0d: %0d copies of leaf beats transferred without a seen leaf credit; ", lane,
                        agent[lane].copies_dropped),
              $sformatf("ERRORS reads 0x%08h, expected %0d protocol and %0d offset errors", value,
                        agent[lane].protocol_errors, agent[lane].offset_errors)});
    end
  endtask

  // A leaf beat for field 1 of a one-field group behind three of the lane's level-0 offset beats, so it waits
  // in the skid buffer and then for the gearbox. Each trial reads ERRORS at a chosen distance from the
  // beat's transfer edge t: the protocol error counts at edge t + 2, so a read there returns the old count
  // and a read one edge later the new one. Each burst starts on an empty pipeline, so the beat's transfer
  // follows its start by a fixed delay, learnt from the trial before.
  task automatic errors_count_edge(int lane);
    rfl_schema schema;
    rfl_column column;
    rfl_shape shape;
    rfl_group g;
    rfl_ring_request request;
    rfl_beat bad;
    rfl_beat burst[$];
    bit covered[5];
    int targets[4];
    int target;
    int delay;
    int trials;
    longint access;
    longint start;
    longint taken;
    longint distance;
    bit [31:0] old_value;
    bit [31:0] expected;
    bit placeable;
    bit done;
    schema = new(1, 1, 1);
    shape = new();
    shape.set(0, 1, 2);
    targets = '{3, 2, 1, 4};
    covered = '{0, 0, 0, 0, 0};
    delay = 4;
    trials = 0;
    for (int round = 0; round < 3 && !(covered[1] && covered[2] && covered[3] && covered[4]); round++) begin
      column = random_column(schema, 400, shape);
      g = new(column, 0, column.level[0].base, 400);
      for (int s = 0; s < 7; s++)
        agent[lane].stream_hold[s] = 1;
      agent[lane].add_group(g);
      wait_started(lane, agent[lane].groups.size());

      // Validity block on its own, so that every burst starts on an empty pipeline
      place_at(agent[lane].take_beat(0), core_cycle + 2);
      core_cycles(60);
      while (agent[lane].credit[0] >= 5 && trials < 16 && !(covered[1] && covered[2] && covered[3] && covered[4])) begin
        trials++;
        target = 0;
        foreach (targets[i])
          if (target == 0 && !covered[targets[i]])
            target = targets[i];

        // Count before the trial, then a read whose access edge sets the burst's start
        reg_read(RegErrors + 4 * lane, old_value);
        request = new(0, RegErrors + 4 * lane, 0, 0);
        ring_send(request);
        wait_sent(request);
        access = access_edge(request);
        start = access - target - delay;
        placeable = (access >= 0 && start >= core_cycle + 3);

        // Three offsets, the leaf beat for field 1, two offsets
        if (placeable) begin
          bad = new(KindLeaves, 1, {8{32'hBAD0_0C00 | 32'(trials)}});
          bad.lane = lane;
          burst.delete();
          for (int i = 0; i < 3; i++)
            burst.push_back(agent[lane].take_beat(0));
          burst.push_back(bad);
          for (int i = 0; i < 2; i++)
            burst.push_back(agent[lane].take_beat(0));
          transfer_log_start();
          foreach (burst[i])
            place_at(burst[i], start);
        end
        ring_wait(request);
        if (!placeable) begin
          core_cycles(20);
          continue;
        end
        for (int waited = 0; waited < 1000 && (placed.size() != 0 || beat_waiting); waited++)
          @(posedge core_clk);
        transfer_logging = 0;
        taken = transfer_edge(bad);
        if (taken < 0) begin
          fail($sformatf("lane %0d: leaf beat for field 1 behind the lane's offsets did not transfer", lane));
          break;
        end
        agent[lane].protocol_errors++;
        if (request.reply != ReplyResponse) begin
          fail($sformatf("bench: ERRORS read beside a protocol error answered %s", request.reply.name()));
          continue;
        end

        // Judged by the measured distance from the transfer
        delay = int'(taken - start);
        distance = access - taken;
        expected = (distance >= 3) ? old_value + 32'h0001_0000 : old_value;
        note($sformatf("lane %0d: leaf beat for field 1 transferred at edge %0d, ERRORS read at edge %0d: 0x%08h",
                       lane, taken, access, request.reply_data));
        if (request.reply_data != expected)
          fail({$sformatf("lane %0d: leaf beat for field 1 transferred at edge %0d behind the lane's offsets; ", lane,
                          taken),
                $sformatf("ERRORS read at edge %0d (transfer + %0d) gives 0x%08h, expected 0x%08h, ", access, distance,
                          request.reply_data, expected),
                "as the protocol error counts at the second edge after the transfer"});
        if (distance >= 1 && distance <= 4)
          covered[distance] = 1;
        core_cycles(80);
      end
      for (int s = 0; s < 7; s++)
        agent[lane].stream_hold[s] = 0;
      wait_lanes_idle('{lane}, 20000, done);
      if (!done) begin
        fail($sformatf("lane %0d: group behind the count edge trials did not finish", lane));
        clear_hung_lanes();
        return;
      end
    end
    if (!covered[2] || !covered[3])
      fail($sformatf("bench: ERRORS reads at t+2 and t+3 not both placed in %0d trials (t+1 to t+4: %0d %0d %0d %0d)",
                     trials, covered[1], covered[2], covered[3], covered[4]));
  endtask

  task automatic test_errors();
    rfl_schema flat;
    rfl_schema nested;
    rfl_schema deep;
    rfl_schema pair;
    rfl_schema byte_pair;
    rfl_schema byte_flat;
    rfl_schema byte_nested;
    rfl_schema byte_deep;
    rfl_column column;
    rfl_group g;
    rfl_group extra;
    rfl_beat b;
    int protocol[Lanes];
    bit [31:0] value;
    for (int l = 0; l < Lanes; l++)
      protocol[l] = 0;
    flat = new(1, 1, 8);
    write_schema(0, flat);
    nested = new(2, 2, 4, 2);
    write_schema(1, nested);

    deep = new(3, 2, 2, 1);
    write_schema(2, deep);

    // Parity errors, one lane at a time so the corrupted value is written once
    errors_parity(0, flat, 0, 0, 1000000);
    errors_parity(2, nested, 1, 1, 3000000);
    errors_parity(2, nested, 1, 0, 5000000);
    errors_parity(1, deep, 2, 2, 7000000);

    // End before start below level 0, then enough errors on every lane to carry ERRORS past bit 5
    errors_order(0, nested, 1, 1, 20000);
    errors_order(2, deep, 2, 2, 40000);
    errors_order(1, deep, 2, 1, 60000);
    for (int l = 0; l < Lanes; l++)
      errors_many(l, 34 + l, 100000 + 1000 * l);
    wait_idle("offset errors");

    // End before start
    column = new(flat, 200, 0, 0, 64);
    column.fill_random(rng, 30, flat_shape(8));
    column.level[0].set_entry(205, column.level[0].entry(204) - 3);
    g = new(column, 0, 200, 10);
    agent[1].add_group(g);
    g = new(column, 0, 210, 20);
    agent[1].add_group(g);
    wait_idle("end before start");
    for (int l = 0; l < Lanes; l++) begin
      reg_read(RegErrors + 4 * l, value);
      if (value[15:0] != 16'(agent[l].offset_errors))
        fail($sformatf("ERRORS of lane %0d reads 0x%08h, expected %0d offset errors", l, value,
                       agent[l].offset_errors));
      if (agent[l].offset_errors > 0)
        reg_expect(RegAbortRow + 4 * l, 32'(agent[l].abort_row), $sformatf("ABORT_ROW of lane %0d", l));
    end

    // Credit turns within a lane
    pair = new(1, 2, 4, 4);
    write_schema(3, pair);
    for (int l = 0; l < Lanes; l++)
      errors_credit_turns(l, pair, 3);

    // Credits of groups abandoned while leaf beats come, on every lane
    byte_pair = new(1, 2, 1, 1);
    write_schema(4, byte_pair);
    errors_abandon_credits(byte_pair, 4, 1);

    // Data beats for lane 3: a three-lane build drops them without a count, a four-lane build counts them. Its
    // lane 3 first ends a group normally, since after the abandoned group above it would drop and credit them.
    if (Lanes > 3) begin
      column = new(flat, 0, 0, 0, 0);
      column.fill_random(rng, 8, flat_shape(16));
      g = new(column, 0, 0, 8);
      agent[Lanes - 1].add_group(g);
      wait_idle("lane 3 group");
      protocol[Lanes - 1] += 2;
    end
    b = new(KindLeaves, 0, {8{32'hBAD0_0001}});
    b.lane = 3;
    inject.push_back(b);
    b = new(KindOffsets, 0, {8{32'hBAD0_0002}});
    b.lane = 3;
    inject.push_back(b);

    // Over credit: leaves fill their region while the offsets are held back
    column = new(flat, 0, 0, 0, 0);
    column.push_list(0, 200);
    column.push_list(0, 16);
    column.fill_leaves(rng);
    g = new(column, 0, 0, 2);
    agent[0].add_group(g);
    agent[0].stream_hold[0] = 1;
    wait_started(0, agent[0].groups.size());
    while (agent[0].credit[3] != 0)
      @(posedge core_clk);
    core_cycles(300);
    if (agent[0].credit[3] != 0)
      fail("leaf credit returned while the walker had no offsets");
    b = new(KindLeaves, 0, {8{32'hBAD0_0003}});
    b.lane = 0;
    inject.push_back(b);
    protocol[0]++;
    core_cycles(20);
    agent[0].stream_hold[0] = 0;
    wait_idle("over credit");

    // Level and field beyond the schema during an active group
    column = new(flat, 0, 0, 0, 0);
    column.fill_random(rng, 30, flat_shape(16));
    g = new(column, 0, 0, 30);
    agent[1].add_group(g);
    for (int s = 0; s < 7; s++)
      agent[1].stream_hold[s] = 1;
    wait_started(1, agent[1].groups.size());
    b = new(KindOffsets, 1, {8{32'hBAD0_0004}});
    b.lane = 1;
    inject.push_back(b);
    b = new(KindLeaves, 2, {8{32'hBAD0_0005}});
    b.lane = 1;
    inject.push_back(b);
    b = new(KindValidity, 2, {8{32'hBAD0_0006}});
    b.lane = 1;
    inject.push_back(b);
    protocol[1] += 3;
    core_cycles(30);
    for (int s = 0; s < 7; s++)
      agent[1].stream_hold[s] = 0;
    wait_idle("bad level and field");

    // Header while the header register is full
    // The output is held, so the first group's walk stops on a full row queue after all its data has been
    // sent, and the second group's header waits legally in the register.
    column = new(flat, 0, 0, 0, 0);
    column.fill_random(rng, 16, flat_shape(16));
    g = new(column, 0, 0, 8);
    agent[2].add_group(g);
    g = new(column, 0, 8, 8);
    agent[2].add_group(g);
    ready_percent = 0;
    while (agent[2].header_next < agent[2].groups.size())
      @(posedge core_clk);
    core_cycles(50);
    extra = new(column, 0, 0, 5);
    extra.set_lane(2);
    inject.push_back(extra.header_beat());
    protocol[2]++;
    core_cycles(30);
    ready_percent = 100;
    wait_idle("header register full");

    // A lane whose groups are all done
    b = new(KindLeaves, 0, {8{32'hBAD0_0007}});
    b.lane = 0;
    inject.push_back(b);
    protocol[0]++;
    core_cycles(200);

    // Protocol errors from here on are counted by the agents, whose counts a core reset clears
    for (int l = 0; l < Lanes; l++)
      agent[l].protocol_errors = protocol[l];
    byte_flat = new(1, 1, 1);
    write_schema(0, byte_flat);
    byte_nested = new(2, 1, 1);
    write_schema(1, byte_nested);
    byte_deep = new(3, 1, 1);
    write_schema(2, byte_deep);

    // Groups whose walk needs data past their streams
    errors_past_streams('{byte_flat, byte_nested, byte_deep});

    // Data beats judged at their transfer by the credits and codes the fetch engine had seen
    errors_early_copies(2, 0);
    errors_leaf_copies();
    errors_count_edge(0);
    for (int l = 0; l < Lanes; l++)
      protocol[l] = agent[l].protocol_errors;

    for (int l = 0; l < Lanes; l++) begin
      reg_read(RegErrors + 4 * l, value);
      if (value[31:16] != 16'(protocol[l]) || value[15:0] != 16'(agent[l].offset_errors))
        fail($sformatf("ERRORS of lane %0d reads 0x%08h, expected %0d protocol and %0d offset errors", l, value,
                       protocol[l], agent[l].offset_errors));
    end
    counter_clears(protocol);
  endtask

  // Main sequence

  initial begin : main
    configure();
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tuser = 0;
    s_axis_tdest = 0;
    m_axis_tready = 1;
    ring_in_valid = 0;
    ring_in_start = 0;
    ring_in_data = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    ref_rst_n = 0;
    rfl_tb_pkg::sensor_alarm = 0;
    rfl_tb_pkg::corrupt_offset = -1;
    note($sformatf("test %s seed %0d core period %0.3f ns", test_name, seed, core_period));

    #(ResetMinimum + 13.0);
    ref_rst_n = 1;
    #(3.1);
    ring_rst_n = 1;
    #(2.3);
    core_rst_n = 1;
    core_rise_time = $realtime;
    core_cycles(StallRelease + 8);

    case (test_name)
      "workload": test_workload();
      "nested": test_nested();
      "window": test_window();
      "validity": test_validity();
      "burst": test_burst();
      "ready": test_ready();
      "droop": test_droop();
      "reset_core": test_reset_core();
      "reset_domains": test_reset_domains();
      "reset_all": test_reset_all();
      "ring": test_ring();
      "errors": test_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    core_cycles(100);
    if (work_left())
      fail("traffic left at the end of the test");

    // Counters and status at idle; the errors run checks its own
    if (test_name != "errors") begin
      bit [31:0] value;
      check_counters("at the end of the run");
      for (int l = 0; l < Lanes; l++)
        reg_expect(RegErrors + 4 * l, 32'(agent[l].offset_errors), $sformatf("ERRORS of lane %0d at the end", l));
      reg_read(RegStatus, value);
      if (value != 0)
        fail($sformatf("STATUS 0x%08h at the end of the run, expected 0", value));
    end
    note($sformatf("%0d input beats, %0d output beats, %0d core cycles, %0.1f ns simulated", beats_in, beats_out,
                   core_cycle, $realtime));
    note($sformatf("%0d ring answers checked for write bit and address, %0d response slots timed", answers_checked,
                   slots_timed));
    if (core_resets > 0)
      note($sformatf("%0d core resets, %0d rows cut, %0d headers taken in the first ready cycle", core_resets,
                     rows_cut, first_cycle_accesses));
    finish_run();
  end

  // Watchdog
  initial begin : watchdog
    #(3.0e5);
    fail("watchdog: the test did not finish in 300 us of simulated time");
    report_lanes();
    finish_run();
  end

endmodule

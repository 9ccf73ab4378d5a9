// Self-checking testbench of the trace renderer, driven and judged at its ports only.
`timescale 1ns/1ps
module tb_trace_renderer;
  import render_model::*;

  // REGISTERS
  localparam logic [15:0] REG_ID                 = 16'h0000;
  localparam logic [15:0] REG_CONTROL            = 16'h0001;
  localparam logic [15:0] REG_STATUS             = 16'h0002;
  localparam logic [15:0] REG_SEGMENTS           = 16'h0003;
  localparam logic [15:0] REG_DROPPED_DEGENERATE = 16'h0004;
  localparam logic [15:0] REG_DROPPED_OUTSIDE    = 16'h0005;
  localparam logic [15:0] REG_FRAMES             = 16'h0006;
  localparam logic [15:0] REG_MERGED_WORDS       = 16'h0007;
  localparam logic [15:0] REG_MERGE_CYCLES       = 16'h0008;
  localparam logic [15:0] REG_DROPPED_BEATS      = 16'h0009;
  localparam logic [15:0] REG_CORRECTION         = 16'h0100;
  localparam logic [31:0] BLOCK_ID               = 32'h5452_0001;

  localparam logic [7:0] STATUS_DONE         = 8'h01;
  localparam logic [7:0] STATUS_NOT_ACCEPTED = 8'h02;

  localparam int STATUS_SWEEP_DONE = 0;
  localparam int STATUS_INTAKE     = 1;
  localparam int STATUS_RENDER     = 2;
  localparam int STATUS_OVERFLOW   = 3;
  localparam int STATUS_DRAIN_BUSY = 4;

  `include "model_examples.svh"

  // RUN SETTINGS
  string test_name = "smoke";
  int    seed = 1;
  real   core_period = 13.333;
  real   ring_period = 100.0;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [5:0]  m_axis_tuser;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  trace_renderer dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .ring_clk     (ring_clk),
      .ring_rst_n   (ring_rst_n),
      .s_axis_tvalid(s_axis_tvalid),
      .s_axis_tready(s_axis_tready),
      .s_axis_tdata (s_axis_tdata),
      .s_axis_tkeep (s_axis_tkeep),
      .s_axis_tlast (s_axis_tlast),
      .m_axis_tvalid(m_axis_tvalid),
      .m_axis_tready(m_axis_tready),
      .m_axis_tdata (m_axis_tdata),
      .m_axis_tlast (m_axis_tlast),
      .m_axis_tuser (m_axis_tuser),
      .ring_in_valid(ring_in_valid),
      .ring_in_data (ring_in_data),
      .ring_out_valid(ring_out_valid),
      .ring_out_data(ring_out_data),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
  );

  // CLOCKS
  longint cycle = 0;
  longint ring_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 13.333;
    forever #(core_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle = cycle + 1;
  always @(posedge ring_clk) ring_cycle = ring_cycle + 1;

  // VERDICT
  int errors = 0;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic abort(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL %s", message);
    $fatal(1, "%s", message);
  endtask

  // Some simulators finish the time step after $finish, so the two verdicts stand in separate branches.
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $fatal(1, "%0d errors", errors);
    end
  endtask

  // RANDOM NUMBERS
  // A bench-local generator keeps the stimulus the same in every simulator, and the stripe stream's
  // ready pattern draws from its own so that it does not shift the stimulus.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned ready_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned xorshift(inout longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic longint unsigned next_random();
    return xorshift(random_state);
  endfunction

  function automatic longint draw(longint low, longint high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + longint'(next_random() % span);
  endfunction

  function automatic bit chance(int percent);
    return draw(0, 99) < percent;
  endfunction

  function automatic longint draw_ready(longint low, longint high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + longint'(xorshift(ready_state) % span);
  endfunction

  // RESET STATE SEEN BY THE MONITORS
  bit core_armed = 0;
  bit ring_armed = 0;
  int core_reset_negedges = 0;
  int ring_reset_negedges = 0;

  int release_edges = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b0) core_reset_negedges = core_reset_negedges + 1;
    else core_reset_negedges = 0;
  end

  // Edges from a release are judged only where it falls clear of a clock edge, since the simulator
  // orders a release and an edge at the same instant either way, and not in test mode, where the
  // release reaches the flops without the synchronizer.
  realtime release_time = 0.0;
  bit      release_test_mode = 0;
  bit      release_clear = 0;

  always @(posedge rst_n) begin
    release_time      = $realtime;
    release_test_mode = test_mode;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) release_edges = 0;
    else if (release_edges < 1000) release_edges = release_edges + 1;
    if (release_edges == 1)
      release_clear = ($realtime - release_time > 0.1) && ($realtime - release_time < core_period - 0.1);
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b0) ring_reset_negedges = ring_reset_negedges + 1;
    else ring_reset_negedges = 0;
  end

  // SEGMENT STREAM
  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    bit          ends_frame;
    int          gap;
  } beat_t;

  beat_t segment_beats[$];
  bit    segment_take = 0;
  int    segment_limit = 32'h7FFF_FFFF;
  int    segment_beats_taken = 0;
  int    frames_ended = 0;
  int    marked_beat = -1;          // number of a beat whose acceptance a test waits for
  bit    marked_beat_due = 0;       // that beat is at the port with ready high
  bit    first_take_pending = 0;
  int    first_take_edges = 0;      // clock edges from the core reset's release to the first beat taken
  int    first_ready_edges = -1;    // and to the first edge after which s_axis_tready is high
  bit    intake_closed = 0;         // a frame has ended and s_axis_tready has not risen since
  longint reopen_cycles[$];         // cycles in which s_axis_tready rose after a frame's end

  localparam int READY_EDGE = 4;     // first edge after the core reset's release with s_axis_tready high
  localparam int DRAIN_LEAD = 6;     // cycles from a stripe's drain start to its first beat

  always @(negedge rst_n) begin
    intake_closed = 0;
    reopen_cycles.delete();
  end

  always @(negedge clk) begin
    if (segment_take) begin
      if (first_take_pending) first_take_edges = release_edges;
      first_take_pending = 0;
      segment_beats_taken = segment_beats_taken + 1;
      if (segment_beats[0].ends_frame) begin
        frames_ended  = frames_ended + 1;
        intake_closed = 1;
      end
      void'(segment_beats.pop_front());
      s_axis_tvalid = 1'b0;
      s_axis_tlast  = 1'b0;
    end
    if (!s_axis_tvalid && segment_beats_taken < segment_limit && segment_beats.size() > 0) begin
      if (segment_beats[0].gap > 0) begin
        segment_beats[0].gap = segment_beats[0].gap - 1;
      end else begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = segment_beats[0].data;
        s_axis_tkeep  = segment_beats[0].keep;
        s_axis_tlast  = segment_beats[0].last;
      end
    end
    if (core_armed) begin
      if ($isunknown(s_axis_tready)) fail("s_axis_tready is unknown");
      if (core_reset_negedges > 1 && s_axis_tready !== 1'b0) fail("s_axis_tready is high while the core is in reset");
      if (rst_n === 1'b1 && release_edges == 0 && s_axis_tready !== 1'b0)
        fail("s_axis_tready is high before the first clock edge after the core reset released");
      if (rst_n === 1'b1 && release_clear && !release_test_mode && release_edges >= 1 && release_edges <= READY_EDGE &&
          s_axis_tready !== (release_edges == READY_EDGE))
        fail($sformatf("s_axis_tready is %b after clock edge %0d from the core reset's release, but must first be high after edge %0d",
                       s_axis_tready, release_edges, READY_EDGE));
      if (intake_closed && s_axis_tready === 1'b1) begin
        reopen_cycles.push_back(cycle);
        intake_closed = 0;
      end
    end
    segment_take = s_axis_tvalid && (s_axis_tready === 1'b1);
    if (rst_n === 1'b0) begin
      first_take_pending = 1;
      first_ready_edges  = -1;
    end else if (first_ready_edges < 0 && s_axis_tready === 1'b1) begin
      first_ready_edges = release_edges;
    end
    if (segment_take && segment_beats_taken == marked_beat) marked_beat_due = 1;
  end

  // STRIPE STREAM
  class expected_frame;
    int         number;
    int         stripes;
    bit         exact;
    frame_model model;
    frame_image captured;
  endclass

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM
  } ready_mode_t;

  expected_frame expected_frames[$];
  int          frames_queued = 0;
  int          frames_received = 0;
  int          stripe_index = 0;
  int          beat_index = 0;
  longint      stripe_first_cycle = 0;
  bit          stripe_stalled = 0;
  int          drain_cycles_worst = 0;
  ready_mode_t ready_mode = READY_ALWAYS;
  int          ready_low_percent = 0;
  int          long_drop_per_mille = 0;
  int          long_drop_min = 0;
  int          long_drop_max = 0;
  int          drop_left = 0;
  bit          held_valid = 0;
  logic [63:0] held_data = '0;
  logic        held_last = 1'b0;
  logic [5:0]  held_user = '0;

  function automatic void pixel_difference(logic [31:0] expected, logic [31:0] actual, int column, output string text);
    text = "";
    for (int pixel = 0; pixel < 16; pixel++) begin
      if (expected[2*pixel+:2] !== actual[2*pixel+:2]) begin
        text = $sformatf("first at pixel %0d: expected %0d got %0d", 16 * column + pixel,
                         expected[2*pixel+:2], actual[2*pixel+:2]);
        return;
      end
    end
  endfunction

  function automatic void take_stripe_beat();
    expected_frame frame;
    logic [63:0]   expected;
    string         detail;
    int            row;
    int            column;
    int            length;
    if (expected_frames.size() == 0) begin
      fail($sformatf("stripe beat with no frame expected (tuser %0d)", m_axis_tuser));
      return;
    end
    frame = expected_frames[0];
    if (m_axis_tuser !== 6'(stripe_index))
      fail($sformatf("frame %0d stripe %0d beat %0d: tuser %0d", frame.number, stripe_index, beat_index, m_axis_tuser));
    if (m_axis_tlast !== (beat_index == STRIPE_BEATS - 1))
      fail($sformatf("frame %0d stripe %0d beat %0d: tlast %b", frame.number, stripe_index, beat_index, m_axis_tlast));
    row    = beat_index >> 5;
    column = 2 * (beat_index % 32);
    if (frame.exact) begin
      expected = frame.model.image.beat(stripe_index, beat_index);
      if (m_axis_tdata !== expected) begin
        if (m_axis_tdata[31:0] !== expected[31:0]) pixel_difference(expected[31:0], m_axis_tdata[31:0], column, detail);
        else pixel_difference(expected[63:32], m_axis_tdata[63:32], column + 1, detail);
        fail($sformatf("mismatch frame %0d stripe %0d beat %0d (row %0d, columns %0d and %0d): expected %h got %h, %s",
                       frame.number, stripe_index, beat_index, row, column, column + 1, expected, m_axis_tdata, detail));
      end
    end else begin
      frame.captured.words[stripe_index*STRIPE_WORDS+2*beat_index]   = m_axis_tdata[31:0];
      frame.captured.words[stripe_index*STRIPE_WORDS+2*beat_index+1] = m_axis_tdata[63:32];
    end
    if (beat_index == 0) begin
      stripe_first_cycle = cycle;
      stripe_stalled = 0;
    end
    if (beat_index == STRIPE_BEATS - 1) begin
      length = int'(cycle - stripe_first_cycle + 1);
      if (!stripe_stalled) begin
        if (length > drain_cycles_worst) drain_cycles_worst = length;
        if (length != STRIPE_BEATS)
          fail($sformatf("frame %0d stripe %0d took %0d cycles with m_axis_tready high, not %0d",
                         frame.number, stripe_index, length, STRIPE_BEATS));
      end
    end
    beat_index = beat_index + 1;
    if (beat_index == STRIPE_BEATS) begin
      beat_index = 0;
      stripe_index = stripe_index + 1;
      if (stripe_index == frame.stripes) begin
        stripe_index = 0;
        void'(expected_frames.pop_front());
        frames_received = frames_received + 1;
      end
    end
  endfunction

  // A frame's last stripe starts to drain in the cycle in which s_axis_tready rises for the next frame.
  // Its first beat leads ready by exactly DRAIN_LEAD cycles when the stream was idle, and by more when
  // the beat had to wait behind the stripe before.
  longint last_take_cycle = -1000000;
  int     lead_checks = 0;
  int     exact_lead_checks = 0;

  function automatic void check_intake_lead();
    longint lead;
    if (expected_frames.size() == 0 || beat_index != 0 || stripe_index != expected_frames[0].stripes - 1) return;
    if (reopen_cycles.size() == 0) begin
      fail($sformatf("frame %0d: its last stripe came out before s_axis_tready rose after the frame's end",
                     expected_frames[0].number));
      return;
    end
    lead = cycle - reopen_cycles.pop_front();
    lead_checks = lead_checks + 1;
    if (cycle - last_take_cycle > DRAIN_LEAD) exact_lead_checks = exact_lead_checks + 1;
    if (lead < DRAIN_LEAD || (cycle - last_take_cycle > DRAIN_LEAD && lead != DRAIN_LEAD))
      fail($sformatf("frame %0d: s_axis_tready rose %0d cycles before the first beat of the last stripe, %0d cycles after the beat before, not %0d",
                     expected_frames[0].number, lead, cycle - last_take_cycle, DRAIN_LEAD));
  endfunction

  always @(negedge clk) begin
    logic ready;
    ready = 1'b1;
    if (ready_mode == READY_RANDOM) begin
      if (drop_left > 0) begin
        drop_left = drop_left - 1;
        ready = 1'b0;
      end else if (draw_ready(0, 999) < long_drop_per_mille) begin
        drop_left = int'(draw_ready(long_drop_min, long_drop_max));
        ready = 1'b0;
      end else if (draw_ready(0, 99) < ready_low_percent) begin
        ready = 1'b0;
      end
    end
    m_axis_tready = ready;
    if (core_armed) begin
      if ($isunknown({m_axis_tvalid, m_axis_tlast})) fail($sformatf("m_axis_tvalid or m_axis_tlast is unknown (%b %b)", m_axis_tvalid, m_axis_tlast));
      if (core_reset_negedges > 1 && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is high while the core is in reset");
      if (held_valid && rst_n === 1'b1 && core_reset_negedges == 0) begin
        if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last || m_axis_tuser !== held_user)
          fail("the stripe stream dropped or changed a beat before it was accepted");
      end
      if (!ready && beat_index > 0) stripe_stalled = 1;
      if (m_axis_tvalid === 1'b1 && !held_valid) check_intake_lead();
      if (m_axis_tvalid === 1'b1 && ready) begin
        take_stripe_beat();
        last_take_cycle = cycle;
      end
      held_valid = (m_axis_tvalid === 1'b1) && !ready;
      held_data  = m_axis_tdata;
      held_last  = m_axis_tlast;
      held_user  = m_axis_tuser;
    end
  end

  // RING
  typedef struct {
    logic [8:0][7:0] bytes;
    int              count;
    longint          start;
  } ring_frame_t;

  typedef enum int {
    PAIR_OLD,
    PAIR_NEW,
    PAIR_TORN,
    PAIR_ODD_ALONE,
    PAIR_OTHER
  } pair_result_t;

  ring_frame_t ring_frames[$];
  ring_frame_t ring_assembly;
  bit          ring_assembling = 0;
  longint      ring_last_start = -1000;
  int          ring_accesses = 0;

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if (ring_reset_negedges > 1 && ring_out_valid !== 1'b0) fail("ring_out_valid is high while the ring is in reset");
      if (ring_out_valid === 1'b1) begin
        if (!ring_assembling) begin
          ring_assembling      = 1;
          ring_assembly.count  = 0;
          ring_assembly.start  = ring_cycle;
          ring_assembly.bytes  = '0;
        end
        ring_assembly.bytes[ring_assembly.count] = ring_out_data;
        ring_assembly.count = ring_assembly.count + 1;
        if (ring_assembly.count == 9) begin
          ring_frames.push_back(ring_assembly);
          ring_assembling = 0;
        end
      end else if (ring_assembling) begin
        ring_frames.push_back(ring_assembly);
        ring_assembling = 0;
      end
    end
  end

  // PROCEDURES
  // Kept in a class, whose methods are compiled once rather than copied into every call.
  class test_runner;

    function new();
      foreach (correction_known[index]) correction_known[index] = 0;
    endfunction

    task automatic ring_wait_spacing();
      @(negedge ring_clk);
      while (ring_cycle + 2 < ring_last_start + 32) @(negedge ring_clk);
    endtask

    task automatic ring_send(logic [8:0][7:0] bytes, output longint arrival);
      @(negedge ring_clk);
      while (ring_cycle + 1 < ring_last_start + 32) @(negedge ring_clk);
      arrival = ring_cycle + 1;
      ring_last_start = arrival;
      for (int index = 0; index < 9; index++) begin
        if (index > 0) @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = bytes[index];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data  = 8'(draw(0, 255));
    endtask

    function automatic logic [8:0][7:0] ring_bytes(logic [7:0] hop, bit write, logic [15:0] address, logic [31:0] data);
      logic [8:0][7:0] bytes;
      bytes[0] = hop;
      bytes[1] = {7'd0, write};
      bytes[2] = address[7:0];
      bytes[3] = address[15:8];
      bytes[4] = data[7:0];
      bytes[5] = data[15:8];
      bytes[6] = data[23:16];
      bytes[7] = data[31:24];
      bytes[8] = 8'h00;
      return bytes;
    endfunction

    task automatic ring_answer(logic [8:0][7:0] sent, longint arrival, output logic [7:0] status,
                               output logic [31:0] data, output bit answered);
      ring_frame_t answer;
      answered = 0;
      status   = 8'h00;
      data     = '0;
      while (ring_frames.size() == 0 && ring_cycle < arrival + 30) @(negedge ring_clk);
      if (ring_frames.size() == 0) begin
        fail($sformatf("no ring answer to the frame that arrived in ring cycle %0d (address %h)", arrival, {sent[3], sent[2]}));
        return;
      end
      answer = ring_frames.pop_front();
      answered = 1;
      if (answer.start != arrival + 16)
        fail($sformatf("ring answer started %0d cycles after the frame, not 16", answer.start - arrival));
      if (answer.count != 9) fail($sformatf("ring answer has %0d bytes", answer.count));
      if (answer.bytes[0] !== sent[0] - 8'd1) fail($sformatf("ring answer hop %h for hop %h", answer.bytes[0], sent[0]));
      if (answer.bytes[3:1] !== sent[3:1]) fail($sformatf("ring answer changed bytes 1 to 3: %h", answer.bytes[3:1]));
      if (sent[0] != 8'h00 && answer.bytes !== {sent[8:1], sent[0] - 8'd1})
        fail($sformatf("passed-on frame changed: sent %h got %h", sent, answer.bytes));
      status = answer.bytes[8];
      data   = {answer.bytes[7], answer.bytes[6], answer.bytes[5], answer.bytes[4]};
    endtask

    task automatic ring_access(logic [7:0] hop, bit write, logic [15:0] address, logic [31:0] data,
                               output logic [7:0] status, output logic [31:0] answer_data);
      logic [8:0][7:0] bytes;
      longint          arrival;
      bit              answered;
      if (ring_frames.size() != 0) begin
        fail($sformatf("unexpected ring frame (%0d bytes from cycle %0d)", ring_frames[0].count, ring_frames[0].start));
        ring_frames.delete();
      end
      bytes = ring_bytes(hop, write, address, data);
      ring_send(bytes, arrival);
      ring_answer(bytes, arrival, status, answer_data, answered);
      ring_accesses = ring_accesses + 1;
      if (answered && hop == 8'h00 && status !== STATUS_DONE && status !== STATUS_NOT_ACCEPTED)
        fail($sformatf("ring status %h", status));
    endtask

    // REGISTER MIRROR
    logic [31:0] correction_table[CORRECTION_WORDS];
    bit          correction_known[CORRECTION_WORDS];
    bit          staged_valid = 0;
    int          staged_index = 0;
    logic [31:0] staged_value = '0;
    int          control_value = 63;
    int          frames_expected = 0;
    int          degenerate_expected = 0;
    int          outside_expected = 0;
    longint      merged_expected = 0;
    bit          overflow_expected = 0;
    segment_stream stream = new();
    int          discarded_base = 0;

    function automatic void mirror_reset();
      control_value       = 63;
      frames_expected     = 0;
      degenerate_expected = 0;
      outside_expected    = 0;
      merged_expected     = 0;
      overflow_expected   = 0;
      discarded_base      = 0;
      staged_valid        = 0;
      stream.clear();
    endfunction

    function automatic void mirror_write(logic [15:0] address, logic [31:0] data);
      int word;
      case (address)
        REG_CONTROL:            control_value = int'(data[5:0]);
        REG_STATUS:             if (data[STATUS_OVERFLOW]) overflow_expected = 0;
        REG_DROPPED_DEGENERATE: degenerate_expected = 0;
        REG_DROPPED_OUTSIDE:    outside_expected = 0;
        REG_MERGED_WORDS:       merged_expected = 0;
        REG_MERGE_CYCLES:       merged_expected = 0;
        REG_DROPPED_BEATS:      discarded_base = stream.discarded;
        default: begin
          if (address >= REG_CORRECTION && address < REG_CORRECTION + CORRECTION_WORDS) begin
            word = int'(address - REG_CORRECTION);
            if (word % 2 == 0) begin
              staged_valid = 1;
              staged_index = word;
              staged_value = data;
            end else if (staged_valid) begin
              if (staged_index == word - 1) begin
                correction_table[word-1] = staged_value;
                correction_known[word-1] = 1;
              end
              correction_table[word] = data;
              correction_known[word] = 1;
            end
          end
        end
      endcase
    endfunction

    task automatic ring_write(logic [15:0] address, logic [31:0] data);
      logic [7:0]  status;
      logic [31:0] echo;
      ring_access(8'h00, 1'b1, address, data, status, echo);
      if (status !== STATUS_DONE) fail($sformatf("write of %h to %h: status %h", data, address, status));
      else if (echo !== data) fail($sformatf("write of %h to %h: answer carries %h", data, address, echo));
      if (status === STATUS_DONE) mirror_write(address, data);
    endtask

    task automatic ring_read(logic [15:0] address, output logic [31:0] data);
      logic [7:0] status;
      ring_access(8'h00, 1'b0, address, 32'h0, status, data);
      if (status !== STATUS_DONE) fail($sformatf("read of %h: status %h", address, status));
    endtask

    task automatic ring_refused(logic [15:0] address, logic [31:0] data, string name);
      logic [7:0]  status;
      logic [31:0] echo;
      ring_access(8'h00, 1'b1, address, data, status, echo);
      if (status !== STATUS_NOT_ACCEPTED) fail($sformatf("%s: status %h, not refused", name, status));
    endtask

    task automatic ring_check(logic [15:0] address, logic [31:0] expected, string name);
      logic [31:0] data;
      ring_read(address, data);
      if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
    endtask

    task automatic write_correction(int die, logic [31:0] word0, logic [31:0] word1);
      ring_write(REG_CORRECTION + 16'(2 * die), word0);
      ring_write(REG_CORRECTION + 16'(2 * die + 1), word1);
    endtask

    task automatic check_correction(int die);
      ring_check(REG_CORRECTION + 16'(2 * die), correction_table[2*die], $sformatf("correction word %0d", 2 * die));
      ring_check(REG_CORRECTION + 16'(2 * die + 1), correction_table[2*die+1], $sformatf("correction word %0d", 2 * die + 1));
    endtask

    function automatic int dropped_beats_expected();
      return (stream.discarded - discarded_base > 65535) ? 65535 : stream.discarded - discarded_base;
    endfunction

    function automatic logic [31:0] status_expected();
      logic [31:0] value;
      value = '0;
      value[STATUS_SWEEP_DONE] = 1'b1;
      value[STATUS_INTAKE]     = 1'b1;
      value[STATUS_OVERFLOW]   = overflow_expected;
      return value;
    endfunction

    // Reads the counters once every frame has drained and nothing waits on the segment stream.
    task automatic check_counters();
      logic [31:0] words;
      logic [31:0] cycles;
      ring_check(REG_CONTROL, 32'(control_value), "CONTROL");
      ring_check(REG_FRAMES, 32'(frames_expected), "FRAMES");
      ring_check(REG_DROPPED_DEGENERATE, 32'(degenerate_expected), "DROPPED_DEGENERATE");
      ring_check(REG_DROPPED_OUTSIDE, 32'(outside_expected), "DROPPED_OUTSIDE");
      ring_check(REG_DROPPED_BEATS, 32'(dropped_beats_expected()), "DROPPED_BEATS");
      ring_read(REG_MERGED_WORDS, words);
      ring_read(REG_MERGE_CYCLES, cycles);
      if (words !== 32'(merged_expected))
        fail($sformatf("MERGED_WORDS reads %0d, the model merges %0d spans", words, merged_expected));
      if (words != 0 && (cycles == 0 || 2 * longint'(cycles) < longint'(words)))
        fail($sformatf("MERGE_CYCLES reads %0d for %0d words, more than two words a cycle", cycles, words));
      ring_check(REG_STATUS, status_expected(), "STATUS");
    endtask

    // START-UP
    // Both resets are asserted with an edge so that they act from a random start state too.
    task automatic start_up();
      #1;
      rst_n      = 1'b0;
      ring_rst_n = 1'b0;
      repeat (2) @(negedge clk);
      core_armed = 1;
      repeat (2) @(negedge ring_clk);
      ring_armed = 1;
      repeat (2) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      mirror_reset();
      repeat (4) @(negedge ring_clk);
    endtask

    task automatic wait_sweep();
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        ring_read(REG_STATUS, status);
        polls = polls + 1;
      end while (status[STATUS_SWEEP_DONE] !== 1'b1 && polls < 8);
      if (status[STATUS_SWEEP_DONE] !== 1'b1) fail("STATUS never shows the coverage sweep done");
    endtask

    task automatic set_stripes(int stripes);
      ring_write(REG_CONTROL, 32'(stripes - 1));
    endtask

    // FRAMES
    // Every die that a frame uses has its correction written first, since the table powers up unknown.
    function automatic logic [95:0] segment(longint x0, longint y0, longint x1, longint y1, longint width,
                                            int die, bit die_end);
      logic [95:0] bits;
      bits = encode_segment(x0, y0, x1, y1, width, die, die_end);
      bits[95:84] = 12'(draw(0, 4095));
      return bits;
    endfunction

    function automatic frame_model model_frame(int stripes, logic [95:0] segments[$]);
      frame_model model;
      int         die;
      model = new(stripes);
      foreach (segments[index]) begin
        die = int'(segments[index][82:76]);
        if (!correction_known[2*die] || !correction_known[2*die+1])
          fail($sformatf("bench error: die %0d is used before its correction is written", die));
        void'(model.add_segment(segments[index], correction_table[2*die], correction_table[2*die+1]));
      end
      return model;
    endfunction

    int  gap_max = 0;
    bit  odd_beats = 0;

    // A frame whose beats are already queued, such as the rest of a frame that a core reset cut
    function automatic expected_frame expect_frame(int stripes, logic [95:0] segments[$], bit exact = 1);
      expected_frame frame;
      frame = new();
      frame.number  = frames_queued;
      frame.stripes = stripes;
      frame.exact   = exact;
      frame.model   = model_frame(stripes, segments);
      frame.captured = new(stripes);
      frames_queued = frames_queued + 1;
      expected_frames.push_back(frame);

      frames_expected     = frames_expected + 1;
      degenerate_expected = degenerate_expected + frame.model.degenerate;
      outside_expected    = outside_expected + frame.model.outside;
      merged_expected     = merged_expected + frame.model.image.spans;
      if (frame.model.overflow) overflow_expected = 1;
      return frame;
    endfunction

    // Every beat passes through the stream model as it is queued, so a frame's segments are the ones
    // that the model pairs.
    function automatic void push_beat(logic [63:0] data, logic [7:0] keep, logic last, int gap);
      beat_t beat;
      stream.take(data, keep, last);
      beat.data       = data;
      beat.keep       = keep;
      beat.last       = last;
      beat.ends_frame = stream.frame_ended;
      beat.gap        = gap;
      segment_beats.push_back(beat);
    endfunction

    function automatic logic [7:0] other_keep();
      logic [7:0] keep;
      do keep = 8'(draw(0, 255)); while (keep == KEEP_FIRST || keep == KEEP_SECOND);
      return keep;
    endfunction

    // Beats that fetch must discard, placed where no second beat is due: a tkeep of no beat, a first
    // beat that the next one replaces, or a second beat with no first beat held.
    function automatic void push_noise();
      case (draw(0, 2))
        0:       push_beat(64'(next_random()), other_keep(), chance(30), int'(draw(0, gap_max)));
        1:       push_beat(64'(next_random()), KEEP_FIRST, chance(30), int'(draw(0, gap_max)));
        default: push_beat(64'(next_random()), KEEP_SECOND, 1'b0, int'(draw(0, gap_max)));
      endcase
    endfunction

    function automatic expected_frame queue_frame(int stripes, logic [95:0] segments[$], bit exact = 1);
      for (int index = 0; index < segments.size(); index++) begin
        if (odd_beats && chance(15)) push_noise();
        push_beat(segments[index][63:0], KEEP_FIRST, odd_beats && chance(10), int'(draw(0, gap_max)));
        if (odd_beats && chance(10)) push_beat(64'(next_random()), other_keep(), chance(30), 0);
        push_beat({32'(next_random()), segments[index][95:64]}, KEEP_SECOND, index == segments.size() - 1,
                  (gap_max > 0 && chance(20)) ? int'(draw(0, gap_max)) : 0);
      end
      if (!stream.frame_ended || stream.segments.size() != segments.size())
        fail($sformatf("bench error: the stream model pairs %0d of %0d segments", stream.segments.size(), segments.size()));
      return expect_frame(stripes, stream.segments, exact);
    endfunction

    // After a core reset the beats that still wait at the port are paired afresh. They may form at
    // most one frame, which takes the given size.
    function automatic int reparse_waiting_beats(int stripes);
      int frames;
      frames = 0;
      foreach (segment_beats[index]) begin
        stream.take(segment_beats[index].data, segment_beats[index].keep, segment_beats[index].last);
        segment_beats[index].ends_frame = stream.frame_ended;
        if (stream.frame_ended) begin
          if (frames > 0) fail("bench error: more than one frame waits at the port through a core reset");
          void'(expect_frame(stripes, stream.segments));
          frames++;
        end
      end
      return frames;
    endfunction

    task automatic send_frame(int stripes, logic [95:0] segments[$]);
      void'(queue_frame(stripes, segments, 1));
    endtask

    task automatic wait_done(longint limit_cycles, string what);
      longint start;
      start = cycle;
      while (expected_frames.size() != 0) begin
        @(negedge clk);
        if (cycle - start > limit_cycles)
          abort($sformatf("watchdog: %s, %0d frames not out after %0d cycles (stripe %0d beat %0d)",
                          what, expected_frames.size(), limit_cycles, stripe_index, beat_index));
      end
    endtask

    task automatic wait_intake(int count, longint limit_cycles);
      longint start;
      start = cycle;
      while (frames_ended < count) begin
        @(negedge clk);
        if (cycle - start > limit_cycles)
          abort($sformatf("watchdog: the segment stream took no frame end after %0d cycles", limit_cycles));
      end
    endtask

    function automatic longint frame_limit(int stripes, int segments);
      return 20000 + 8 * segments + 4000 * stripes;
    endfunction

    // A beat that waits at the port through a core reset must be taken at the first edge at which
    // s_axis_tready is high, and intake must not wait for the coverage sweep.
    task automatic check_first_beat(string what);
      while (rst_n !== 1'b1) @(negedge clk);
      while (first_take_pending || release_edges == 0) begin
        @(negedge clk);
        if (release_edges > 100) begin
          fail($sformatf("%s: no beat taken in 100 cycles after the core reset", what));
          return;
        end
      end
      if (first_take_edges != first_ready_edges + 1)
        fail($sformatf("%s: s_axis_tready rose after clock edge %0d from the release, but the waiting beat was taken at edge %0d",
                       what, first_ready_edges, first_take_edges));
      $display("%s: taken at clock edge %0d after the release", what, first_take_edges);
    endtask

    task automatic core_reset(real hold_ns);
      #(core_period * 0.3);
      rst_n = 1'b0;
      expected_frames.delete();
      stripe_index = 0;
      beat_index   = 0;
      held_valid   = 0;
      mirror_reset();
      #(hold_ns);
      rst_n = 1'b1;
    endtask

    // STROKE MIXES
    function automatic logic [95:0] random_segment(int stripes, int dies);
      longint x0;
      longint y0;
      longint dx;
      longint dy;
      longint width;
      longint height;
      int     kind;
      int     die;
      height = 256 * stripes;
      x0     = draw(-400, 16800);
      y0     = draw(-300, height + 100);
      dx     = draw(-2000, 2000);
      dy     = draw(0, 1500);
      width  = draw(8, 320);
      kind   = int'(draw(0, 99));
      if (kind < 12) dy = 0;
      else if (kind < 22) dx = 0;
      else if (kind < 28) begin
        dy = draw(1, 6);
        dx = draw(-8000, 8000);
      end else if (kind < 32) width = 0;
      else if (kind < 35) begin
        dx = 0;
        dy = 0;
      end else if (kind < 40) y0 = draw(-3000, -200);
      else if (kind < 44) y0 = draw(height + 200, height + 2000);
      else if (kind < 50) begin
        y0 = draw(-100, 100);
        dy = draw(height / 2, height + 200);
      end else if (kind < 56) begin
        dx = draw(-40, 40);
        dy = draw(-40, 40);
        width = draw(4, 64);
      end else if (kind < 60) width = draw(1000, 4095);
      die = die_numbers[draw(0, dies - 1)];
      if (chance(50)) return segment(x0 + dx, y0 + dy, x0, y0, width, die, chance(50));
      return segment(x0, y0, x0 + dx, y0 + dy, width, die, chance(50));
    endfunction

    function automatic logic [31:0] random_word0(int spread);
      return correction_word0(draw(-spread, spread), draw(-spread, spread));
    endfunction

    function automatic logic [31:0] random_word1(int theta);
      return correction_word1(draw(-theta, theta), draw(0, 1023), draw(0, 1023));
    endfunction

    int die_numbers[4] = '{0, 1, 2, 3};

    task automatic write_random_corrections(int dies, int spread, int theta);
      for (int index = 0; index < dies; index++)
        write_correction(die_numbers[index], random_word0(spread), random_word1(theta));
    endtask

    function automatic bit same_image(frame_image first, frame_image second);
      foreach (first.words[index]) if (first.words[index] !== second.words[index]) return 0;
      return 1;
    endfunction

    // MODEL SELF-TEST
    task automatic check_model();
      entry_t      entry;
      entry_t      unpacked;
      frame_image  image;
      segment_t    moved;
      correction_t correction;
      longint      root;
      longint      value;
      int          example;
      int          word;
      for (int index = 0; index < SETUP_EXAMPLES; index++) begin
        entry = setup_stroke(SETUP_TABLE[index][0], SETUP_TABLE[index][1], SETUP_TABLE[index][2],
                             SETUP_TABLE[index][3], SETUP_TABLE[index][4], int'(SETUP_TABLE[index][5]));
        if (int'(entry.result) != int'(SETUP_TABLE[index][6])) begin
          fail($sformatf("model example %0d: setup result %0d, expected %0d", index, entry.result, SETUP_TABLE[index][6]));
          continue;
        end
        if (entry.result != KEPT) continue;
        if (entry.r_top != SETUP_TABLE[index][7] || entry.r_bot != SETUP_TABLE[index][8] ||
            entry.c_top != SETUP_TABLE[index][9] || entry.m != SETUP_TABLE[index][10] ||
            entry.hw != SETUP_TABLE[index][11] || entry.cap_lo != SETUP_TABLE[index][12] ||
            entry.cap_hi != SETUP_TABLE[index][13])
          fail($sformatf("model example %0d: entry %0d %0d %0d %0d %0d %0d %0d", index, entry.r_top, entry.r_bot,
                         entry.c_top, entry.m, entry.hw, entry.cap_lo, entry.cap_hi));
        unpacked = unpack_entry(pack_entry(entry));
        if (unpacked.r_top != entry.r_top || unpacked.r_bot != entry.r_bot || unpacked.c_top != entry.c_top ||
            unpacked.m != entry.m || unpacked.hw != entry.hw || unpacked.cap_lo != entry.cap_lo ||
            unpacked.cap_hi != entry.cap_hi || unpacked.bucket != entry.bucket) fail($sformatf("model example %0d: the list entry does not hold its fields", index));
        image = new(int'(SETUP_TABLE[index][5]));
        image.draw(entry);
        if (image.spans != SETUP_TABLE[index][14])
          fail($sformatf("model example %0d: %0d spans, expected %0d", index, image.spans, SETUP_TABLE[index][14]));
      end
      for (int index = 0; index < WORD_EXAMPLES; index++) begin
        example = int'(WORD_TABLE[index][0]);
        entry = setup_stroke(SETUP_TABLE[example][0], SETUP_TABLE[example][1], SETUP_TABLE[example][2],
                             SETUP_TABLE[example][3], SETUP_TABLE[example][4], int'(SETUP_TABLE[example][5]));
        image = new(int'(SETUP_TABLE[example][5]));
        image.draw(entry);
        word  = int'(WORD_TABLE[index][1]) * ROW_WORDS + int'(WORD_TABLE[index][2]);
        value = longint'(image.words[word]);
        if (value != WORD_TABLE[index][3])
          fail($sformatf("model example %0d row %0d column %0d: word %h, expected %h", example, WORD_TABLE[index][1],
                         WORD_TABLE[index][2], value, WORD_TABLE[index][3]));
      end
      for (int index = 0; index < MOVE_EXAMPLES; index++) begin
        correction = decode_correction(correction_word0(MOVE_TABLE[index][5], MOVE_TABLE[index][6]),
                                       correction_word1(MOVE_TABLE[index][7], MOVE_TABLE[index][8], MOVE_TABLE[index][9]));
        moved = move_segment(decode_segment(encode_segment(MOVE_TABLE[index][0], MOVE_TABLE[index][1], MOVE_TABLE[index][2],
                                                           MOVE_TABLE[index][3], 16, 3, MOVE_TABLE[index][4] != 0)),
                             correction);
        if (moved.x0 != MOVE_TABLE[index][10] || moved.y0 != MOVE_TABLE[index][11] ||
            moved.x1 != MOVE_TABLE[index][12] || moved.y1 != MOVE_TABLE[index][13] || moved.die != 3)
          fail($sformatf("model move example %0d: %0d %0d %0d %0d", index, moved.x0, moved.y0, moved.x1, moved.y1));
      end
      for (longint number = 0; number < 3000; number++) begin
        value = (number < 1500) ? number : number * number * 1913 + number;
        root = isqrt(value);
        if (root * root > value || (root + 1) * (root + 1) <= value) fail($sformatf("model isqrt(%0d) = %0d", value, root));
      end
      if (floor_div(-7, 2) != -4 || floor_div(7, -2) != -4 || floor_div(-8, 2) != -4 || shift_floor(-1, 4) != -1)
        fail("model floor division");
    endtask

    // TESTS
    task automatic test_smoke();
      logic [95:0] segments[$];
      logic [31:0] data;
      logic [7:0]  status;

      start_up();
      ring_check(REG_ID, BLOCK_ID, "ID");
      ring_check(REG_CONTROL, 32'h3F, "CONTROL after reset");
      wait_sweep();
      ring_check(REG_STATUS, status_expected(), "STATUS after the sweep");

      // Unlisted and read-only addresses
      ring_check(16'h000A, 32'h0, "unlisted register 0x000A");
      ring_write(16'h000A, 32'hFFFF_FFFF);
      ring_check(16'h000A, 32'h0, "unlisted register 0x000A after a write");
      ring_check(REG_DROPPED_BEATS, 32'h0, "DROPPED_BEATS after reset");
      ring_write(16'h0200, 32'h1234_5678);
      ring_check(16'h0200, 32'h0, "unlisted register 0x0200");
      ring_write(REG_ID, 32'h0);
      ring_check(REG_ID, BLOCK_ID, "ID after a write");
      ring_write(REG_FRAMES, 32'h55);
      ring_check(REG_FRAMES, 32'h0, "FRAMES after a write");

      // Frame for another node
      ring_access(8'h02, 1'b1, REG_CONTROL, 32'h0000_0004, status, data);
      ring_check(REG_CONTROL, 32'h3F, "CONTROL after a frame for another node");

      ring_write(REG_CONTROL, 32'hFFFF_FFC1);
      ring_check(REG_CONTROL, 32'h0000_0001, "CONTROL upper bits");

      write_correction(0, correction_word0(0, 0), correction_word1(0, 0, 0));
      write_correction(1, correction_word0(24, -40), correction_word1(-900, 300, 20));
      check_correction(1);

      segments.push_back(segment(1600, 0, 1600, 256, 64, 0, 0));
      segments.push_back(segment(160, 40, 800, 40, 32, 0, 1));
      segments.push_back(segment(0, 0, 256, 256, 32, 0, 0));
      segments.push_back(segment(0, 100, 16000, 110, 16, 0, 0));
      segments.push_back(segment(3000, 120, 3600, 420, 48, 1, 0));
      segments.push_back(segment(5200, 60, 4700, 500, 40, 1, 1));
      segments.push_back(segment(9000, 250, 9400, 262, 90, 1, 0));
      segments.push_back(segment(12000, 10, 12000, 500, 200, 0, 0));
      segments.push_back(segment(100, 100, 300, 300, 0, 0, 0));
      segments.push_back(segment(100, -400, 100, -100, 32, 0, 0));
      send_frame(2, segments);
      wait_done(frame_limit(2, 10), "smoke frame");
      check_counters();

      segments.delete();
      segments.push_back(segment(4000, 8, 4300, 500, 120, 1, 0));
      segments.push_back(segment(200, 500, 15000, 20, 64, 0, 0));
      send_frame(2, segments);
      wait_done(frame_limit(2, 2), "second smoke frame");
      check_counters();

      // A second beat with no first beat held is discarded, and its tlast ends the frame
      segments.delete();
      segments.push_back(segment(2000, 40, 2600, 300, 48, 1, 0));
      segments.push_back(segment(7000, 10, 7000, 500, 64, 0, 1));
      segments.push_back(segment(9000, 300, 11000, 330, 32, 1, 0));
      foreach (segments[index]) begin
        push_beat(segments[index][63:0], KEEP_FIRST, 1'b0, 0);
        push_beat({32'(next_random()), segments[index][95:64]}, KEEP_SECOND, 1'b0, 0);
      end
      push_beat(64'(next_random()), KEEP_SECOND, 1'b1, 0);
      if (!stream.frame_ended) fail("bench error: the stream model keeps the frame open");
      void'(expect_frame(2, stream.segments));
      wait_done(frame_limit(2, 3), "frame ended by a discarded beat");
      ring_check(REG_SEGMENTS, 32'h3, "SEGMENTS of a frame ended by a discarded beat");
      check_counters();

      // Core reset with the synchronizer bypassed
      test_mode = 1'b1;
      core_reset(2 * core_period);
      repeat (4) @(negedge clk);
      test_mode = 1'b0;
      check_counters();
      check_correction(1);
    endtask

    task automatic test_workload();
      logic [95:0] segments[$];
      logic [31:0] words;
      logic [31:0] cycles;
      longint      x0;
      longint      y0;
      longint      dx;
      longint      dy;
      int          least;
      expected_frame frame;
      localparam int STRIPES = 8;

      start_up();
      write_random_corrections(4, 48, 300);
      set_stripes(STRIPES);
      ring_write(REG_MERGED_WORDS, 32'h0);

      for (int index = 0; index < LIST_ENTRIES; index++) begin
        dy = draw(16 * 10, 16 * 40);
        dx = draw(-dy, dy);
        x0 = draw(0, 16000);
        y0 = draw(-16 * 8, 256 * STRIPES - 16 * 8);
        segments.push_back(segment(x0, y0, x0 + dx, y0 + dy, draw(80, 400), index % 4, draw(0, 1) == 1));
      end
      frame = queue_frame(STRIPES, segments);
      least = frame.model.image.stripe_spans[0];
      foreach (frame.model.image.stripe_spans[index])
        if (frame.model.image.stripe_spans[index] < least) least = frame.model.image.stripe_spans[index];
      $display("workload: %0d spans, at least %0d in every stripe", frame.model.image.spans, least);

      wait_done(frame_limit(STRIPES, LIST_ENTRIES), "workload frame");
      ring_read(REG_MERGED_WORDS, words);
      ring_read(REG_MERGE_CYCLES, cycles);
      if (words !== 32'(merged_expected)) fail($sformatf("MERGED_WORDS reads %0d, the model merges %0d spans", words, merged_expected));
      if (cycles == 0) fail("MERGE_CYCLES reads 0 after the workload");
      else $display("FIGURE merge_words_per_kcycle %0d", (1000 * longint'(words)) / longint'(cycles));
      $display("FIGURE drain_cycles %0d", drain_cycles_worst);
      check_counters();
    endtask

    task automatic test_stalls();
      logic [95:0] segments[$];
      start_up();
      write_random_corrections(3, 64, 600);
      set_stripes(4);
      ready_mode          = READY_RANDOM;
      ready_low_percent   = 35;
      long_drop_per_mille = 4;
      long_drop_min       = 100;
      long_drop_max       = 1500;
      gap_max             = 3;
      for (int index = 0; index < 160; index++) segments.push_back(random_segment(4, 3));
      send_frame(4, segments);
      segments.delete();
      for (int index = 0; index < 120; index++) segments.push_back(random_segment(4, 3));
      wait_intake(1, 20000);
      send_frame(4, segments);
      wait_done(2 * frame_limit(4, 160) + 60000, "stalled frames");
      ready_mode = READY_ALWAYS;
      check_counters();
    endtask

    task automatic test_narrow();
      logic [95:0] segments[$];
      logic [31:0] words;
      logic [31:0] cycles;
      longint      rate;
      longint      x0;
      longint      y0;
      longint      dx;
      longint      dy;
      localparam int STRIPES = 8;

      start_up();
      write_random_corrections(2, 32, 200);
      set_stripes(STRIPES);
      ring_write(REG_MERGE_CYCLES, 32'h0);
      for (int index = 0; index < 256; index++) begin
        dy = draw(16 * 40, 16 * 90);
        dx = draw(-dy / 2, dy / 2);
        x0 = draw(0, 16300);
        y0 = draw(-16 * 20, 256 * STRIPES - 16 * 40);
        segments.push_back(segment(x0, y0, x0 + dx, y0 + dy, draw(12, 32), index % 2, 0));
      end
      send_frame(STRIPES, segments);
      wait_done(frame_limit(STRIPES, 256), "narrow frame");
      ring_read(REG_MERGED_WORDS, words);
      ring_read(REG_MERGE_CYCLES, cycles);
      if (words !== 32'(merged_expected)) fail($sformatf("MERGED_WORDS reads %0d, the model merges %0d spans", words, merged_expected));
      rate = (cycles == 0) ? 0 : (1000 * longint'(words)) / longint'(cycles);
      $display("FIGURE narrow_merge_words_per_kcycle %0d", rate);
      // Three engines merge at most 1500 words in 1000 cycles, so a higher rate shows that every engine works.
      if (rate <= 1500) fail($sformatf("narrow strokes merge %0d words in 1000 cycles, no more than three engines give", rate));
      check_counters();
    endtask

    task automatic test_edges();
      logic [95:0] segments[$];
      localparam int FIRST = 3;
      localparam int WIDE = 64;
      localparam int LAST = 5;

      start_up();
      write_correction(0, correction_word0(0, 0), correction_word1(0, 0, 0));
      write_correction(1, correction_word0(-20, 12), correction_word1(700, 512, 24));
      write_correction(2, correction_word0(1000, 1000), correction_word1(0, 0, 0));
      write_correction(3, correction_word0(-1000, -1000), correction_word1(0, 0, 0));
      set_stripes(FIRST);

      // Frame of three stripes, y from 0 to 767
      segments.push_back(segment(3000, -300, 3200, 200, 48, 0, 0));      // top
      segments.push_back(segment(5000, -500, 5200, -50, 48, 0, 0));      // above
      segments.push_back(segment(1000, 600, 1300, 1000, 64, 0, 0));      // bottom
      segments.push_back(segment(7000, 762, 9000, 762, 64, 0, 0));       // bottom, flat
      segments.push_back(segment(4000, 800, 4200, 1200, 64, 0, 0));      // below
      segments.push_back(segment(-400, 100, 300, 180, 40, 0, 0));        // left
      segments.push_back(segment(16000, 300, 16800, 350, 40, 0, 0));     // right
      segments.push_back(segment(16500, 100, 16600, 400, 40, 0, 0));     // right of the frame, along y
      segments.push_back(segment(-300, 100, -200, 400, 40, 0, 0));       // left of the frame, along y
      segments.push_back(segment(-40, 100, -40, 400, 160, 0, 0));        // word column -1
      segments.push_back(segment(16400, 100, 16400, 400, 160, 0, 0));    // word column 64
      segments.push_back(segment(-300, -300, 300, 300, 64, 0, 0));       // top left corner
      segments.push_back(segment(16000, 700, 16700, 900, 64, 0, 0));     // bottom right corner
      segments.push_back(segment(0, -1000, 1000, -999, 4000, 0, 0));     // c_top saturates
      segments.push_back(segment(1000, -1000, 0, -999, 4000, 0, 0));     // c_top saturates below
      segments.push_back(segment(4000, 16, 12000, 32700, 24, 2, 1));     // moved y saturates
      segments.push_back(segment(5000, 700, 7000, -32700, 24, 3, 1));    // moved y saturates below
      segments.push_back(segment(32700, 100, 16000, 200, 24, 2, 0));     // moved x saturates
      segments.push_back(segment(-32700, 300, 100, 400, 24, 3, 0));      // moved x saturates below
      segments.push_back(segment(8000, 10, 8100, 2000, 96, 0, 0));       // every stripe and below
      segments.push_back(segment(10000, 650, 10300, 900, 96, 1, 0));     // last stripe and below
      segments.push_back(segment(-2000, 200, 20000, 260, 32, 1, 1));     // both sides
      segments.push_back(segment(12000, -32768, 12100, 32767, 24, 0, 0)); // full height
      send_frame(FIRST, segments);
      wait_done(frame_limit(FIRST, 23), "frame of three stripes");
      check_counters();

      // Full frame of 64 stripes with a trace over its bottom edge
      set_stripes(WIDE);
      segments.delete();
      segments.push_back(segment(6000, 16160, 6400, 17600, 48, 0, 0));
      segments.push_back(segment(9000, 16300, 9300, 16500, 64, 1, 1));
      segments.push_back(segment(500, 0, 700, 300, 32, 0, 0));
      segments.push_back(segment(2000, 8000, 2600, 8400, 32, 0, 0));
      send_frame(WIDE, segments);
      wait_done(frame_limit(WIDE, 4), "frame of 64 stripes");
      check_counters();

      // Stale buckets would draw these strokes twice or lock the walk
      set_stripes(LAST);
      segments.delete();
      for (int index = 0; index < 12; index++)
        segments.push_back(segment(600 + 1300 * index, 4 + 30 * index, 700 + 1300 * index, 1270, 6, index % 2, 0));
      segments.push_back(segment(100, 1000, 15000, 1004, 6, 0, 0));
      send_frame(LAST, segments);
      wait_done(frame_limit(LAST, 13), "frame after the full frame");
      check_counters();
    endtask

    task automatic test_overflow();
      logic [95:0] segments[$];
      logic [31:0] data;
      longint      x0;
      longint      y0;
      longint      dx;
      longint      dy;
      localparam int STRIPES = 4;
      localparam int TOTAL = 530;
      localparam int PAUSE = 520;

      start_up();
      write_random_corrections(2, 32, 200);
      set_stripes(STRIPES);
      for (int index = 0; index < TOTAL; index++) begin
        x0 = draw(0, 16000);
        y0 = draw(0, 900);
        dx = draw(-800, 800);
        dy = draw(0, 300);
        case (index % 10)
          3:       segments.push_back(segment(x0, y0, x0 + dx, y0 + dy, 0, 0, 0));
          5:       segments.push_back(segment(800, 200, 800, 200, 40, 1, 0));
          6:       segments.push_back(segment(x0, -900, x0 + dx, -300, 40, 0, 0));
          7:       segments.push_back(segment(-900, 300, -100, 340, 40, 1, 0));
          8:       segments.push_back(segment(x0, 1100, x0 + dx, 1500, 40, 0, 1));
          default: segments.push_back(segment(x0, y0, x0 + dx, y0 + dy, draw(16, 120), index % 2, 0));
        endcase
      end
      segment_limit = segment_beats_taken + 2 * PAUSE;
      gap_max = 3;
      send_frame(STRIPES, segments);
      gap_max = 0;

      // Count past the list's size
      while (segment_beats_taken < segment_limit) begin
        @(negedge clk);
        if (cycle > 100000) abort("watchdog: the first segments of the overflowing frame were not taken");
      end
      ring_check(REG_SEGMENTS, 32'(PAUSE), "SEGMENTS in the middle of the frame");
      ring_read(REG_STATUS, data);
      if (data[STATUS_OVERFLOW] !== 1'b1) fail($sformatf("STATUS %h has no overflow after %0d segments", data, PAUSE));
      if (data[STATUS_INTAKE] !== 1'b1) fail($sformatf("STATUS %h has no intake in the middle of a frame", data));
      segment_limit = 32'h7FFF_FFFF;

      // Render of the frame lasts long enough to read the count
      wait_intake(1, 5000);
      ring_check(REG_SEGMENTS, 32'(TOTAL), "SEGMENTS after the frame's last segment");
      ring_read(REG_STATUS, data);
      if (data[STATUS_RENDER] !== 1'b1 || data[STATUS_SWEEP_DONE] !== 1'b1 || data[STATUS_OVERFLOW] !== 1'b1)
        fail($sformatf("STATUS %h during render of an overflowing frame", data));
      wait_done(frame_limit(STRIPES, TOTAL), "overflowing frame");
      check_counters();

      // Clears
      ring_write(REG_STATUS, 32'h0000_0008);
      ring_write(REG_DROPPED_DEGENERATE, 32'h0);
      ring_write(REG_DROPPED_OUTSIDE, 32'h1);
      ring_write(REG_MERGE_CYCLES, 32'h0);
      check_counters();
      ring_check(REG_MERGE_CYCLES, 32'h0, "MERGE_CYCLES after the clear");

      // Short strokes on both sides of the list's end, with gaps in the stream
      segments.delete();
      for (int index = 0; index < LIST_ENTRIES + 3; index++) begin
        x0 = draw(0, 16300);
        y0 = draw(-20, 1000);
        segments.push_back(segment(x0, y0, x0 + draw(-60, 60), y0 + draw(0, 60), draw(8, 40), index % 2, 0));
      end
      gap_max = 5;
      send_frame(STRIPES, segments);
      gap_max = 0;
      wait_done(frame_limit(STRIPES, LIST_ENTRIES), "second overflowing frame");
      check_counters();

      // The same without gaps, so that the kept and dropped segments at the list's end follow each other closely
      segments.delete();
      for (int index = 0; index < LIST_ENTRIES + 2; index++) begin
        x0 = draw(0, 16300);
        y0 = draw(-20, 1000);
        segments.push_back(segment(x0, y0, x0 + draw(-60, 60), y0 + draw(0, 60), draw(8, 40), index % 2, 0));
      end
      send_frame(STRIPES, segments);
      wait_done(frame_limit(STRIPES, LIST_ENTRIES), "overflowing frame without gaps");
      check_counters();

      // DROPPED_BEATS stops at its largest value
      for (int index = 0; index < 65540; index++) push_beat(64'(next_random()), other_keep(), chance(5), 0);
      while (segment_beats.size() != 0) begin
        @(negedge clk);
        if (cycle > 2000000) abort("watchdog: discarded beats were not taken");
      end
      check_counters();
      ring_write(REG_DROPPED_BEATS, 32'h0);
      ring_check(REG_DROPPED_BEATS, 32'h0, "DROPPED_BEATS after the clear");
    endtask

    // Strokes of the rewritten die stand apart, so that each can be judged alone.
    task automatic test_correction();
      logic [95:0] segments[$];
      logic [31:0] old_word0;
      logic [31:0] old_word1;
      logic [31:0] new_word0;
      logic [31:0] new_word1;
      frame_model  old_models[$];
      frame_model  new_models[$];
      frame_model  one;
      expected_frame frame;
      int          owner[];
      bit          matches_old[];
      bit          matches_new[];
      int          pixels;
      int          word;
      int          olds;
      int          news;
      bit          seen_new;
      logic [1:0]  value;
      logic [1:0]  old_value;
      logic [1:0]  new_value;
      int          stroke;
      localparam int STRIPES = 2;
      localparam int MOVED = 5;
      localparam int STEADY = 6;
      localparam int STROKES = 40;

      start_up();
      old_word0 = correction_word0(16, 8);
      old_word1 = correction_word1(400, 512, 8);
      new_word0 = correction_word0(-40, 20);
      new_word1 = correction_word1(-400, 512, 8);
      write_correction(MOVED, old_word0, old_word1);
      write_correction(STEADY, correction_word0(-8, 0), correction_word1(100, 300, 20));
      set_stripes(STRIPES);

      for (int index = 0; index < STROKES; index++) begin
        if (index % 5 == 4)
          segments.push_back(segment(640 + 384 * index, 300, 700 + 384 * index, 480, 24, STEADY, 0));
        else
          segments.push_back(segment(640 + 384 * index, 32, 700 + 384 * index, 440, 40, MOVED, index % 3 == 0));
      end
      foreach (segments[index]) begin
        one = new(STRIPES);
        if (index % 5 == 4) void'(one.add_segment(segments[index], correction_table[2*STEADY], correction_table[2*STEADY+1]));
        else void'(one.add_segment(segments[index], old_word0, old_word1));
        old_models.push_back(one);
        one = new(STRIPES);
        if (index % 5 == 4) void'(one.add_segment(segments[index], correction_table[2*STEADY], correction_table[2*STEADY+1]));
        else void'(one.add_segment(segments[index], new_word0, new_word1));
        new_models.push_back(one);
        if (index % 5 != 4 && same_image(old_models[index].image, new_models[index].image))
          fail($sformatf("bench error: stroke %0d looks the same under both corrections", index));
      end

      gap_max = 80;
      frame = queue_frame(STRIPES, segments, 0);
      gap_max = 0;

      // Rewrite the pair once a quarter of the strokes are in
      while (segment_beats.size() > 2 * STROKES * 3 / 4) @(negedge clk);
      ring_write(REG_CORRECTION + 16'(2 * MOVED), new_word0);
      ring_check(REG_CORRECTION + 16'(2 * MOVED), old_word0, "even correction word before its pair is written");
      ring_write(REG_CORRECTION + 16'(2 * MOVED + 1), new_word1);
      if (segment_beats.size() < 8) fail("bench error: the correction was rewritten after its die's segments");
      check_correction(MOVED);
      wait_done(frame_limit(STRIPES, STROKES) + 100 * STROKES, "frame with a rewritten correction");

      // Judge each stroke against its old and new image
      pixels = STRIPES * STRIPE_WORDS * 16;
      owner = new[pixels];
      matches_old = new[STROKES];
      matches_new = new[STROKES];
      foreach (owner[index]) owner[index] = -1;
      for (int index = 0; index < STROKES; index++) begin
        matches_old[index] = 1;
        matches_new[index] = 1;
        for (word = 0; word < STRIPES * STRIPE_WORDS; word++) begin
          if (old_models[index].image.words[word] == 0 && new_models[index].image.words[word] == 0) continue;
          for (int pixel = 16 * word; pixel < 16 * word + 16; pixel++) begin
            if (old_models[index].image.words[word][2*(pixel%16)+:2] != 0 || new_models[index].image.words[word][2*(pixel%16)+:2] != 0) begin
              if (owner[pixel] >= 0) fail($sformatf("bench error: strokes %0d and %0d overlap", owner[pixel], index));
              owner[pixel] = index;
            end
          end
        end
      end
      for (int pixel = 0; pixel < pixels; pixel++) begin
        word   = pixel / 16;
        value  = frame.captured.words[word][2*(pixel%16)+:2];
        stroke = owner[pixel];
        if (stroke < 0) begin
          if (value !== 2'd0) begin
            fail($sformatf("correction frame: pixel %0d of stripe %0d row %0d has coverage %0d outside every stroke",
                           pixel % 1024, word / STRIPE_WORDS, (word % STRIPE_WORDS) / ROW_WORDS, value));
            break;
          end
        end else begin
          old_value = old_models[stroke].image.words[word][2*(pixel%16)+:2];
          new_value = new_models[stroke].image.words[word][2*(pixel%16)+:2];
          if (value !== old_value) matches_old[stroke] = 0;
          if (value !== new_value) matches_new[stroke] = 0;
        end
      end
      olds = 0;
      news = 0;
      seen_new = 0;
      for (int index = 0; index < STROKES; index++) begin
        if (index % 5 == 4) begin
          if (!matches_old[index]) fail($sformatf("correction frame: steady stroke %0d does not match the model", index));
        end else if (matches_old[index]) begin
          olds = olds + 1;
          if (seen_new) fail($sformatf("correction frame: stroke %0d uses the old correction after a stroke that used the new", index));
        end else if (matches_new[index]) begin
          news = news + 1;
          seen_new = 1;
        end else begin
          fail($sformatf("correction frame: stroke %0d matches neither the whole old nor the whole new correction", index));
        end
      end
      $display("correction: %0d strokes moved by the old pair, %0d by the new", olds, news);
      if (olds == 0 || news == 0) fail("correction frame: the rewrite did not land in the middle of the die's segments");

      // The new pair holds for the next frame
      ring_write(REG_MERGED_WORDS, 32'h0);
      segments.delete();
      for (int index = 0; index < 30; index++) segments.push_back(random_segment(STRIPES, 1));
      for (int index = 0; index < 30; index++) segments[index][82:76] = 7'(MOVED);
      send_frame(STRIPES, segments);
      wait_done(frame_limit(STRIPES, 30), "frame after the rewrite");
      check_counters();
    endtask

    task automatic test_random();
      logic [95:0] segments[$];
      int          stripes;
      int          next_stripes;
      int          count;
      int          taken;
      longint      limit;
      longint      start;
      start_up();
      die_numbers = '{0, 37, 64, 127};
      write_random_corrections(4, 64, 2047);
      ready_mode          = READY_RANDOM;
      ready_low_percent   = int'(draw(0, 40));
      long_drop_per_mille = int'(draw(0, 3));
      long_drop_min       = 20;
      long_drop_max       = 600;
      gap_max             = int'(draw(0, 4));
      odd_beats           = 1;
      stripes             = int'(draw(1, 6));
      set_stripes(stripes);
      limit = 0;
      for (int frame = 0; frame < 3; frame++) begin
        segments.delete();
        count = int'(draw(20, 140));
        for (int index = 0; index < count; index++) segments.push_back(random_segment(stripes, 4));
        taken = segment_beats_taken;
        send_frame(stripes, segments);
        limit = limit + frame_limit(stripes, count) + 30000;

        // Next frame's size is written once this one has started
        start = cycle;
        while (segment_beats_taken == taken) begin
          @(negedge clk);
          if (cycle - start > 60000) abort("watchdog: a random frame never started");
        end
        next_stripes = int'(draw(1, 6));
        set_stripes(next_stripes);
        wait_intake(frame + 1, 60000);
        stripes = next_stripes;
      end
      wait_done(limit, "random frames");
      ready_mode = READY_ALWAYS;
      check_counters();
      ring_write(REG_DROPPED_BEATS, 32'h0000_0001);

      // A correction rewritten between frames
      write_random_corrections(4, 64, 2047);
      segments.delete();
      for (int index = 0; index < 50; index++) segments.push_back(random_segment(stripes, 4));
      send_frame(stripes, segments);
      wait_done(frame_limit(stripes, 50), "frame after new corrections");
      ring_check(REG_SEGMENTS, 32'd50, "SEGMENTS of a frame with discarded beats");
      $display("random: %0d beats discarded since the last clear", dropped_beats_expected());
      check_counters();
    endtask

    // Ring resets at each byte of a write to a correction word, which cannot land before its data is in.
    task automatic test_ring_reset();
      logic [95:0]     segments[$];
      logic [8:0][7:0] bytes;
      logic [31:0]     old_value;
      logic [31:0]     new_value;
      logic [31:0]     data;
      logic [7:0]      status;
      longint          arrival;
      bit              answered;
      int              landed;
      int              word;
      int              offsets[12] = '{3, 7, 8, 9, 10, 11, 12, 13, 14, 15, 18, 21};

      start_up();
      write_random_corrections(2, 64, 500);
      set_stripes(4);
      for (int index = 0; index < 120; index++) segments.push_back(random_segment(4, 2));
      send_frame(4, segments);

      landed = 0;
      foreach (offsets[trial]) begin
        word = 2 * (64 + trial) + 1;
        old_value = 32'(next_random());
        new_value = ~old_value;
        ring_write(REG_CORRECTION + 16'(word), old_value);

        bytes = ring_bytes(8'h00, 1'b1, REG_CORRECTION + 16'(word), new_value);
        ring_wait_spacing();
        fork
          ring_send(bytes, arrival);
          begin
            @(negedge ring_clk);
            repeat (offsets[trial]) @(negedge ring_clk);
            ring_rst_n = 1'b0;
          end
        join
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        // The first cycle in which the node is out of reset
        repeat (1) @(negedge ring_clk);
        ring_last_start = -1000;
        if (offsets[trial] > 16 && ring_frames.size() > 0) begin
          if (ring_frames[0].start != arrival + 16 || ring_frames[0].count >= 9)
            fail($sformatf("ring reset at byte %0d: the node sent a frame of %0d bytes", offsets[trial], ring_frames[0].count));
          ring_frames.delete();
        end
        ring_read(REG_CORRECTION + 16'(word), data);
        if (data === new_value) begin
          landed = landed + 1;
          correction_table[word] = new_value;
          if (offsets[trial] <= 7) fail($sformatf("ring reset at byte %0d: the write landed before its data was in", offsets[trial]));
        end else if (data !== old_value) begin
          fail($sformatf("ring reset at byte %0d: correction word %0d reads %h, neither old %h nor new %h",
                         offsets[trial], word, data, old_value, new_value));
        end
      end
      $display("ring reset: %0d of %0d interrupted writes landed", landed, $size(offsets));

      // A frame that starts as the reset pin releases is cut by the synchronizer and must not be taken
      word = 2 * 100 + 1;
      old_value = 32'h0F0F_1234;
      ring_write(REG_CORRECTION + 16'(word), old_value);
      repeat (40) @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (3) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_last_start = -1000;
      ring_in_valid = 1'b1;
      bytes = ring_bytes(8'h00, 1'b1, REG_CORRECTION + 16'(word), 32'hDEAD_BEEF);
      for (int index = 0; index < 9; index++) begin
        ring_in_data = bytes[index];
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      repeat (40) @(negedge ring_clk);
      if (ring_frames.size() != 0) begin
        fail($sformatf("a frame cut by the ring reset was answered (%0d bytes)", ring_frames[0].count));
        ring_frames.delete();
      end
      ring_check(REG_CORRECTION + 16'(word), old_value, "correction word written by a frame cut by the ring reset");

      ring_check(REG_CONTROL, 32'h3, "CONTROL after ring resets");
      check_correction(0);
      check_correction(1);
      wait_done(frame_limit(4, 120) + 40000, "frame under ring resets");
      check_counters();
    endtask

    // The reset falls a number of core cycles after the frame starts, and the frame starts on a ring cycle
    // of the given parity, because the two clocks' phase alternates by half a core cycle.
    longint reset_cycle = 0;

    task automatic write_across_reset(logic [15:0] address, logic [31:0] data, int cycles, int parity,
                                      output logic [7:0] status);
      logic [8:0][7:0] bytes;
      logic [31:0]     echo;
      longint          arrival;
      bit              answered;
      bytes = ring_bytes(8'h00, 1'b1, address, data);
      ring_wait_spacing();
      if (ring_cycle % 2 != parity) @(negedge ring_clk);
      fork
        ring_send(bytes, arrival);
        begin
          @(negedge ring_clk);
          repeat (cycles) @(posedge clk);
          #(0.3 * core_period);
          rst_n = 1'b0;
          reset_cycle = cycle;
          mirror_reset();
          #(3 * core_period);
          rst_n = 1'b1;
        end
      join
      ring_answer(bytes, arrival, status, echo, answered);
    endtask

    // Outcome 0: the pair landed and was acknowledged, 1: landed with status not accepted, 2: did not land.
    task automatic pair_write_trial(int die, int cycles, int parity, output int outcome);
      logic [31:0] old_pair[2];
      logic [31:0] new_pair[2];
      logic [31:0] data[2];
      logic [7:0]  status;
      old_pair[0] = correction_table[2*die];
      old_pair[1] = correction_table[2*die+1];
      new_pair[0] = ~old_pair[0];
      new_pair[1] = ~old_pair[1];
      ring_write(REG_CORRECTION + 16'(2 * die), new_pair[0]);
      write_across_reset(REG_CORRECTION + 16'(2 * die + 1), new_pair[1], cycles, parity, status);
      ring_read(REG_CORRECTION + 16'(2 * die), data[0]);
      ring_read(REG_CORRECTION + 16'(2 * die + 1), data[1]);
      outcome = 2;
      if (data[0] === new_pair[0] && data[1] === new_pair[1]) begin
        correction_table[2*die]   = new_pair[0];
        correction_table[2*die+1] = new_pair[1];
        outcome = (status === STATUS_DONE) ? 0 : 1;
      end else if (data[0] === old_pair[0] && data[1] === old_pair[1]) begin
        if (status === STATUS_DONE)
          fail($sformatf("reset in cycle %0d, %0d cycles into the write of an odd word: status done but the old pair stands",
                         reset_cycle, cycles));
      end else begin
        fail($sformatf("reset in cycle %0d, %0d cycles into the write of an odd word: status %h, the table holds %h %h, neither old %h %h nor new %h %h",
                       reset_cycle, cycles, status, data[0], data[1], old_pair[0], old_pair[1], new_pair[0], new_pair[1]));
        correction_table[2*die]   = data[0];
        correction_table[2*die+1] = data[1];
      end
    endtask

    // A frame streams in, and the core is reset in the cycle after the first beat (split) or the
    // second beat of segment `cut` is taken. The beats after it wait at the port through the reset,
    // and what the stream model makes of them is drawn with CONTROL's reset size. A frame of
    // `next_stripes` follows.
    task automatic reset_in_stream(int stripes, int count, int cut, bit split, int next_stripes);
      logic [95:0] segments[$];
      int          first;
      int          rest_frames;
      int          rest_stripes;

      if (segment_beats.size() != 0) fail("bench error: beats still wait before a reset in the stream");
      set_stripes(stripes);
      for (int index = 0; index < count; index++) segments.push_back(random_segment(stripes, 3));
      first = segment_beats_taken;
      gap_max = 2;
      send_frame(stripes, segments);
      gap_max = 0;

      marked_beat_due = 0;
      marked_beat = first + 2 * cut + (split ? 0 : 1);
      wait (marked_beat_due);
      marked_beat = -1;
      marked_beat_due = 0;
      @(posedge clk);
      core_reset(3 * core_period);
      rest_stripes = control_value + 1;
      rest_frames = reparse_waiting_beats(rest_stripes);
      if (rest_frames != ((cut < count - 1) ? 1 : 0)) fail("bench error: the stream model finds the wrong number of frames after the cut");
      check_first_beat(split ? "second beat held through a core reset" : "first beat held through a core reset");
      wait_done(frame_limit(rest_stripes, count), "rest of a frame cut by a core reset");
      while (segment_beats.size() != 0) @(negedge clk);
      repeat (4) @(negedge clk);
      ring_check(REG_SEGMENTS, 32'(count - 1 - cut), "SEGMENTS after the rest of a cut frame");
      check_counters();

      set_stripes(next_stripes);
      segments.delete();
      for (int index = 0; index < 50; index++) segments.push_back(random_segment(next_stripes, 3));
      send_frame(next_stripes, segments);
      wait_done(frame_limit(next_stripes, 50), "frame after a reset in the stream");
      check_counters();
    endtask

    // Core resets in mid-render, across the handshake of a write, and as an access arrives.
    task automatic test_core_reset();
      logic [95:0]     segments[$];
      logic [8:0][7:0] bytes;
      logic [31:0]     data[2];
      logic [7:0]      status;
      logic [31:0]     echo;
      longint          arrival;
      bit              answered;
      int              outcomes[3];
      int              outcome;
      int              die;
      real             delay;
      int              last_missed;
      int              first_landed;
      localparam int PAIR_DIE = 100;

      start_up();
      write_random_corrections(3, 64, 800);
      set_stripes(4);
      for (int index = 0; index < 200; index++) segments.push_back(random_segment(4, 3));
      send_frame(4, segments);

      // Mid-render
      while (!(frames_received == 0 && stripe_index == 1 && beat_index > 200)) begin
        @(negedge clk);
        if (cycle > 200000) abort("watchdog: the frame before the core reset never reached stripe 1");
      end
      if (segment_beats.size() != 0) fail("bench error: beats still wait at the core reset");
      core_reset(4 * core_period);

      // Access in the first ring cycle after the release
      bytes = ring_bytes(8'h00, 1'b1, REG_CONTROL, 32'h1);
      ring_last_start = -1000;
      ring_send(bytes, arrival);
      ring_answer(bytes, arrival, status, echo, answered);
      if (status !== STATUS_DONE) fail($sformatf("access in the first ring cycle after the core reset: status %h", status));
      else mirror_write(REG_CONTROL, 32'h1);
      ring_check(REG_CONTROL, 32'h1, "CONTROL written right after the core reset");
      ring_check(REG_SEGMENTS, 32'h0, "SEGMENTS after the core reset");
      ring_check(REG_MERGED_WORDS, 32'h0, "MERGED_WORDS after the core reset");
      ring_check(REG_MERGE_CYCLES, 32'h0, "MERGE_CYCLES after the core reset");
      for (die = 0; die < 3; die++) check_correction(die);
      check_counters();

      // Release while a write arrives
      for (int trial = 0; trial < 8; trial++) begin
        repeat (40) @(negedge ring_clk);
        rst_n = 1'b0;
        mirror_reset();
        bytes = ring_bytes(8'h00, 1'b1, REG_CONTROL, 32'(trial + 8));
        delay = 600.0 + 100.0 * trial;
        fork
          ring_send(bytes, arrival);
          begin
            #(delay);
            rst_n = 1'b1;
          end
        join
        ring_answer(bytes, arrival, status, echo, answered);
        ring_read(REG_CONTROL, data[0]);
        if (status === STATUS_DONE && data[0] !== 32'(trial + 8))
          fail($sformatf("release %0.0f ns into a write: status done but CONTROL reads %h", delay, data[0]));
        if (status === STATUS_NOT_ACCEPTED && data[0] !== 32'h3F)
          fail($sformatf("release %0.0f ns into a write: status not accepted but CONTROL reads %h", delay, data[0]));
        if (status === STATUS_DONE) mirror_write(REG_CONTROL, 32'(trial + 8));
      end

      // Reset across an odd word's write, coarse and then cycle by cycle
      write_correction(PAIR_DIE, 32'(next_random()), 32'(next_random()));
      outcomes = '{0, 0, 0};
      last_missed = 0;
      first_landed = 0;
      for (int cycles = 48; cycles <= 108; cycles += 6) begin
        pair_write_trial(PAIR_DIE, cycles, 0, outcome);
        outcomes[outcome]++;
        if (outcome == 2) last_missed = cycles;
        else if (first_landed == 0) first_landed = cycles;
      end
      if (first_landed == 0) fail("no write landed across a core reset up to 108 cycles into its frame");
      for (int parity = 0; parity < 2; parity++) begin
        for (int cycles = last_missed + 1; cycles <= first_landed + 3; cycles++) begin
          pair_write_trial(PAIR_DIE, cycles, parity, outcome);
          outcomes[outcome]++;
        end
      end
      $display("core reset across a pair write: %0d landed and acknowledged, %0d landed after the reset cut the acknowledge, %0d did not land",
               outcomes[0], outcomes[1], outcomes[2]);
      if (outcomes[1] == 0) $display("core reset across a pair write: no reset fell between the write and its acknowledge");

      // Resets in the segment stream
      // Between the beats of a segment, between two segments, and before the second beat of a frame's last segment
      reset_in_stream(3, 120, 50, 1, 3);
      reset_in_stream(2, 90, 30, 0, 2);
      reset_in_stream(2, 40, 39, 1, 1);

      // A full frame from swept coverage and kept corrections
      wait_sweep();
      set_stripes(2);
      segments.delete();
      for (int index = 0; index < 60; index++) segments.push_back(random_segment(2, 3));
      send_frame(2, segments);
      wait_done(frame_limit(2, 60), "frame after the core resets");
      check_counters();
    endtask

    // CORRECTION PAIRS ACROSS CORE RESETS
    function automatic pair_result_t pair_result(logic [31:0] data[2], logic [31:0] old_pair[2], logic [31:0] new_pair[2]);
      if (data[0] === new_pair[0] && data[1] === new_pair[1]) return PAIR_NEW;
      if (data[0] === old_pair[0] && data[1] === old_pair[1]) return PAIR_OLD;
      if (data[0] === new_pair[0] && data[1] === old_pair[1]) return PAIR_TORN;
      if (data[0] === old_pair[0] && data[1] === new_pair[1]) return PAIR_ODD_ALONE;
      return PAIR_OTHER;
    endfunction

    task automatic read_pair(int die, output logic [31:0] data[2]);
      ring_read(REG_CORRECTION + 16'(2 * die), data[0]);
      ring_read(REG_CORRECTION + 16'(2 * die + 1), data[1]);
    endtask

    // The core reset is asserted at the next clock edge but one and held for three cycles,
    // then a frame starts in the first ring cycle after the release.
    task automatic reset_then_send(logic [8:0][7:0] bytes, output longint arrival);
      @(negedge ring_clk);
      while (ring_cycle + 2 < ring_last_start + 32) @(negedge ring_clk);
      @(posedge ring_clk);
      rst_n = 1'b0;
      mirror_reset();
      #(3 * core_period);
      rst_n = 1'b1;
      ring_send(bytes, arrival);
    endtask

    // Position of the last reset, in ring cycles after the edge that took a frame's first byte
    longint reset_ring_cycle = 0;

    // A new pair for one die in two frames 32 ring cycles apart, with a core reset of three cycles
    // that falls the given number of core cycles after the even frame's first byte is driven.
    // The read-back must hold the whole old or the whole new pair, and the outcome must follow from
    // where the reset fell: a write cannot be taken before its last data byte is in, and a write
    // answered as done was taken before byte 4 of its answer left.
    task automatic pair_reset_trial(int die, int offset, output pair_result_t result, output int odd_position);
      logic [31:0]     old_pair[2];
      logic [31:0]     new_pair[2];
      logic [31:0]     data[2];
      logic [8:0][7:0] even_bytes;
      logic [8:0][7:0] odd_bytes;
      logic [7:0]      even_status;
      logic [7:0]      odd_status;
      logic [31:0]     echo;
      longint          even_arrival;
      longint          odd_arrival;
      bit              answered;
      int              even_position;
      string           where;

      old_pair[0] = correction_table[2*die];
      old_pair[1] = correction_table[2*die+1];
      new_pair[0] = ~old_pair[0];
      new_pair[1] = ~old_pair[1];
      even_bytes = ring_bytes(8'h00, 1'b1, REG_CORRECTION + 16'(2 * die), new_pair[0]);
      odd_bytes  = ring_bytes(8'h00, 1'b1, REG_CORRECTION + 16'(2 * die + 1), new_pair[1]);
      if (ring_frames.size() != 0) ring_frames.delete();
      ring_wait_spacing();
      if (ring_cycle % 2 != 0) @(negedge ring_clk);
      fork
        begin
          ring_send(even_bytes, even_arrival);
          ring_answer(even_bytes, even_arrival, even_status, echo, answered);
          ring_send(odd_bytes, odd_arrival);
          ring_answer(odd_bytes, odd_arrival, odd_status, echo, answered);
        end
        begin
          @(negedge ring_clk);
          repeat (offset) @(posedge clk);
          #(0.3 * core_period);
          rst_n = 1'b0;
          reset_cycle = cycle;
          reset_ring_cycle = ring_cycle;
          mirror_reset();
          #(3 * core_period);
          rst_n = 1'b1;
        end
      join
      ring_accesses = ring_accesses + 2;
      read_pair(die, data);
      result = pair_result(data, old_pair, new_pair);
      even_position = int'(reset_ring_cycle - even_arrival);
      odd_position  = int'(reset_ring_cycle - odd_arrival);
      where = $sformatf("reset in cycle %0d, ring cycle %0d of the even frame, statuses %h %h", reset_cycle,
                        even_position, even_status, odd_status);

      // Whole pairs only
      case (result)
        PAIR_TORN:      fail($sformatf("%s: torn pair, new even word %h with old odd word %h", where, data[0], data[1]));
        PAIR_ODD_ALONE: fail($sformatf("%s: odd word %h written alone beside old even word %h", where, data[1], data[0]));
        PAIR_OTHER:     fail($sformatf("%s: pair reads %h %h, neither old %h %h nor new %h %h", where, data[0], data[1],
                                       old_pair[0], old_pair[1], new_pair[0], new_pair[1]));
        default: ;
      endcase

      // Outcome from the statuses
      // An odd word that finds its even word staged answers done and writes the pair. One that finds the
      // staging register empty is refused. One that the core took before the reset writes the pair too.
      if (odd_status === STATUS_DONE && result != PAIR_NEW)
        fail($sformatf("%s: the odd word answered done, but the new pair did not land", where));
      if (result == PAIR_NEW && even_status !== STATUS_DONE)
        fail($sformatf("%s: the new pair landed, but its even word was not accepted", where));
      if (result == PAIR_NEW && odd_status !== STATUS_DONE && (odd_position < 7 || odd_position >= 20))
        fail($sformatf("%s: the new pair landed, but the odd word was not accepted and the reset fell outside its frame", where));
      if (odd_status !== STATUS_DONE && odd_status !== STATUS_NOT_ACCEPTED)
        fail($sformatf("%s: odd word status %h", where, odd_status));

      // Outcome from the reset's place
      // Before the even word's last data byte, the even word is taken after the reset or not at all.
      // After byte 4 of its answer and before the odd word's last data byte, the reset empties the
      // staging register under a staged word, so the odd word is refused. After byte 4 of the odd
      // word's answer, the pair has landed.
      if (even_position < 7) begin
        if (even_status === STATUS_DONE && odd_status !== STATUS_DONE)
          fail($sformatf("%s: the odd word after an even word staged since the reset was not accepted", where));
        if (even_status !== STATUS_DONE && odd_status !== STATUS_NOT_ACCEPTED)
          fail($sformatf("%s: the odd word after an even word that the reset refused was not refused", where));
      end else if (even_position >= 20 && odd_position < 7) begin
        if (even_status !== STATUS_DONE) fail($sformatf("%s: the even word answered before the reset was not accepted", where));
        if (odd_status !== STATUS_NOT_ACCEPTED || result != PAIR_OLD)
          fail($sformatf("%s: an odd word after a reset that emptied the staging register was not refused", where));
      end else if (odd_position >= 20) begin
        if (odd_status !== STATUS_DONE || result != PAIR_NEW)
          fail($sformatf("%s: a reset after the odd word's answer undid the pair", where));
      end

      if (result == PAIR_NEW || result == PAIR_OTHER) begin
        correction_table[2*die]   = data[0];
        correction_table[2*die+1] = data[1];
      end
      staged_valid = (even_position < 7 && even_status === STATUS_DONE);
      staged_index = 2 * die;
      staged_value = new_pair[0];
    endtask

    // Core resets at every cycle across the staging of an even word and the two table writes of its pair,
    // then odd words whose staged even word a reset cleared, and fetch's first read after a reset.
    task automatic test_core_reset_pair();
      logic [95:0]     segments[$];
      logic [8:0][7:0] bytes;
      logic [31:0]     old_pair[2];
      logic [31:0]     new_pair[2];
      logic [31:0]     data[2];
      logic [31:0]     echo;
      logic [7:0]      status;
      longint          arrival;
      bit              answered;
      pair_result_t    result;
      int              odd_position;
      int              counts[5];
      int              last_old;
      int              first_new;
      int              stripes;
      localparam int PAIR_DIE = 100;
      localparam int FIRST_OFFSET = 48;
      localparam int LAST_OFFSET = 408;

      start_up();
      write_random_corrections(3, 64, 800);
      write_correction(PAIR_DIE, random_word0(64), random_word1(800));

      // Sweep
      // Every core cycle from ring cycle 6 of each frame to ring cycle 21, which spans the last data byte
      // and byte 4 of the answer, and every eighth cycle between the two frames.
      foreach (counts[index]) counts[index] = 0;
      last_old  = -1000;
      first_new = 1000;
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        if (offset > 168 && offset < 288 && offset % 8 != 0) continue;
        pair_reset_trial(PAIR_DIE, offset, result, odd_position);
        counts[int'(result)]++;
        if (odd_position >= 7) begin
          if (result == PAIR_OLD) last_old = odd_position;
          if (result == PAIR_NEW && odd_position < first_new) first_new = odd_position;
        end
      end
      $display("core reset across a pair: %0d old pairs, %0d new, %0d torn, %0d odd words alone, %0d other",
               counts[PAIR_OLD], counts[PAIR_NEW], counts[PAIR_TORN], counts[PAIR_ODD_ALONE], counts[PAIR_OTHER]);
      if (first_new == 1000) fail("no pair landed when the reset fell after its odd word was taken");
      if (last_old > first_new)
        fail($sformatf("a reset in ring cycle %0d of the odd frame left the old pair, one in ring cycle %0d the new",
                       last_old, first_new));
      check_correction(PAIR_DIE);

      // Odd word in the first ring cycle after the reset that cleared its even word
      old_pair[0] = correction_table[2*PAIR_DIE];
      old_pair[1] = correction_table[2*PAIR_DIE+1];
      new_pair[0] = 32'(next_random());
      new_pair[1] = 32'(next_random());
      ring_write(REG_CORRECTION + 16'(2 * PAIR_DIE), new_pair[0]);
      bytes = ring_bytes(8'h00, 1'b1, REG_CORRECTION + 16'(2 * PAIR_DIE + 1), new_pair[1]);
      reset_then_send(bytes, arrival);
      ring_answer(bytes, arrival, status, echo, answered);
      ring_accesses = ring_accesses + 1;
      if (status !== STATUS_NOT_ACCEPTED) fail($sformatf("odd word in the first ring cycle after a reset: status %h", status));
      read_pair(PAIR_DIE, data);
      result = pair_result(data, old_pair, new_pair);
      if (result != PAIR_OLD)
        fail($sformatf("odd word after a reset that cleared its even word: the pair reads %h %h, expected the old %h %h",
                       data[0], data[1], old_pair[0], old_pair[1]));
      write_correction(PAIR_DIE, new_pair[0], new_pair[1]);
      check_correction(PAIR_DIE);

      // Even word in the first ring cycle after a reset, then its odd word
      new_pair[0] = 32'(next_random());
      new_pair[1] = 32'(next_random());
      bytes = ring_bytes(8'h00, 1'b1, REG_CORRECTION + 16'(2 * PAIR_DIE), new_pair[0]);
      reset_then_send(bytes, arrival);
      ring_answer(bytes, arrival, status, echo, answered);
      ring_accesses = ring_accesses + 1;
      if (status !== STATUS_DONE) fail($sformatf("even word in the first ring cycle after a reset: status %h", status));
      else mirror_write(REG_CORRECTION + 16'(2 * PAIR_DIE), new_pair[0]);
      ring_write(REG_CORRECTION + 16'(2 * PAIR_DIE + 1), new_pair[1]);
      check_correction(PAIR_DIE);

      // Odd word long after a reset, with nothing staged since
      core_reset(3 * core_period);
      repeat (10) @(negedge ring_clk);
      ring_refused(REG_CORRECTION + 16'(2 * 2 + 1), correction_table[2*2+1] ^ 32'h0000_0100, "odd word with nothing staged since a reset");
      check_correction(2);

      // Staging without resets
      // The staged word stays after its pair, so a second odd word writes the pair again. An odd word
      // while another die's even word is staged is written alone.
      write_correction(2, random_word0(64), random_word1(800));
      ring_write(REG_CORRECTION + 16'(2 * 2 + 1), random_word1(800));
      check_correction(2);
      ring_write(REG_CORRECTION + 16'(2 * 2), random_word0(64));
      ring_write(REG_CORRECTION + 16'(2 * 1 + 1), random_word1(800));
      check_correction(1);
      check_correction(2);
      ring_write(REG_CORRECTION + 16'(2 * 2 + 1), random_word1(800));
      check_correction(2);

      // A frame waits at the port through a reset, so fetch reads the table in its first cycles
      segments.delete();
      for (int index = 0; index < 40; index++) segments.push_back(random_segment(4, 3));
      for (int index = 0; index < 40; index += 3) segments[index][82:76] = 7'(PAIR_DIE);
      rst_n = 1'b0;
      mirror_reset();
      stripes = control_value + 1;
      expected_frames.delete();
      send_frame(stripes, segments);
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      check_first_beat("a frame held through a core reset");
      wait_done(frame_limit(stripes, 40), "frame held through a core reset");
      check_counters();
    endtask

  endclass

  // WATCHDOG
  initial begin
    #(10_000_000.0);
    abort("watchdog: the run passed 10 ms of simulated time");
  end

  // RUN
  test_runner runner;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    ready_state  = ready_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    runner = new();
    runner.check_model();
    case (test_name)
      "smoke":      runner.test_smoke();
      "workload":   runner.test_workload();
      "edges":      runner.test_edges();
      "correction": runner.test_correction();
      "ring_reset": runner.test_ring_reset();
      "core_reset": runner.test_core_reset();
      "core_reset_pair": runner.test_core_reset_pair();
      "stalls":     runner.test_stalls();
      "narrow":     runner.test_narrow();
      "overflow":   runner.test_overflow();
      "random":     runner.test_random();
      default:      abort($sformatf("no test named %s", test_name));
    endcase
    repeat (4) @(negedge clk);
    if (segment_beats.size() != 0) fail($sformatf("%0d segment beats were never taken", segment_beats.size()));
    if (expected_frames.size() != 0) fail($sformatf("%0d frames never came out", expected_frames.size()));
    $display("%s: %0d frames, %0d ring accesses, %0d cycles", test_name, frames_received, ring_accesses, cycle);
    $display("%s: s_axis_tready timed against %0d last stripes, %0d of them from an idle stripe stream", test_name,
             lead_checks, exact_lead_checks);
    finish_run();
  end

endmodule

// Stimulus, scoreboard and runs shared by the Neston-VXU testbenches
`timescale 1ns/1ps

module vxu_harness (
  input  logic [1:0]   stages,
  input  logic [2:0]   lanes,
  output logic         clk,
  output logic         ring_clk,
  output logic         rst_n,
  output logic         ring_rst_n,
  output logic         s_axis_tvalid,
  output logic [255:0] s_axis_tdata,
  output logic [3:0]   s_axis_tuser,
  output logic [7:0]   s_axis_tdest,
  output logic         s_axis_tlast,
  input  logic         s_axis_tready,
  input  logic         m_axis_tvalid,
  input  logic [255:0] m_axis_tdata,
  input  logic [3:0]   m_axis_tuser,
  input  logic [7:0]   m_axis_tdest,
  input  logic         m_axis_tlast,
  output logic         m_axis_tready,
  output logic         ring_in_valid,
  output logic [15:0]  ring_in_data,
  input  logic         ring_out_valid,
  input  logic [15:0]  ring_out_data,
  output logic         scan_en,
  output logic [7:0]   scan_in
);

  typedef logic [271:0] beat_t;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_RING_LINES = 8192;
  localparam int NONE = 32'hFFFF_FFFF;

  // Meta words, in the order that model/make_cases.py writes them
  localparam int META_PROGRAM_WORDS = 0;
  localparam int META_INPUT_BEATS = 1;
  localparam int META_EXPECT0_BEATS = 2;
  localparam int META_EXPECT1_BEATS = 3;
  localparam int META_EXPECT2_BEATS = 4;
  localparam int META_STAGE = 5;
  localparam int META_CONTROL = 6;
  localparam int META_STATUS = 7;
  localparam int META_SEGMENTS = 8;
  localparam int META_PROGRAM1_WORDS = 9;
  localparam int META_STAGE1 = 10;
  localparam int META_CONTROL1 = 11;
  localparam int META_STATUS1 = 12;
  localparam int META_SEGMENTS1 = 13;
  localparam int META_CHECK = 14;
  localparam int META_LATER_BEAT = 15;
  localparam int META_EARLIER_BEAT = 16;
  localparam int META_MIN_DISTANCE = 17;
  localparam int META_RESET_BEAT = 18;
  localparam int META_RESET_DELAY = 19;
  localparam int META_READBACK = 20;

  // Illegal words in the ops run, as many as model/make_cases.py writes
  localparam int ILLEGAL_WORDS = 57;

  // Ring commands and registers
  localparam logic [2:0] PROG = 3'd0;
  localparam logic [2:0] CONFIG = 3'd1;
  localparam logic [2:0] READ = 3'd2;
  localparam logic [2:0] CLEAR = 3'd3;
  localparam int REG_STAGE = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_READBACK = 2;
  localparam int REG_RING = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_SEGMENTS = 2;
  localparam int REG_CYCLES = 3;
  localparam int REG_PROGRAM0 = 4;

  // Directed writes keep the header 9 ring cycles behind the last word of
  // the previous write, so the crossing is free at the header on any reading
  // of the spacing rule. Only the ring run tests the exact minimum.
  localparam int WRITE_GAP = 9;

  // Run settings
  string test_name = "workload";
  real period_ns = 0.9375;
  real ring_phase_ns = 0.0;
  int unsigned seed = 1;
  int errors = 0;

  // The stage that takes a phase's first program, its configuration and the
  // register checks. Chain stages ahead of it stay stopped and pass every
  // column through.
  int compute_stage = 0;

  // Clocks
  real ring_stretch_ns = 0.0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    #(period_ns);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(1.0 + ring_phase_ns);
    forever begin
      #2.5 ring_clk = 1'b1;
      #(2.5 + ring_stretch_ns);
      ring_stretch_ns = 0.0;
      ring_clk = 1'b0;
    end
  end

  assign scan_en = 1'b0;
  assign scan_in = 8'h00;

  // Random numbers, one generator per user so that runs repeat on any simulator
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned source_random = 32'h1234_5678;
  int unsigned sink_random = 32'h9abc_def1;

  // Only the first errors are printed; the run goes on to its end
  int errors_shown = 30;
  int drain_cycles = 300;

  task automatic fail(input string message);
    errors++;
    if (errors <= errors_shown)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    else if (errors == errors_shown + 1)
      $display("further errors are counted, not printed");
  endtask

  // Core clock edges
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // West port: source, core reset and the reset checks
  beat_t source_queue[$];
  longint source_accepted[$];
  int source_gap_percent = 0;
  int source_one_in = 0;
  bit source_paused = 1'b0;
  int reset_at_beat = -1;
  int reset_length = 0;
  int reset_remaining = 0;
  bit offer_at_edge2 = 1'b0;
  longint release_cycle = -100;
  bit rst_driven_low = 1'b1;
  longint source_offer_cycle = 0;
  int released_edges = 0;
  bit rst_previous = 1'b1;
  bit west_pending = 1'b0;
  beat_t source_shown = '0;

  initial begin
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tdest = '0;
    s_axis_tlast = 1'b0;
  end

  always @(posedge clk) begin : west_side
    bit transfer;
    bit offer;
    beat_t head;

    transfer = s_axis_tvalid && s_axis_tready;

    // The source itself keeps a shown beat until its transfer
    if (west_pending && (!s_axis_tvalid || source_shown !== {3'b000, s_axis_tlast, s_axis_tdest,
                                                            s_axis_tuser, s_axis_tdata}))
      fail("the bench's own source dropped or changed a beat before its transfer");
    west_pending = s_axis_tvalid && !s_axis_tready;
    source_shown = {3'b000, s_axis_tlast, s_axis_tdest, s_axis_tuser, s_axis_tdata};

    // Reset rules at the west and east ports
    if (rst_n)
      released_edges = released_edges + 1;
    else
      released_edges = 0;
    if (!rst_n && !rst_previous && s_axis_tready)
      fail("s_axis_tready high while the core is in reset");
    if (!rst_n && !rst_previous && m_axis_tvalid)
      fail("m_axis_tvalid high while the core is in reset");
    if ((released_edges == 1 || released_edges == 2) && s_axis_tready)
      fail($sformatf("s_axis_tready high at edge %0d after the core reset", released_edges - 1));
    if ((released_edges == 1 || released_edges == 2) && m_axis_tvalid)
      fail("m_axis_tvalid high in the first edges after the core reset");
    if (released_edges == 3 && !s_axis_tready)
      fail("s_axis_tready low at edge 2 after the core reset");
    rst_previous = rst_n;

    // Transfer
    if (transfer) begin
      source_accepted.push_back(cycle);
      void'(source_queue.pop_front());
      if (source_accepted.size() - 1 == reset_at_beat) begin
        reset_remaining = reset_length;
        reset_at_beat = -1;
      end
    end

    // Core reset
    if (reset_remaining > 0) begin
      rst_n <= 1'b0;
      rst_driven_low = 1'b1;
      reset_remaining = reset_remaining - 1;
    end else begin
      if (rst_driven_low)
        release_cycle = cycle + 1;
      rst_driven_low = 1'b0;
      rst_n <= 1'b1;
    end

    // Next offer, held until it is taken
    if (!s_axis_tvalid || transfer) begin
      offer = source_queue.size() > 0 && !source_paused;
      if (transfer && reset_remaining > 0)
        offer = 1'b0;
      if (offer && offer_at_edge2)
        offer = !rst_driven_low && cycle >= release_cycle + 1;
      if (offer && source_one_in > 0)
        offer = (cycle - source_offer_cycle) >= source_one_in;
      if (offer && source_gap_percent > 0)
        offer = (next_random(source_random) % 100) >= source_gap_percent;
      if (offer) begin
        head = source_queue[0];
        source_offer_cycle = cycle;
        if (offer_at_edge2)
          offer_at_edge2 = 1'b0;
      end else begin
        head = '0;
      end
      s_axis_tvalid <= offer;
      s_axis_tdata <= head[255:0];
      s_axis_tuser <= head[259:256];
      s_axis_tdest <= head[267:260];
      s_axis_tlast <= head[268];
    end
  end

  // East port: sink, protocol checks and the scoreboard
  beat_t expect0[$];
  beat_t expect1[$];
  beat_t expect2[$];
  beat_t column[$];
  longint column_first_cycle = 0;
  longint east_accepted[$];
  longint matched_cycle[$];
  int matched_queue[$];
  int sink_ready_percent = 100;
  longint sink_hold_until = 0;
  bit hold_armed = 1'b0;
  logic [7:0] hold_dest = 8'h00;
  int hold_beat = 20;
  int hold_cycles = 10000;
  bit scoreboard_on = 1'b1;
  int columns_dropped = 0;
  bit east_pending = 1'b0;
  beat_t east_pending_beat = '0;
  bit rst_seen = 1'b0;
  bit east_rst_previous = 1'b0;

  initial m_axis_tready = 1'b0;

  function automatic beat_t east_beat();
    return {3'b000, m_axis_tlast, m_axis_tdest, m_axis_tuser, m_axis_tdata};
  endfunction

  function automatic string describe(input beat_t beat);
    return $sformatf("dest %02h last %0d user %h data %h", beat[267:260], beat[268],
                     beat[259:256], beat[255:0]);
  endfunction

  function automatic int column_length(ref beat_t queue[$]);
    for (int i = 0; i < queue.size(); i++)
      if (queue[i][268])
        return i + 1;
    return 0;
  endfunction

  function automatic bit column_matches(ref beat_t queue[$]);
    if (column_length(queue) != column.size())
      return 1'b0;
    for (int i = 0; i < column.size(); i++)
      if (queue[i] !== column[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_mismatch(ref beat_t queue[$], input int index);
    int length;
    int shown;
    length = column_length(queue);
    shown = 0;
    if (length == 0) begin
      fail($sformatf("column of %0d beats from the east port, but stream %0d expects none (first %s)",
                     column.size(), index, describe(column[0])));
      return;
    end
    fail($sformatf("column of %0d beats differs from the head of stream %0d (%0d beats)",
                   column.size(), index, length));
    for (int i = 0; i < column.size() && i < length && shown < 3; i++)
      if (queue[i] !== column[i]) begin
        $display("  beat %0d expected %s", i, describe(queue[i]));
        $display("  beat %0d received %s", i, describe(column[i]));
        shown++;
      end
  endtask

  task automatic match_column();
    int length;
    if (!scoreboard_on) begin
      columns_dropped++;
      return;
    end
    if (column_matches(expect0)) begin
      repeat (column.size()) void'(expect0.pop_front());
      matched_queue.push_back(0);
    end else if (column_matches(expect1)) begin
      repeat (column.size()) void'(expect1.pop_front());
      matched_queue.push_back(1);
    end else if (column_matches(expect2)) begin
      repeat (column.size()) void'(expect2.pop_front());
      matched_queue.push_back(2);
    end else begin
      // Report against the stream whose head carries the same TDEST
      if (expect0.size() > 0 && expect0[0][267:260] == column[0][267:260]) begin
        report_mismatch(expect0, 0);
        length = column_length(expect0);
        repeat (length) void'(expect0.pop_front());
      end else if (expect1.size() > 0 && expect1[0][267:260] == column[0][267:260]) begin
        report_mismatch(expect1, 1);
        length = column_length(expect1);
        repeat (length) void'(expect1.pop_front());
      end else if (expect2.size() > 0 && expect2[0][267:260] == column[0][267:260]) begin
        report_mismatch(expect2, 2);
        length = column_length(expect2);
        repeat (length) void'(expect2.pop_front());
      end else begin
        fail($sformatf("unexpected column of %0d beats: %s", column.size(),
                       describe(column[0])));
        if (expect0.size() > 0)
          $display("  head of stream 0: %s", describe(expect0[0]));
        if (expect1.size() > 0)
          $display("  head of stream 1: %s", describe(expect1[0]));
        if (expect2.size() > 0)
          $display("  head of stream 2: %s", describe(expect2[0]));
      end
      matched_queue.push_back(-1);
    end
    matched_cycle.push_back(column_first_cycle);
  endtask

  always @(posedge clk) begin : east_side
    bit transfer;
    transfer = m_axis_tvalid && m_axis_tready;

    // A shown beat stays unchanged until its transfer
    if (rst_n && east_rst_previous && rst_seen && east_pending) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its transfer");
      else if (east_beat() !== east_pending_beat)
        fail("m_axis payload changed before its transfer");
    end
    if (rst_seen && rst_n && ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready)))
      fail("unknown value on m_axis_tvalid or s_axis_tready");
    east_pending = m_axis_tvalid && !m_axis_tready;
    east_pending_beat = east_beat();
    east_rst_previous = rst_n;
    if (!rst_n)
      rst_seen = 1'b1;

    if (transfer) begin
      if (column.size() == 0)
        column_first_cycle = cycle;
      column.push_back(east_beat());
      east_accepted.push_back(cycle);
      if (hold_armed && column.size() == hold_beat && m_axis_tdest == hold_dest) begin
        sink_hold_until = cycle + hold_cycles;
        hold_armed = 1'b0;
      end
      if (m_axis_tlast) begin
        match_column();
        column.delete();
      end
    end

    // A core reset cuts the column that is leaving
    if (!rst_n)
      column.delete();

    if (cycle < sink_hold_until)
      m_axis_tready <= 1'b0;
    else if (sink_ready_percent >= 100)
      m_axis_tready <= 1'b1;
    else
      m_axis_tready <= (next_random(sink_random) % 100) < sink_ready_percent;
  end

  // Ring engine: one line per ring edge, each with the ring_out expected for it.
  // A word sampled at edge t leaves a stage from edge t+1, so its output is
  // checked two edges per stage after the edge that samples it.
  typedef struct packed {
    logic        reset;
    logic        valid;
    logic [15:0] data;
    logic        check;
    logic        capture;
    logic        expect_valid;
    logic [15:0] expect_data;
    logic [15:0] expect_mask;
  } ring_line_t;

  ring_line_t ring_queue[$];
  ring_line_t ring_pipe[$];
  logic [15:0] ring_capture[$];
  longint ring_edge = 0;
  longint last_write_edge = -100;
  int ring_mismatches = 0;

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  always @(posedge ring_clk) begin : ring_side
    ring_line_t line;
    if (ring_pipe.size() > 2 * stages) begin
      line = ring_pipe.pop_front();
      if (line.check) begin
        if (ring_out_valid !== line.expect_valid)
          ring_fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, line.expect_valid),
                    line);
        else if (line.expect_valid
                 && (ring_out_data & line.expect_mask) !== (line.expect_data & line.expect_mask))
          ring_fail($sformatf("ring_out_data %h, expected %h under mask %h", ring_out_data,
                              line.expect_data, line.expect_mask), line);
      end
      if (line.capture)
        ring_capture.push_back(ring_out_data);
    end
    if (ring_queue.size() > 0) begin
      line = ring_queue.pop_front();
    end else begin
      line = '0;
      line.check = 1'b1;
    end
    ring_rst_n <= !line.reset;
    ring_in_valid <= line.valid;
    ring_in_data <= line.data;
    ring_pipe.push_back(line);
    ring_edge <= ring_edge + 1;
  end

  task automatic ring_fail(input string message, input ring_line_t line);
    ring_mismatches++;
    fail($sformatf("ring edge %0d: %s (sent valid %b data %h)", ring_edge, message, line.valid,
                   line.data));
  endtask

  function automatic ring_line_t ring_word(input logic valid, input logic [15:0] data,
                                          input logic [15:0] expect_data,
                                          input logic [15:0] expect_mask,
                                          input logic capture);
    ring_line_t line;
    line = '0;
    line.valid = valid;
    line.data = data;
    line.check = 1'b1;
    line.capture = capture;
    line.expect_valid = valid;
    line.expect_data = expect_data;
    line.expect_mask = expect_mask;
    return line;
  endfunction

  task automatic ring_idle(input int count);
    for (int i = 0; i < count; i++)
      ring_queue.push_back(ring_word(1'b0, 16'h0000, 16'h0000, 16'h0000, 1'b0));
  endtask

  // Returns once every queued line has been driven and its output checked
  task automatic ring_drain();
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    repeat (2 * stages + 1) @(negedge ring_clk);
  endtask

  function automatic logic [15:0] ring_header(input int target, input logic [2:0] command);
    return {target[4:0], command, 8'h00};
  endfunction

  // Header with the resp expected from the target, unchecked when resp_expected is 0
  function automatic ring_line_t header_line(input int target, input logic [2:0] command,
                                             input int resp_expected, input logic capture);
    logic [15:0] sent;
    logic [15:0] expected;
    sent = ring_header(target, command);
    expected = {5'(target - stages), command, 6'h00, 2'(resp_expected)};
    return ring_word(1'b1, sent, expected, resp_expected == 0 ? 16'hFFFC : 16'hFFFF, capture);
  endfunction

  task automatic ring_write(input int target, input logic [2:0] command, input logic [15:0] first,
                            input logic [15:0] words[4], input int count, input int resp_expected);
    longint header_edge;
    @(negedge ring_clk);
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    header_edge = ring_edge;
    if (header_edge < last_write_edge + WRITE_GAP) begin
      ring_idle(int'(last_write_edge + WRITE_GAP - header_edge));
      header_edge = last_write_edge + WRITE_GAP;
    end
    ring_queue.push_back(header_line(target, command, resp_expected, 1'b0));
    ring_queue.push_back(ring_word(1'b1, first, first, 16'hFFFF, 1'b0));
    for (int i = 0; i < count; i++)
      ring_queue.push_back(ring_word(1'b1, words[i], words[i], 16'hFFFF, 1'b0));
    ring_idle(1);
    last_write_edge = header_edge + count + 1;
  endtask

  task automatic ring_prog(input int target, input int address, input logic [63:0] word,
                           input int resp_expected = 1);
    logic [15:0] words[4];
    for (int i = 0; i < 4; i++)
      words[i] = word[16 * i +: 16];
    ring_write(target, PROG, 16'(address), words, 4, resp_expected);
  endtask

  task automatic ring_config(input int target, input int register, input logic [15:0] data,
                             input int resp_expected = 1);
    logic [15:0] words[4];
    words[0] = data;
    ring_write(target, CONFIG, 16'(register), words, 1, resp_expected);
  endtask

  task automatic ring_read(input int target, input int register, output logic [15:0] value,
                           output logic [1:0] resp);
    logic [15:0] header_out;
    @(negedge ring_clk);
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    ring_capture.delete();
    ring_queue.push_back(header_line(target, READ, 0, 1'b1));
    ring_queue.push_back(ring_word(1'b1, 16'(register), 16'(register), 16'hFFFF, 1'b0));
    ring_queue.push_back(ring_word(1'b1, 16'h0000, 16'h0000, 16'h0000, 1'b1));
    ring_idle(1);
    while (ring_capture.size() < 2)
      @(negedge ring_clk);
    header_out = ring_capture.pop_front();
    value = ring_capture.pop_front();
    resp = header_out[1:0];
  endtask

  task automatic ring_clear(input int target);
    @(negedge ring_clk);
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    ring_queue.push_back(header_line(target, CLEAR, 1, 1'b0));
    ring_idle(1);
  endtask

  // READ that must be answered with resp 1
  task automatic read_register(input int target, input int register, output logic [15:0] value);
    logic [1:0] resp;
    ring_read(target, register, value, resp);
    if (resp !== 2'd1)
      fail($sformatf("READ of register %0d at stage %0d answered resp %0d", register, target, resp));
  endtask

  // Wait until the last write has crossed and the core has acted on it
  task automatic ring_settle();
    ring_drain();
    while (ring_edge < last_write_edge + 16)
      @(negedge ring_clk);
  endtask

  logic [63:0] lines [MAX_RING_LINES];

  task automatic ring_play(input string name);
    ring_line_t line;
    int count;
    for (int i = 0; i < MAX_RING_LINES; i++)
      lines[i] = '1;
    $readmemh({"tests/cases/", name, ".ring.hex"}, lines);
    ring_drain();
    @(negedge ring_clk);
    count = 0;
    for (int i = 0; i < MAX_RING_LINES && lines[i][63:56] == 8'h00; i++) begin
      line = '0;
      line.data = lines[i][15:0];
      line.valid = lines[i][16];
      line.reset = lines[i][17];
      line.check = lines[i][18];
      line.expect_data = lines[i][35:20];
      line.expect_valid = lines[i][36];
      line.expect_mask = lines[i][55:40];
      ring_queue.push_back(line);
      count++;
    end
    if (count == 0)
      fail({"no ring lines in ", name});
    ring_drain();
    last_write_edge = ring_edge;
    $display("ring script %s: %0d ring edges", name, count);
  endtask

  // Program and configuration of one stage
  task automatic load_program(input int target, input string file, input int count,
                              ref logic [63:0] words [128]);
    for (int i = 0; i < 128; i++)
      words[i] = '0;
    $readmemh(file, words);
    ring_config(target, REG_CONTROL, 16'h0000);
    for (int i = 0; i < count; i++)
      ring_prog(target, i, words[i]);
  endtask

  task automatic check_masked(input string what, input logic [15:0] value, input logic [31:0] expected);
    if ((value & expected[31:16]) !== (expected[15:0] & expected[31:16]))
      fail($sformatf("%s reads %h, expected %h under mask %h", what, value, expected[15:0],
                     expected[31:16]));
  endtask

  task automatic check_ring_bits(input int target);
    logic [15:0] value;
    read_register(target, REG_RING, value);
    if (value[2:0] !== 3'b001)
      fail($sformatf("RING register of stage %0d reads %h (core_ready, ring_framing, overrun)",
                     target, value));
  endtask

  // Phases
  logic [63:0] meta [32];
  logic [63:0] program0 [128];
  logic [63:0] program1 [128];
  beat_t beats [MAX_BEATS];
  string phase_name;
  longint phase_start_cycle;
  bit phase_push_input = 1'b1;

  task automatic load_beats(input string file, input int count, ref beat_t queue[$]);
    if (count > MAX_BEATS) begin
      fail({file, " holds more beats than the bench takes"});
      return;
    end
    $readmemh(file, beats);
    for (int i = 0; i < count; i++)
      queue.push_back(beats[i]);
  endtask

  task automatic do_phase_setup(input string name);
    string base;
    phase_name = name;
    base = {"tests/cases/", name};
    for (int i = 0; i < 32; i++)
      meta[i] = '0;
    $readmemh({base, ".meta.hex"}, meta);
    if (meta[META_CHECK] > 3)
      fail({"unreadable meta file for phase ", name});
    if (meta[META_PROGRAM_WORDS] > 0)
      load_program(compute_stage, {base, ".prog.hex"}, int'(meta[META_PROGRAM_WORDS]), program0);
    if (stages > compute_stage + 1 && meta[META_PROGRAM1_WORDS] > 0)
      load_program(compute_stage + 1, {base, ".prog1.hex"}, int'(meta[META_PROGRAM1_WORDS]),
                   program1);
    if (meta[META_STAGE][8])
      ring_config(compute_stage, REG_STAGE, 16'(meta[META_STAGE][3:0]));
    if (stages > compute_stage + 1 && meta[META_STAGE1][8])
      ring_config(compute_stage + 1, REG_STAGE, 16'(meta[META_STAGE1][3:0]));
    if (meta[META_READBACK][8])
      ring_config(compute_stage, REG_READBACK, 16'(meta[META_READBACK][6:0]));
    if (meta[META_CONTROL][8])
      ring_config(compute_stage, REG_CONTROL, 16'(meta[META_CONTROL][1:0]));
    if (stages > compute_stage + 1 && meta[META_CONTROL1][8])
      ring_config(compute_stage + 1, REG_CONTROL, 16'(meta[META_CONTROL1][1:0]));
    ring_settle();
  endtask

  task automatic do_phase_stream();
    string base;
    base = {"tests/cases/", phase_name};
    source_accepted.delete();
    east_accepted.delete();
    matched_cycle.delete();
    matched_queue.delete();
    phase_start_cycle = cycle;
    if (meta[META_CHECK][0]) begin
      if (meta[META_EXPECT0_BEATS] > 0)
        load_beats({base, ".expect0.hex"}, int'(meta[META_EXPECT0_BEATS]), expect0);
      if (meta[META_EXPECT1_BEATS] > 0)
        load_beats({base, ".expect1.hex"}, int'(meta[META_EXPECT1_BEATS]), expect1);
      if (meta[META_EXPECT2_BEATS] > 0)
        load_beats({base, ".expect2.hex"}, int'(meta[META_EXPECT2_BEATS]), expect2);
    end
    if (phase_push_input && meta[META_INPUT_BEATS] > 0)
      load_beats({base, ".in.hex"}, int'(meta[META_INPUT_BEATS]), source_queue);
  endtask

  task automatic do_phase_wait(input longint extra_cycles);
    longint limit;
    limit = cycle + 60000 + 60 * longint'(meta[META_INPUT_BEATS])
            + 20 * longint'(meta[META_EXPECT1_BEATS] + meta[META_EXPECT0_BEATS]) + extra_cycles;
    while ((source_queue.size() > 0 || expect0.size() > 0 || expect1.size() > 0
            || expect2.size() > 0) && cycle < limit)
      @(posedge clk);
    if (cycle >= limit) begin
      fail($sformatf("phase %s timed out: %0d input beats, %0d/%0d/%0d expected beats left",
                     phase_name, source_queue.size(), expect0.size(), expect1.size(),
                     expect2.size()));
      source_queue.delete();
      expect0.delete();
      expect1.delete();
      expect2.delete();
    end
    wait_cycles(drain_cycles);
  endtask

  // Steps after the last SEND may still run, so a register is read again
  // until it shows the state in which the model stops
  task automatic check_settled(input int target, input int register, input string what,
                               input logic [31:0] expected);
    logic [15:0] value;
    longint limit;
    limit = cycle + 40000;
    read_register(target, register, value);
    while ((value & expected[31:16]) !== (expected[15:0] & expected[31:16]) && cycle < limit) begin
      wait_cycles(200);
      read_register(target, register, value);
    end
    check_masked(what, value, expected);
  endtask

  // The beat that must wait is found at the west port. Stopped stages ahead of
  // the computing one still take the beats that their registers hold, which the
  // interface leaves open, so up to 8 beats per such stage are let in first.
  task automatic check_order();
    longint later;
    longint earlier;
    longint distance;
    longint held;
    bit waited;
    later = longint'(meta[META_LATER_BEAT]);
    earlier = longint'(meta[META_EARLIER_BEAT]);
    held = 8 * compute_stage;
    if (source_accepted.size() <= later + held + 1) begin
      fail({phase_name, ": ordered beat never accepted"});
      return;
    end
    waited = 1'b0;
    for (longint i = later; i <= later + held; i++)
      if (source_accepted[i] - source_accepted[earlier] >= longint'(meta[META_MIN_DISTANCE]))
        waited = 1'b1;
    distance = source_accepted[later + held] - source_accepted[earlier];
    if (!waited)
      fail($sformatf("%s: beat %0d accepted %0d cycles after beat %0d (the beat after it %0d), at least %0d expected",
                     phase_name, later + held, distance, earlier,
                     source_accepted[later + held + 1] - source_accepted[earlier],
                     meta[META_MIN_DISTANCE]));
  endtask

  task automatic do_phase_check();
    if (meta[META_CHECK][1]) begin
      check_settled(compute_stage, REG_STATUS, {phase_name, " STATUS"},
                    meta[META_STATUS][31:0]);
      check_settled(compute_stage, REG_SEGMENTS, {phase_name, " SEGMENTS"},
                    meta[META_SEGMENTS][31:0]);
      if (stages > compute_stage + 1) begin
        check_settled(compute_stage + 1, REG_STATUS, {phase_name, " STATUS of the next stage"},
                      meta[META_STATUS1][31:0]);
        check_settled(compute_stage + 1, REG_SEGMENTS,
                      {phase_name, " SEGMENTS of the next stage"}, meta[META_SEGMENTS1][31:0]);
      end

      // A stopped stage that only passes columns keeps a clear STATUS
      for (int target = 0; target < compute_stage; target++)
        check_settled(target, REG_STATUS, {phase_name, " STATUS of a passing stage"},
                      32'hFFFF_0000);
    end
    for (int target = 0; target < stages; target++)
      check_ring_bits(target);
    if (meta[META_LATER_BEAT] != NONE)
      check_order();
    $display("phase %s: %0d beats in, %0d columns out, %0d cycles", phase_name,
             source_accepted.size(), matched_queue.size(), cycle - phase_start_cycle);
  endtask

  // Phase steps run in one process, so that each is built once however often
  // the runs ask for it
  localparam int STEP_SETUP = 1;
  localparam int STEP_STREAM = 2;
  localparam int STEP_WAIT = 4;
  localparam int STEP_CHECK = 8;
  int phase_request = 0;
  string phase_request_name;
  longint phase_request_extra;

  initial begin : phase_server
    forever begin
      wait (phase_request != 0);
      if (phase_request & STEP_SETUP)
        do_phase_setup(phase_request_name);
      if (phase_request & STEP_STREAM)
        do_phase_stream();
      if (phase_request & STEP_WAIT)
        do_phase_wait(phase_request_extra);
      if (phase_request & STEP_CHECK)
        do_phase_check();
      phase_request = 0;
    end
  end

  task automatic phase_steps(input string name, input int steps, input longint extra = 0);
    phase_request_name = name;
    phase_request_extra = extra;
    phase_request = steps;
    wait (phase_request == 0);
  endtask

  task automatic phase_setup(input string name);
    phase_steps(name, STEP_SETUP);
  endtask

  task automatic phase_stream();
    phase_steps(phase_name, STEP_STREAM);
  endtask

  task automatic phase_wait(input longint extra_cycles = 0);
    phase_steps(phase_name, STEP_WAIT, extra_cycles);
  endtask

  task automatic phase_check();
    phase_steps(phase_name, STEP_CHECK);
  endtask

  task automatic run_phase(input string name);
    phase_steps(name, STEP_SETUP | STEP_STREAM | STEP_WAIT | STEP_CHECK);
  endtask

  // Latency from the last input beat to the first beat of the first SEND column
  function automatic longint send_latency();
    for (int i = 0; i < matched_queue.size(); i++)
      if (matched_queue[i] == 1 || (stages > 1 && matched_queue[i] == 2))
        return matched_cycle[i] - source_accepted[source_accepted.size() - 1];
    return -1;
  endfunction

  function automatic longint ceiling_eighth(input longint value);
    return (value + 7) / 8;
  endfunction

  task automatic read_cycles(output int step_cycles, output int write_delay);
    logic [15:0] value;
    read_register(compute_stage, REG_CYCLES, value);
    step_cycles = int'(value[7:0]) + 1;
    write_delay = int'(value[11:8]);
  endtask

  // A step issues its 64 beats in at least 64 cycles with four lanes and 127
  // with two, whatever its pairs
  task automatic check_step(input string what, input int step_limit);
    int step_cycles;
    int write_delay;
    int step_least;
    step_least = lanes == 2 ? 127 : 64;
    read_cycles(step_cycles, write_delay);
    $display("%s: CYCLES register gives %0d step cycles, write delay %0d", what, step_cycles,
             write_delay);
    if (step_cycles > step_limit)
      fail($sformatf("%s took %0d cycles, limit %0d", what, step_cycles, step_limit));
    if (step_cycles < step_least)
      fail($sformatf("%s took %0d cycles by the CYCLES register, fewer than %0d beats allow",
                     what, step_cycles, step_least));
    if (lanes == 4 && write_delay != 8)
      fail($sformatf("%s: issue to bank write is %0d cycles, expected 8", what, write_delay));
    if (write_delay > 9)
      fail($sformatf("%s: issue to bank write is %0d cycles, limit 9", what, write_delay));
  endtask

  // Step time from the ports: latency of one step against nine, over eight
  task automatic measure_steps(input string one, input string nine, output longint cycles);
    longint latency_one;
    longint latency_nine;
    run_phase(one);
    latency_one = send_latency();
    run_phase(nine);
    latency_nine = send_latency();
    cycles = ceiling_eighth(latency_nine - latency_one);
    $display("%s and %s: result latency %0d and %0d cycles, %0d per step", one, nine,
             latency_one, latency_nine, cycles);
    if (latency_one < 0 || latency_nine < 0)
      fail({"no SEND result seen in ", one, " or ", nine});
  endtask

  // Initial resets
  task automatic start_up();
    logic [15:0] value;
    logic [1:0] resp;
    longint limit;
    for (int i = 0; i < 4; i++) begin
      ring_line_t line;
      line = '0;
      line.reset = 1'b1;
      line.check = 1'b1;
      ring_queue.push_back(line);
    end
    reset_remaining = 24;
    ring_idle(4);
    ring_drain();
    wait_cycles(40);
    limit = cycle + 4000;
    value = '0;
    while (value[0] !== 1'b1 && cycle < limit) begin
      ring_read(0, REG_RING, value, resp);
      if (stages > 1 && value[0])
        ring_read(1, REG_RING, value, resp);
    end
    if (value[0] !== 1'b1)
      fail("core_ready never rose after the first resets");
  endtask

  // Runs
  task automatic test_workload();
    longint step;
    longint shared_pair;
    longint shared_ab;
    longint passthrough;
    int step_cycles;
    int write_delay;

    // passthrough_cycles is the largest delay from a beat's west accept edge to
    // its east accept edge, in columns that pass a stopped stage while the east
    // port is always ready
    run_phase("wl_pass");
    passthrough = 0;
    for (int i = 0; i < source_accepted.size() && i < east_accepted.size(); i++)
      if (east_accepted[i] - source_accepted[i] > passthrough)
        passthrough = east_accepted[i] - source_accepted[i];
    if (east_accepted.size() != source_accepted.size())
      fail("pass-through beats went missing");

    // step_cycles is the difference in result latency between programs of one
    // and of nine steps, with A, B and the result in three pairs, divided by
    // eight and rounded up
    measure_steps("wl_step1", "wl_step9", step);

    // issue_to_write_cycles is the WRITE_DELAY field of the CYCLES register,
    // read over the ring after the ninth step
    read_cycles(step_cycles, write_delay);
    $display("CYCLES register after the ninth step: %0d step cycles, write delay %0d",
             step_cycles, write_delay);
    if (step_cycles != 64 || write_delay != 8)
      fail($sformatf("CYCLES register gives %0d step cycles and write delay %0d, expected 64 and 8",
                     step_cycles, write_delay));

    // shared_pair_step_cycles is measured in the same way with the result beside
    // A, and again with A and B in one pair, and the larger is printed
    measure_steps("wl_pair1", "wl_pair9", shared_pair);
    measure_steps("wl_ab1", "wl_ab9", shared_ab);
    if (shared_ab > shared_pair)
      shared_pair = shared_ab;

    $display("FIGURE step_cycles %0d", step);
    $display("FIGURE shared_pair_step_cycles %0d", shared_pair);
    $display("FIGURE passthrough_cycles %0d", passthrough);
    $display("FIGURE issue_to_write_cycles %0d", write_delay);
    if (step > 64)
      fail($sformatf("step_cycles %0d over 64", step));
    if (shared_pair > 128)
      fail($sformatf("shared_pair_step_cycles %0d over 128", shared_pair));
    if (passthrough > 3)
      fail($sformatf("passthrough_cycles %0d over 3", passthrough));
    if (write_delay > 9)
      fail($sformatf("issue_to_write_cycles %0d over 9", write_delay));

    // Sustained work that gives the activity for power
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    run_phase("wl_main");
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
  endtask

  task automatic test_conflicts();
    longint pair;
    longint ab;
    measure_steps("cf_pair1", "cf_pair9", pair);
    check_step("ADD 1 = 0 + 4 after nine steps", 128);
    measure_steps("cf_ab1", "cf_ab9", ab);
    check_step("ADD 8 = 0 + 1 after nine steps", 128);
    $display("FIGURE shared_pair_step_cycles %0d", pair > ab ? pair : ab);
    if (pair > 128 || ab > 128)
      fail($sformatf("shared-pair steps take %0d and %0d cycles", pair, ab));
    run_phase("cf_resb");
    check_step("ADD 5 = 0 + 4", 128);
    run_phase("cf_all");
    check_step("ADD 2 = 0 + 1", 192);
    run_phase("cf_self");
    check_step("ADD 0 = 0 + 4", 128);
    source_gap_percent = 10;
    sink_ready_percent = 80;
    run_phase("cf_mixed");
    source_gap_percent = 0;
    sink_ready_percent = 100;
    run_phase("cf_early_free");
    run_phase("cf_early_free_b");
    run_phase("cf_send_source");
    run_phase("cf_compare_free");
    run_phase("cf_third_pair");
  endtask

  task automatic test_ops();
    source_gap_percent = 20;
    sink_ready_percent = 85;
    run_phase("ops_all");
    run_phase("ops_clear");
    run_phase("ops_wait");
    run_phase("ops_null_add");
    run_phase("ops_null_sub");
    run_phase("ops_valid_add");
    run_phase("ops_keep");
    run_phase("ops_clear_add");
    run_phase("ops_valid_sub");
    for (int i = 0; i < ILLEGAL_WORDS; i++)
      run_phase($sformatf("ops_illegal%02d", i));
    run_phase("ops_keep_illegal");
    run_phase("ops_after");
    run_phase("ops_unused");
  endtask

  task automatic test_backpressure();
    source_gap_percent = 40;
    sink_ready_percent = 50;
    run_phase("bp_random");

    // East TREADY low for 10,000 cycles from beat 20 of a result column while
    // the next segment arrives at full rate, then with one west beat in eight
    source_gap_percent = 0;
    sink_ready_percent = 100;
    hold_dest = 8'h48;
    hold_beat = 20;
    hold_cycles = 10000;
    hold_armed = 1'b1;
    phase_setup("bp_hold");
    phase_stream();
    phase_wait(10000);
    phase_check();
    if (hold_armed)
      fail("the hold of east TREADY never started");
    source_one_in = 8;
    hold_armed = 1'b1;
    phase_setup("bp_slow");
    phase_stream();
    phase_wait(10000);
    phase_check();
    if (hold_armed)
      fail("the second hold of east TREADY never started");
    source_one_in = 0;

    // The first pass-through column is taken while TREADY is low, then SEND
    // results and pass-through columns must alternate at each boundary
    phase_setup("bp_alternate");
    sink_hold_until = cycle + 3000;
    phase_stream();
    phase_wait(3000);
    phase_check();
    if (matched_queue.size() != 8)
      fail($sformatf("bp_alternate: %0d columns instead of 8", matched_queue.size()));
    else
      for (int i = 0; i < 8; i++)
        if (matched_queue[i] != i % 2)
          fail($sformatf("bp_alternate: column %0d came from stream %0d, the rule gives %0d", i,
                         matched_queue[i], i % 2));

    run_phase("bp_free");
    check_step("step with free ports after the stalls", 64);
  endtask

  task automatic test_bitmap();
    hold_dest = 8'h4C;
    hold_beat = 5;
    hold_cycles = 3000;
    hold_armed = 1'b1;
    phase_setup("bm_hold");
    phase_stream();
    phase_wait(3000);
    phase_check();
    if (hold_armed)
      fail("the hold of east TREADY never started");
    source_gap_percent = 25;
    sink_ready_percent = 60;
    run_phase("bm_random");
    source_gap_percent = 0;
    sink_ready_percent = 100;
    run_phase("bm_reuse");
    run_phase("bm_slot_reuse");
    run_phase("bm_compare_reuse");
    source_gap_percent = 10;
    run_phase("bm_meet");
    source_gap_percent = 0;
  endtask

  task automatic test_framing();
    run_phase("fr_clean");
    source_gap_percent = 10;
    run_phase("fr_cut");
    run_phase("fr_tail");
    run_phase("fr_tail2");
    run_phase("fr_keep");
    run_phase("fr_clear");
    source_gap_percent = 0;
    run_phase("fr_full");
  endtask

  task automatic test_ring();
    ring_play("ring_frames");

    // Loads at the minimum write spacing at three phases of ring_clk against clk
    ring_play("ring_load_a");
    ring_stretch_ns = 0.31;
    ring_play("ring_load_b");
    ring_stretch_ns = 0.37;
    ring_play("ring_load_c");
    source_gap_percent = 10;
    sink_ready_percent = 90;
    run_phase("ring_run");
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [15:0] value;
    logic [1:0] resp;
    logic [63:0] kept;
    logic [63:0] stream_program [128];
    longint edge0;
    longint ready_limit;

    // Reset in mid-column; the source holds the next beat through the reset
    phase_setup("cr_stream");
    for (int i = 0; i < 128; i++)
      stream_program[i] = program0[i];
    kept = 64'h0123_4567_89ab_cdef;
    ring_prog(compute_stage, 120, kept);
    ring_settle();
    scoreboard_on = 1'b0;
    reset_length = 60;
    reset_at_beat = int'(meta[META_RESET_BEAT]);
    phase_stream();
    wait (reset_remaining > 0);
    wait_cycles(2);

    // The rest of the cut column, already held by the source, passes the
    // stopped stage
    @(negedge clk);
    for (int i = 0; i < source_queue.size(); i++)
      if (source_queue[i][268]) begin
        while (source_queue.size() > i + 1)
          void'(source_queue.pop_back());
        break;
      end
    phase_setup("cr_rest");
    phase_push_input = 1'b0;
    phase_stream();
    phase_push_input = 1'b1;
    scoreboard_on = 1'b1;
    wait (reset_remaining == 0 && !rst_driven_low);
    edge0 = release_cycle;
    wait_cycles(4);
    if (source_accepted.size() == 0)
      fail("no beat accepted in the first edges after the core reset");
    else if (source_accepted[0] != edge0 + 2)
      fail($sformatf("first beat after the core reset accepted %0d edges after edge 0",
                     source_accepted[0] - edge0));
    phase_wait();
    phase_check();

    // Reset while steps run, with ring requests answered not ready
    phase_setup("cr_steps");
    scoreboard_on = 1'b0;
    phase_stream();
    wait (source_queue.size() == 0);
    wait_cycles(int'(meta[META_RESET_DELAY]));
    @(negedge clk);
    reset_remaining = 600;
    source_queue.delete();
    repeat (12) @(posedge ring_clk);
    ring_read(compute_stage, REG_RING, value, resp);
    if (value[0] !== 1'b0)
      fail("core_ready reads 1 while the core is in reset");
    ring_read(compute_stage, REG_STATUS, value, resp);
    if (resp !== 2'd2 || value !== 16'h0000)
      fail($sformatf("READ STATUS during the core reset gives %h with resp %0d", value, resp));
    ring_prog(compute_stage, 120, 64'hdead_beef_dead_beef, 2);
    ring_config(compute_stage, REG_STAGE, 16'h000c, 2);
    ring_drain();

    // The first beat after the reset is offered for exactly edge 2
    phase_setup("cr_first");
    scoreboard_on = 1'b1;
    offer_at_edge2 = 1'b1;
    phase_stream();
    wait (reset_remaining == 0 && !rst_driven_low);
    edge0 = release_cycle;
    ready_limit = edge0 + 64;
    wait (cycle >= ready_limit);
    repeat (3) @(posedge ring_clk);
    read_register(compute_stage, REG_RING, value);
    if (value[0] !== 1'b1)
      fail("core_ready still 0 at 64 core cycles plus 3 ring cycles after the core reset");
    if (source_accepted.size() == 0 || source_accepted[0] != edge0 + 2)
      fail("the beat offered for edge 2 after the core reset was not taken there");
    phase_wait();
    phase_check();
    check_readback_cleared(stream_program[0]);
    check_program_word(120, kept);
    check_status_cleared();
    run_phase("cr_after");

    // A reset while the excess beats of a long column are dropped; the rest
    // of that column then passes the stopped stage
    phase_setup("cr_long");
    scoreboard_on = 1'b0;
    reset_length = 40;
    reset_at_beat = int'(meta[META_RESET_BEAT]);
    phase_stream();
    wait (reset_remaining > 0);
    wait_cycles(2);
    @(negedge clk);
    phase_setup("cr_long_rest");
    phase_push_input = 1'b0;
    phase_stream();
    phase_push_input = 1'b1;
    scoreboard_on = 1'b1;
    phase_wait();
    phase_check();

    // A reset at the last beat of a column cut short leaves STATUS clear
    phase_setup("cr_short");
    reset_length = 40;
    reset_at_beat = int'(meta[META_RESET_BEAT]);
    phase_stream();
    wait (reset_remaining > 0);
    wait (reset_remaining == 0 && !rst_driven_low);
    wait_cycles(64);
    repeat (3) @(posedge ring_clk);
    check_status_cleared();

    // Resets while egress reads a SEND and while bitmap steps run
    reset_after_input("cr_send");
    reset_after_input("cr_kleene");
    run_phase("cr_clean");

    short_resets_during_reads(stream_program);
    short_resets_during_writes();
  endtask

  // A phase cut by a core reset a set number of cycles after its last input
  // beat; any column that leaves after the reset is unexpected
  task automatic reset_after_input(input string name);
    phase_setup(name);
    scoreboard_on = 1'b0;
    phase_stream();
    wait (source_queue.size() == 0);
    wait_cycles(int'(meta[META_RESET_DELAY]));
    @(negedge clk);
    reset_remaining = 40;
    wait_cycles(2);
    scoreboard_on = 1'b1;
    wait (reset_remaining == 0 && !rst_driven_low);
    wait_cycles(400);
    if (column.size() > 0)
      fail($sformatf("%s: %0d beats left the east port after the core reset", name,
                     column.size()));
  endtask

  task automatic check_program_word(input int address, input logic [63:0] expected);
    logic [63:0] word;
    read_program_word(compute_stage, address, word);
    if (word !== expected)
      fail($sformatf("program word %0d reads %h, expected %h", address, word, expected));
  endtask

  task automatic read_program_word(input int target, input int address, output logic [63:0] word);
    logic [15:0] value;
    ring_config(target, REG_READBACK, 16'(address));
    ring_settle();
    repeat (24) @(posedge ring_clk);
    for (int i = 0; i < 4; i++) begin
      read_register(target, REG_PROGRAM0 + i, value);
      word[16 * i +: 16] = value;
    end
  endtask

  // The reset clears READBACK, so until the next READBACK write PROGRAM0 to
  // PROGRAM3 hold program word 0 or read 0
  task automatic check_readback_cleared(input logic [63:0] first_word);
    logic [15:0] value;
    for (int i = 0; i < 4; i++) begin
      read_register(compute_stage, REG_PROGRAM0 + i, value);
      if (value !== 16'h0000 && value !== first_word[16 * i +: 16])
        fail($sformatf("PROGRAM%0d after the core reset reads %h, expected 0 or %h", i, value,
                       first_word[16 * i +: 16]));
    end
  endtask

  task automatic check_status_cleared();
    logic [15:0] value;
    read_register(compute_stage, REG_STATUS, value);
    if (value !== 16'h0000)
      fail($sformatf("STATUS after the core reset reads %h, expected 0", value));
  endtask

  // Two-cycle core resets while status is read back to back
  task automatic short_resets_during_reads(input logic [63:0] words [128]);
    logic [15:0] previous [3];
    logic [15:0] value;
    logic [1:0] resp;
    int registers [3];
    int bad;
    registers[0] = REG_STATUS;
    registers[1] = REG_SEGMENTS;
    registers[2] = REG_PROGRAM0;
    for (int pulse = 0; pulse < 6; pulse++) begin
      ring_config(compute_stage, REG_STAGE, 16'(3));
      ring_config(compute_stage, REG_CONTROL, 16'h0001);
      ring_config(compute_stage, REG_READBACK, 16'(5));
      ring_settle();
      repeat (24) @(posedge ring_clk);
      for (int r = 0; r < 3; r++)
        read_register(compute_stage, registers[r], previous[r]);
      bad = 0;
      fork
        begin
          for (int read = 0; read < 12; read++) begin
            ring_read(compute_stage, registers[read % 3], value, resp);
            if (resp === 2'd2) begin
              if (value !== 16'h0000)
                bad++;
            end else if (resp !== 2'd1) begin
              bad++;
            end else if (value !== previous[read % 3] && value !== 16'h0000
                         && !(read % 3 == 2 && value === words[0][15:0])) begin
              bad++;
              $display("  read %0d of register %0d gave %h, before the reset %h", read,
                       registers[read % 3], value, previous[read % 3]);
            end
          end
        end
        begin
          wait_cycles(17 + 29 * pulse);
          @(negedge clk);
          reset_remaining = 2;
        end
      join
      if (bad > 0)
        fail($sformatf("%0d inconsistent READ answers around a short core reset", bad));
      wait_cycles(100);
    end
  endtask

  // Two-cycle core resets around a program write, after which the word is old or new
  task automatic short_resets_during_writes();
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] final_word;
    logic [63:0] word;
    logic [15:0] words [4];
    logic [15:0] value;
    for (int pulse = 0; pulse < 8; pulse++) begin
      old_word = {32'h0bad_0000 | 32'(pulse), 32'h1111_2222};
      new_word = {32'h600d_0000 | 32'(pulse), 32'h3333_4444};
      final_word = {32'hf1a1_0000 | 32'(pulse), 32'h5555_6666};
      ring_prog(compute_stage, 60, old_word);
      check_program_word(60, old_word);
      for (int i = 0; i < 4; i++)
        words[i] = new_word[16 * i +: 16];
      fork
        ring_write(compute_stage, PROG, 16'(60), words, 4, 0);
        begin
          wait (ring_queue.size() > 0);
          wait (ring_queue.size() <= 2);
          wait_cycles(5 * pulse);
          @(negedge clk);
          reset_remaining = 2;
        end
      join
      wait_cycles(200);
      read_program_word(compute_stage, 60, word);
      if (word !== old_word && word !== new_word)
        fail($sformatf("program word torn by a core reset: %h (old %h, new %h)", word, old_word,
                       new_word));
      ring_prog(compute_stage, 60, final_word);
      repeat (40) @(posedge ring_clk);
      check_program_word(60, final_word);
    end
    read_register(compute_stage, REG_RING, value);
  endtask

  // A ring reset alone while the core works on
  task automatic test_ring_reset();
    phase_setup("rr_stream");
    source_gap_percent = 5;
    phase_stream();
    ring_play("rr_ring");
    phase_wait();
    phase_check();
  endtask

  task automatic test_chain_workload();
    longint step;
    longint passthrough;

    // chain_passthrough_cycles is the largest delay from a beat's accept edge
    // at the west of stage 0 to its accept edge at the east of stage 1, with both
    // stages stopped and the east port always ready
    run_phase("ch_pass");
    passthrough = 0;
    for (int i = 0; i < source_accepted.size() && i < east_accepted.size(); i++)
      if (east_accepted[i] - source_accepted[i] > passthrough)
        passthrough = east_accepted[i] - source_accepted[i];
    measure_steps("ch_step1", "ch_step9", step);
    $display("FIGURE step_cycles %0d", step);
    $display("FIGURE chain_passthrough_cycles %0d", passthrough);
    if (step > 64)
      fail($sformatf("step_cycles %0d over 64", step));
    if (passthrough > 6)
      fail($sformatf("chain_passthrough_cycles %0d over 6", passthrough));
    run_phase("ch_r3");
  endtask

  task automatic test_chain_backpressure();
    source_gap_percent = 30;
    sink_ready_percent = 55;
    run_phase("chb_r3");
    run_phase("chb_random");
    run_phase("chb_both");
  endtask

  task automatic test_lanes2();
    longint step;
    measure_steps("l2_step1", "l2_step9", step);
    check_step("step with two lanes", 128);
    $display("two-lane step_cycles %0d", step);
    if (step > 128)
      fail($sformatf("two-lane step takes %0d cycles, limit 128", step));
    run_phase("l2_pair");
    source_gap_percent = 10;
    sink_ready_percent = 80;
    run_phase("l2_main");
    run_phase("l2_null");
    run_phase("l2_valid");
  endtask

  // Watchdog
  longint watchdog_cycles = 400000;

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stage=%d", compute_stage));
    if (compute_stage >= stages)
      fail($sformatf("no stage %0d in a bench of %0d stages", compute_stage, stages));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    void'($value$plusargs("drain_cycles=%d", drain_cycles));
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase_ns)) begin
      ring_phase_ns = 0.0;
      for (int i = 0; i < test_name.len(); i++)
        ring_phase_ns += 0.113 * test_name[i];
      ring_phase_ns += 1.7 * compute_stage;
      while (ring_phase_ns >= 5.0)
        ring_phase_ns -= 5.0;
    end
    source_random ^= seed * 32'h9e37_79b9;
    sink_random ^= seed * 32'h85eb_ca6b;
    start_up();
    case (test_name)
      "workload":     if (stages > 1) test_chain_workload(); else test_workload();
      "conflicts":    test_conflicts();
      "ops":          test_ops();
      "backpressure": if (stages > 1) test_chain_backpressure(); else test_backpressure();
      "bitmap":       test_bitmap();
      "framing":      test_framing();
      "ring":         test_ring();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "lanes2":       test_lanes2();
      default:        fail({"no run named ", test_name});
    endcase

    // Any column that still leaves now was never expected
    wait_cycles(2000);
    if (column.size() > 0)
      fail($sformatf("a column of %0d beats never ended", column.size()));
    if (ring_mismatches > 0)
      $display("%0d ring words differed", ring_mismatches);
    if (columns_dropped > 0)
      $display("%0d columns left unchecked around core resets", columns_dropped);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

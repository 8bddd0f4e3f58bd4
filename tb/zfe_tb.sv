// Honeyeater-ZFE top-level testbench

`timescale 1ns / 1ps

module zfe_tb;
  import zfe_pkg::*;

  localparam int BEAT_WORDS = 65536;
  localparam int PROGRAM_WORDS = 1024;
  localparam int EXPECT_WORDS = 1024;
  localparam int SEGMENT_SLOTS = 64;
  localparam int CUE_SLOTS = 256;
  localparam int TIMES = 256;
  localparam int RESET_CYCLES = 16;
  localparam int OPEN_FIRST_EDGE = 6;
  localparam int CUE_CYCLES = (8192 + LANES - 1) / LANES;
  localparam int LONE_CUE_CYCLES = (ITEMS + LANES - 1) / LANES * CHIRPS;
  localparam longint RUN_LIMIT = 1500000;
  localparam longint WAIT_LIMIT = 40 * CUE_CYCLES + 40000;
  localparam int END_IDLE = 400;

  // scan chain check
  localparam int FRAME_CYCLES = 6;
  localparam int CHAIN_MAX = 250;
  localparam int DELAY_MAX = FRAME_CYCLES * (CHAIN_MAX + 1);
  localparam int COMPARE_FRAMES = 400;
  localparam int SCAN_SAMPLES = DELAY_MAX + FRAME_CYCLES * COMPARE_FRAMES;

  // program operations, as written by the reference model
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CUBE = 8'h01;
  localparam logic [7:0] OP_CUE = 8'h02;
  localparam logic [7:0] OP_WAIT_CUBE = 8'h03;
  localparam logic [7:0] OP_WAIT_CUE = 8'h04;
  localparam logic [7:0] OP_WAIT_CUBE_COUNT = 8'h05;
  localparam logic [7:0] OP_WAIT_CUE_COUNT = 8'h06;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h07;
  localparam logic [7:0] OP_PAIR = 8'h08;
  localparam logic [7:0] OP_RESET = 8'h09;
  localparam logic [7:0] OP_DET_READY = 8'h0A;
  localparam logic [7:0] OP_CUE_GAPS = 8'h0B;
  localparam logic [7:0] OP_WAIT_DETS = 8'h0C;
  localparam logic [7:0] OP_UNCHECKED = 8'h0D;
  localparam logic [7:0] OP_MARK = 8'h0E;
  localparam logic [7:0] OP_WAIT_STALL = 8'h0F;
  localparam logic [7:0] OP_CHECK_TAKEN = 8'h10;
  localparam logic [7:0] OP_MEASURE = 8'h11;
  localparam logic [7:0] OP_RANDOM = 8'h12;
  localparam logic [7:0] OP_MODE = 8'h13;
  localparam logic [7:0] OP_SHIFT = 8'h14;
  localparam logic [7:0] OP_PRINT = 8'h15;
  localparam logic [7:0] OP_CUE_AT = 8'h16;
  localparam logic [7:0] OP_FRAME_SCAN_EN = 8'h17;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [63:0] cube_tdata = '0;
  logic [3:0] cube_tdest = '0;
  logic [10:0] cube_tuser = '0;
  logic cube_tlast = 1'b0;
  logic cube_tvalid = 1'b0;
  logic cube_tready;
  logic [63:0] cue_tdata = '0;
  logic cue_tlast = 1'b0;
  logic cue_tvalid = 1'b0;
  logic cue_tready;
  logic [63:0] det_tdata;
  logic det_tlast;
  logic det_tvalid;
  logic det_tready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_frame;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  zfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .cube_tdata(cube_tdata),
    .cube_tdest(cube_tdest),
    .cube_tuser(cube_tuser),
    .cube_tlast(cube_tlast),
    .cube_tvalid(cube_tvalid),
    .cube_tready(cube_tready),
    .cue_tdata(cue_tdata),
    .cue_tlast(cue_tlast),
    .cue_tvalid(cue_tvalid),
    .cue_tready(cue_tready),
    .det_tdata(det_tdata),
    .det_tlast(det_tlast),
    .det_tvalid(det_tvalid),
    .det_tready(det_tready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_frame(scan_frame),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [79:0] beats [BEAT_WORDS];
  logic [127:0] program_words [PROGRAM_WORDS];
  logic [71:0] expect_words [EXPECT_WORDS];
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.833;

  // shared state: each variable has one writing process
  longint cycle = 0;
  int epoch = 1;
  int expect_index = 0;
  longint cube_taken = 0;
  longint cue_taken = 0;
  longint cue_taken_cycle = 0;
  longint det_taken = 0;
  logic cube_handshake = 1'b0;
  logic cue_handshake = 1'b0;
  int stall_run = 0;
  int fall_edges = 0;
  int rise_edges = 0;
  logic rst_seen = 1'b1;
  logic cube_opened = 1'b0;
  logic cue_opened = 1'b0;
  logic det_waiting = 1'b0;
  logic [63:0] det_waiting_data = '0;
  logic rate_started = 1'b0;
  int pair_checked = 0;
  longint det_times [TIMES];
  int epoch_dets = 0;
  longint frame_seen_cycle = -1;
  logic scan_checking = 1'b0;
  logic frame_before = 1'b0;
  longint shift_start_cycle = 0;
  int scan_sample = 0;
  logic [SCAN_PORTS-1:0] scan_in_record [SCAN_SAMPLES];
  logic [SCAN_PORTS-1:0] scan_out_record [SCAN_SAMPLES];
  logic [SCAN_PORTS-1:0] scan_out_raised = '0;
  realtime edge_time = 0.0;
  logic finished = 1'b0;
  logic failed = 1'b0;
  logic released = 1'b0;

  int reset_requests = 0;
  int resets_done = 0;
  real reset_offset_ns = 0.0;
  int reset_length = RESET_CYCLES;
  logic reset_at_frame = 1'b0;
  logic reset_mode_change = 1'b0;
  logic [1:0] reset_mode = '0;
  int reset_mode_delay = 0;

  // driver state, written only at falling edges
  int pc = 0;
  longint pc_cycle = 0;
  longint progress = 0;
  int unchecked_epoch = -1;
  int segment_first [SEGMENT_SLOTS];
  int segment_count [SEGMENT_SLOTS];
  logic [7:0] segment_flags [SEGMENT_SLOTS];
  int segment_head = 0;
  int segment_tail = 0;
  logic cube_active = 1'b0;
  int cube_index = 0;
  int cube_left = 0;
  logic [7:0] cube_flags = '0;
  logic cube_first = 1'b0;
  logic cube_rate_beat = 1'b0;
  logic cube_random_beat = 1'b0;
  longint cube_done = 0;
  logic [63:0] cue_data [CUE_SLOTS];
  logic cue_last [CUE_SLOTS];
  int cue_head = 0;
  int cue_tail = 0;
  logic cue_random_beat = 1'b0;
  longint cue_done = 0;
  int cue_gap_level = 1;
  int det_ready_mode = 0;
  logic pair_armed = 1'b0;
  int pair_requested = 0;
  logic flush_cube = 1'b0;
  logic flush_cue = 1'b0;
  int reset_epoch = 0;
  logic resetting = 1'b0;
  longint random_left = 0;
  longint shift_left = 0;
  logic chains_unchecked = 1'b0;
  longint scan_en_cycle = -1;
  int scan_hold = 0;
  longint wait_until = 0;
  logic waiting = 1'b0;
  longint cue_mark = 0;
  longint cue_at_cycle = -1;
  int measure_skip = -1;
  longint end_cycle = -1;
  logic [31:0] random_state = 32'h1;

  // fail and stop
  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL: %s (cycle %0d, %0t)", reason, cycle, $realtime);
    failed = 1'b1;
    finished = 1'b1;
    $finish;
  endtask

  // load the case
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    random_state = seed == 0 ? 32'h1 : seed;
    for (int i = 0; i < PROGRAM_WORDS; i++) program_words[i] = {8'hFF, 120'd0};
    for (int i = 0; i < EXPECT_WORDS; i++) expect_words[i] = {8'hFF, 64'd0};
    $readmemh("tests/cases/frames/beats.hex", beats);
    $readmemh({"tests/cases/", test_name, "/program.hex"}, program_words);
    $readmemh({"tests/cases/", test_name, "/expect.hex"}, expect_words);
    if (program_words[0][127:120] == 8'hFF) fail({"no program for test ", test_name});
    if (program_words[0][127:120] == OP_MODE) begin
      test_mode = program_words[0][88];
      scan_en = program_words[0][89];
    end
    $display("zfe_tb: test %s, period %0.3f ns, seed %0d, LANES %0d", test_name, period_ns, seed, LANES);
  end

  // clock
  initial begin
    int period_ps;
    int high_ps;
    #0;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // reset, asynchronous to the clock
  // the first fall comes before the first clock edge, so the asynchronous clear acts at once
  initial begin
    logic frame_low;
    logic frame_rose;
    rst_n = 1'b1;
    #0;
    #(period_ns / 8.0);
    rst_n = 1'b0;
    #(period_ns * (RESET_CYCLES + 0.25));
    rst_n = 1'b1;
    forever begin
      wait (reset_requests != resets_done);

      // fall just after the edge at which scan_frame rises, or at the chosen sixteenth
      if (reset_at_frame) begin
        frame_low = 1'b0;
        frame_rose = 1'b0;
        while (!frame_rose) begin
          @(posedge clk);
          #(period_ns / 16.0);
          frame_rose = frame_low && scan_frame;
          frame_low = !scan_frame;
        end
        rst_n = 1'b0;
        $display("cycle %0d: rst_n fell 1/16 of a cycle after the edge at which scan_frame rose", cycle);
        $display("cycle %0d: %0d cycles after the last cue handshake, cube_tvalid %b cue_tvalid %b det_tvalid %b",
                 cycle, cycle - cue_taken_cycle, cube_tvalid, cue_tvalid, det_tvalid);
      end else begin
        #(reset_offset_ns);
        rst_n = 1'b0;
      end

      // change the mode while rst_n is low
      if (reset_mode_change) begin
        if (cube_tvalid || cue_tvalid) fail("a stream is valid at a change of mode");
        if (reset_mode_delay > 0) #(period_ns * reset_mode_delay);
        test_mode = reset_mode[0];
        scan_en = reset_mode[1];
        $display("cycle %0d: test_mode %b and scan_en %b with rst_n low", cycle, test_mode, scan_en);
      end

      #(period_ns * reset_length);
      rst_n = 1'b1;
      resets_done = resets_done + 1;
    end
  end

  // ports change only at clock edges
  always @(cube_tready or cue_tready or det_tvalid or det_tdata or det_tlast or scan_frame) begin
    if (cycle > 0 && $realtime != edge_time) fail("an output changed between clock edges");
  end

  // monitor at each rising edge
  always @(posedge clk) begin
    logic cube_hs;
    logic cue_hs;
    logic det_hs;
    logic [71:0] word;
    edge_time = $realtime;
    cycle = cycle + 1;
    cube_hs = cube_tvalid && cube_tready;
    cue_hs = cue_tvalid && cue_tready;
    det_hs = det_tvalid && det_tready;

    // reset windows
    if (!rst_n && rst_seen) begin
      fall_edges = 0;
      rise_edges = -1;
      rate_started = 1'b0;
      det_waiting = 1'b0;
    end
    if (!rst_n) begin
      fall_edges = fall_edges + 1;
      if (fall_edges >= 3 && (cube_tready || cue_tready || det_tvalid))
        fail($sformatf("a port is open %0d edges after rst_n fell (cube_tready %b cue_tready %b det_tvalid %b)",
                       fall_edges, cube_tready, cue_tready, det_tvalid));
    end
    if (rst_n && !rst_seen) begin
      fall_edges = 0;
      if (released) epoch = epoch + 1;
      released = 1'b1;
      epoch_dets = 0;
      rise_edges = 0;
      cube_opened = 1'b0;
      cue_opened = 1'b0;
      while (expect_words[expect_index][71:64] != 8'hFF && int'(expect_words[expect_index][71:64]) < epoch)
        expect_index = expect_index + 1;
      $display("cycle %0d: reset released, epoch %0d", cycle, epoch);
    end
    rst_seen = rst_n;
    if (rst_n && rise_edges >= 0 && !(cube_opened && cue_opened)) begin
      rise_edges = rise_edges + 1;
      if (cube_tready && !cube_opened) begin
        cube_opened = 1'b1;
        if (cube_tvalid) $display("cycle %0d: cube_tready open %0d cycles after reset, a beat taken at once", cycle, rise_edges);
        else $display("cycle %0d: cube_tready open %0d cycles after reset, no beat offered", cycle, rise_edges);
      end
      if (cue_tready && !cue_opened) begin
        cue_opened = 1'b1;
        if (cue_tvalid) $display("cycle %0d: cue_tready open %0d cycles after reset, a beat taken at once", cycle, rise_edges);
        else $display("cycle %0d: cue_tready open %0d cycles after reset, no beat offered", cycle, rise_edges);
      end
      if ((cube_opened || cue_opened) && rise_edges < OPEN_FIRST_EDGE)
        fail($sformatf("a ready port opened at edge %0d after the reset, before edge %0d", rise_edges, OPEN_FIRST_EDGE));
      if (rise_edges > OPEN_FIRST_EDGE + 1 && !test_mode && !(cube_opened && cue_opened))
        fail($sformatf("the ready ports did not open by edge %0d after the reset", OPEN_FIRST_EDGE + 1));
    end

    // handshakes
    cube_handshake = cube_hs;
    cue_handshake = cue_hs;
    if (cube_hs) cube_taken = cube_taken + 1;
    if (cue_hs) cue_taken = cue_taken + 1;
    if (cue_hs) cue_taken_cycle = cycle;
    if (cycle == cue_at_cycle && !cue_hs) fail($sformatf("the timed cue was not taken at cycle %0d", cue_at_cycle));
    if (cue_tvalid && !cue_tready) stall_run = stall_run + 1;
    else stall_run = 0;
    if (test_mode && (cube_hs || cue_hs || det_hs))
      fail($sformatf("a stream handshake in test mode (cube %b cue %b det %b)", cube_hs, cue_hs, det_hs));

    // frame start and cue taken in one cycle
    if (pair_requested != pair_checked) begin
      if (!(cube_hs && cue_hs)) fail("the paired cue and frame start were not taken in the same cycle");
      pair_checked = pair_requested;
    end

    // sustained cube write
    if (cube_tvalid && cube_rate_beat) begin
      if (cube_tready) rate_started = 1'b1;
      else if (rate_started) fail("cube_tready fell during a sustained write with no cue waiting");
    end

    // detection stream rules
    if (det_waiting && rst_n && fall_edges == 0) begin
      if (!det_tvalid) fail("det_tvalid fell before det_tready took the detection");
      if (det_tdata != det_waiting_data) fail("det_tdata changed before det_tready took the detection");
    end
    det_waiting = det_tvalid && !det_tready && rst_n;
    det_waiting_data = det_tdata;

    // scoreboard
    if (det_hs) begin
      det_taken = det_taken + 1;
      if (!det_tlast) fail("det_tlast is 0 with det_tvalid");
      if (epoch_dets < TIMES) det_times[epoch_dets] = cycle;
      epoch_dets = epoch_dets + 1;
      if (unchecked_epoch == epoch) begin
        $display("cycle %0d: detection %016x not checked", cycle, det_tdata);
      end else begin
        word = expect_words[expect_index];
        if (word[71:64] == 8'hFF || int'(word[71:64]) != epoch)
          fail($sformatf("unexpected detection %016x (cue %0d gate %0d doppler %04x angle %04x peak %0d)",
                         det_tdata, det_tdata[63:57], det_tdata[37:32], det_tdata[15:0], det_tdata[31:16],
                         det_tdata[56:38]));
        if (det_tdata != word[63:0])
          fail($sformatf("detection %0d: got %016x (cue %0d peak %0d gate %0d angle %04x doppler %04x), expected %016x (cue %0d peak %0d gate %0d angle %04x doppler %04x)",
                         expect_index, det_tdata, det_tdata[63:57], det_tdata[56:38], det_tdata[37:32],
                         det_tdata[31:16], det_tdata[15:0], word[63:0], word[63:57], word[56:38], word[37:32],
                         word[31:16], word[15:0]));
        $display("cycle %0d: detection %0d ok, cue %0d gate %0d doppler %04x angle %04x peak %0d", cycle,
                 expect_index, det_tdata[63:57], det_tdata[37:32], det_tdata[15:0], det_tdata[31:16],
                 det_tdata[56:38]);
        expect_index = expect_index + 1;
      end
    end

    // shift checks
    if (scan_checking) begin
      if ($isunknown(scan_out)) fail($sformatf("scan_out is unknown (%b)", scan_out));
      if (scan_sample < SCAN_SAMPLES && !chains_unchecked) begin
        scan_in_record[scan_sample] = scan_in;
        scan_out_record[scan_sample] = scan_out;
        scan_out_raised = scan_out_raised | scan_out;
        scan_sample = scan_sample + 1;
        if (scan_sample == SCAN_SAMPLES) check_chains();
      end
    end

    // test frames
    // scan_frame is held at 1 through a reset and for the synchronizer's edges
    // after it, so frames count from the first rise that follows.
    if (!rst_n) frame_seen_cycle = -1;
    if (scan_checking && rst_n && test_mode) begin
      if (scan_frame && frame_before && frame_seen_cycle >= 0) begin
        fail("scan_frame stayed 1 for two cycles");
      end else if (scan_frame && !frame_before) begin
        if (frame_seen_cycle >= 0 && cycle - frame_seen_cycle != 6)
          fail($sformatf("scan_frame came %0d cycles after the previous one", cycle - frame_seen_cycle));
        frame_seen_cycle = cycle;
      end else if (!scan_frame && frame_seen_cycle >= 0 && cycle - frame_seen_cycle >= 6) begin
        fail("scan_frame missed its cycle");
      end else if (frame_seen_cycle < 0 && cycle - shift_start_cycle > 12) begin
        fail("scan_frame never rose");
      end
    end
    frame_before = scan_frame;

    if (cycle > RUN_LIMIT) fail("watchdog: the run is too long");
    if (cycle % 20000 == 0) $display("cycle %0d: %0d beats, %0d cue beats, %0d detections", cycle, cube_taken, cue_taken, det_taken);
  end

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [63:0] random_word();
    return {next_random(), next_random()};
  endfunction

  function automatic logic offer(input int level);
    logic [31:0] r;
    r = next_random();
    if (level == 0) return 1'b1;
    if (level == 1) return r[2:0] != 3'd0;
    return r[0];
  endfunction

  function automatic logic cube_idle();
    return !cube_active && segment_head == segment_tail && !cube_tvalid;
  endfunction

  function automatic logic cue_idle();
    return cue_head == cue_tail && !cue_tvalid;
  endfunction

  function automatic logic epoch_complete();
    return expect_words[expect_index][71:64] == 8'hFF || int'(expect_words[expect_index][71:64]) != epoch;
  endfunction

  function automatic string op_name(input logic [7:0] op);
    case (op)
      OP_END: return "end";
      OP_WAIT_CUBE: return "wait for the cube stream";
      OP_WAIT_CUE: return "wait for the cue stream";
      OP_WAIT_CUBE_COUNT: return "wait for cube beats";
      OP_WAIT_CUE_COUNT: return "wait for cue beats";
      OP_WAIT_DETS: return "wait for detections";
      OP_WAIT_STALL: return "wait for cue_tready to stay 0";
      OP_RESET: return "reset";
      OP_FRAME_SCAN_EN: return "wait for a test frame";
      default: return $sformatf("operation %02x", op);
    endcase
  endfunction

  function automatic logic [SCAN_PORTS-1:0] random_scan_word();
    logic [SCAN_PORTS-1:0] word;
    logic [31:0] r;
    r = '0;
    for (int i = 0; i < SCAN_PORTS; i++) begin
      if (i % 32 == 0) r = next_random();
      word[i] = r[i % 32];
    end
    return word;
  endfunction

  // match every scan_out bit to its chain
  // A bit passes when it stays 0 through the whole shift, or when it repeats its
  // own scan_in bit at one fixed delay and polarity over the whole window after
  // the flush. The delay is searched, so no phase group is assumed.
  task automatic check_chains();
    logic [SCAN_PORTS-1:0] differs;
    logic [SCAN_PORTS-1:0] agrees;
    logic [SCAN_PORTS-1:0] matched;
    logic [SCAN_PORTS-1:0] difference;
    int chain_delay [SCAN_PORTS];
    logic chain_inverted [SCAN_PORTS];
    int held;
    int chains;
    int broken;
    int first_broken;
    string polarity;
    matched = '0;
    held = 0;
    chains = 0;
    broken = 0;
    first_broken = -1;
    $display("cycle %0d: matching scan_out to scan_in over cycles %0d to %0d of the shift, delays 1 to %0d",
             cycle, DELAY_MAX, SCAN_SAMPLES - 1, DELAY_MAX);

    // search the delays
    for (int delay = 1; delay <= DELAY_MAX; delay++) begin
      differs = '0;
      agrees = '0;
      for (int t = DELAY_MAX; t < SCAN_SAMPLES && (differs & agrees) != '1; t++) begin
        difference = scan_out_record[t] ^ scan_in_record[t - delay];
        differs = differs | difference;
        agrees = agrees | ~difference;
      end
      for (int i = 0; i < SCAN_PORTS; i++) begin
        if (!matched[i] && (!differs[i] || !agrees[i])) begin
          matched[i] = 1'b1;
          chain_delay[i] = delay;
          chain_inverted[i] = !agrees[i];
        end
      end
    end

    // judge each bit
    for (int i = 0; i < SCAN_PORTS; i++) begin
      if (!scan_out_raised[i]) begin
        held = held + 1;
      end else if (matched[i]) begin
        chains = chains + 1;
        polarity = chain_inverted[i] ? "inverted" : "not inverted";
        $display("scan_out[%0d] repeats scan_in[%0d] after %0d cycles, %s, chain length about %0d", i, i,
                 chain_delay[i], polarity, (chain_delay[i] + FRAME_CYCLES - 1) / FRAME_CYCLES);
      end else begin
        broken = broken + 1;
        if (first_broken < 0) first_broken = i;
        $display("scan_out[%0d] toggles but follows no chain", i);
      end
    end
    $display("cycle %0d: %0d scan_out bits follow a chain, %0d held at 0, %0d follow neither", cycle, chains, held,
             broken);
    if (broken > 0)
      fail($sformatf("scan_out[%0d] toggles but repeats scan_in[%0d] at no delay up to %0d cycles (%0d of %0d bits)",
                     first_broken, first_broken, DELAY_MAX, broken, SCAN_PORTS));
  endtask

  // finish the run with its figures
  task automatic finish_run();
    longint span;
    int count;
    if (measure_skip >= 0) begin
      count = epoch_dets - 1 - measure_skip;
      if (count < 4) fail("too few detections to measure the cue time");
      span = det_times[epoch_dets - 1] - det_times[measure_skip];
      $display("cue time measured between detections %0d and %0d: %0d cycles for %0d cues", measure_skip,
               epoch_dets - 1, span, count);
      $display("FIGURE cue_cycles %0d", span / count);
      $display("FIGURE lanes %0d", LANES);
      if (span * LANES > 8192 * count) fail($sformatf("%0d cues take %0d cycles, above 8192/LANES each", count, span));
    end
    if (scan_checking && !chains_unchecked && scan_sample < SCAN_SAMPLES)
      fail($sformatf("the shift ended after %0d of the %0d cycles that the chain check needs", scan_sample,
                     SCAN_SAMPLES));
    $display("%0d beats, %0d cue beats, %0d detections in %0d cycles", cube_taken, cue_taken, det_taken, cycle);
    if (failed) return;
    $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  endtask

  // program sequencer, one step list per falling edge
  task automatic run_program();
    logic [127:0] word;
    logic [7:0] op;
    logic [7:0] flags;
    int a;
    int b;
    logic blocked;
    int steps;
    int start_pc;
    start_pc = pc;
    blocked = 1'b0;
    steps = 0;
    while (!blocked && steps < 64) begin
      word = program_words[pc];
      op = word[127:120];
      flags = word[119:112];
      a = int'(word[111:88]);
      b = int'(word[87:64]);
      steps = steps + 1;
      case (op)
        OP_CUBE: begin
          if (segment_tail - segment_head >= SEGMENT_SLOTS) fail("too many cube segments queued");
          segment_first[segment_tail % SEGMENT_SLOTS] = b;
          segment_count[segment_tail % SEGMENT_SLOTS] = a;
          segment_flags[segment_tail % SEGMENT_SLOTS] = flags;
          segment_tail = segment_tail + 1;
          pc = pc + 1;
        end
        OP_CUE: begin
          if (cue_tail - cue_head >= CUE_SLOTS) fail("too many cue beats queued");
          cue_data[cue_tail % CUE_SLOTS] = word[63:0];
          cue_last[cue_tail % CUE_SLOTS] = flags[0];
          cue_tail = cue_tail + 1;
          pc = pc + 1;
        end
        OP_WAIT_CUBE: begin
          if (cube_idle()) pc = pc + 1;
          else blocked = 1'b1;
        end
        OP_WAIT_CUE: begin
          if (cue_idle()) pc = pc + 1;
          else blocked = 1'b1;
        end
        OP_WAIT_CUBE_COUNT: begin
          if (cube_done >= b) pc = pc + 1;
          else blocked = 1'b1;
        end
        OP_WAIT_CUE_COUNT: begin
          if (cue_done >= b) pc = pc + 1;
          else blocked = 1'b1;
        end
        OP_WAIT_CYCLES: begin
          if (!waiting) begin
            waiting = 1'b1;
            wait_until = cycle + a;
          end
          if (cycle >= wait_until) begin
            waiting = 1'b0;
            pc = pc + 1;
          end else begin
            blocked = 1'b1;
          end
        end
        OP_PAIR: begin
          pair_armed = 1'b1;
          pc = pc + 1;
        end
        OP_RESET: begin
          if (!resetting) begin
            resetting = 1'b1;
            reset_epoch = epoch;
            reset_length = a;
            reset_offset_ns = period_ns * real'(b) / 16.0;
            flush_cube = flags[0];
            flush_cue = flags[1];
            reset_mode_change = flags[2];
            reset_at_frame = flags[3];
            reset_mode = word[1:0];
            reset_mode_delay = int'(word[31:8]);
            reset_requests = reset_requests + 1;
            if (flags[3])
              $display("cycle %0d: reset at the next rise of scan_frame", cycle);
            else
              $display("cycle %0d: reset for %0d cycles, falling %0d/16 of a cycle after this falling edge", cycle, a, b);
            if (flags[2] && reset_mode_delay == 0)
              $display("cycle %0d: test_mode %b and scan_en %b as rst_n falls, then %0d cycles low", cycle, word[0],
                       word[1], a);
            else if (flags[2])
              $display("cycle %0d: test_mode %b and scan_en %b %0d cycles after rst_n falls, then %0d cycles low",
                       cycle, word[0], word[1], reset_mode_delay, a);
          end
          if (resets_done == reset_requests && epoch == reset_epoch + 1) begin
            resetting = 1'b0;
            pc = pc + 1;
          end else begin
            blocked = 1'b1;
          end
        end
        OP_DET_READY: begin
          det_ready_mode = a;
          pc = pc + 1;
        end
        OP_CUE_GAPS: begin
          cue_gap_level = a;
          pc = pc + 1;
        end
        OP_WAIT_DETS: begin
          if (epoch_complete()) pc = pc + 1;
          else blocked = 1'b1;
        end
        OP_UNCHECKED: begin
          unchecked_epoch = epoch;
          pc = pc + 1;
        end
        OP_MARK: begin
          cue_mark = cue_taken;
          pc = pc + 1;
        end
        OP_WAIT_STALL: begin
          if (stall_run >= a) pc = pc + 1;
          else blocked = 1'b1;
        end
        OP_CHECK_TAKEN: begin
          $display("cycle %0d: %0d cue beats taken while det_tready was 0", cycle, cue_taken - cue_mark);
          if (cue_taken - cue_mark < a)
            fail($sformatf("only %0d cues were taken before cue_tready fell, expected at least %0d",
                           cue_taken - cue_mark, a));
          if (!det_tvalid) fail("det_tvalid is 0 with detections waiting");
          pc = pc + 1;
        end
        OP_MEASURE: begin
          measure_skip = a;
          pc = pc + 1;
        end
        OP_RANDOM: begin
          if (!waiting) begin
            waiting = 1'b1;
            random_left = a + (next_random() % (b - a + 1));
            $display("cycle %0d: random traffic for %0d cycles", cycle, random_left);
          end
          if (random_left == 0) begin
            waiting = 1'b0;
            pc = pc + 1;
          end else begin
            blocked = 1'b1;
          end
        end
        OP_MODE: begin
          test_mode = word[88];
          scan_en = word[89];
          pc = pc + 1;
        end
        OP_SHIFT: begin
          if (!waiting) begin
            waiting = 1'b1;
            shift_left = a;
            if (flags[0]) chains_unchecked = 1'b1;
            $display("cycle %0d: shift for %0d cycles", cycle, shift_left);
          end
          if (shift_left == 0) begin
            waiting = 1'b0;
            pc = pc + 1;
          end else begin
            blocked = 1'b1;
          end
        end
        // Offer the next cue so that it is taken a lone cue's rounds plus a minus b cycles
        // after the cue before. At offset 0 it reaches the partitions at that cue's last round end.
        OP_CUE_AT: begin
          if (!waiting) begin
            waiting = 1'b1;
            wait_until = cue_taken_cycle + LONE_CUE_CYCLES + a - b - 1;
          end
          if (cycle >= wait_until) begin
            waiting = 1'b0;
            if (cycle > wait_until) fail($sformatf("the timed cue comes %0d cycles late", cycle - wait_until));
            cue_at_cycle = cycle + 1;
            $display("cycle %0d: next cue timed for cycle %0d, %0d after the cue before", cycle, cue_at_cycle,
                     cue_at_cycle - cue_taken_cycle);
            pc = pc + 1;
          end else begin
            blocked = 1'b1;
          end
        end
        // A falling edge with scan_frame at 1 lies in state 0, inside the window in
        // which the tester may change scan_en.
        OP_FRAME_SCAN_EN: begin
          if (rst_n && scan_frame && cycle != scan_en_cycle) begin
            scan_en = word[88];
            scan_en_cycle = cycle;
            $display("cycle %0d: scan_en %b in state 0 of a test frame", cycle, scan_en);
            pc = pc + 1;
          end else begin
            blocked = 1'b1;
          end
        end
        OP_PRINT: begin
          $display("cycle %0d: %s", cycle, word[63:0]);
          pc = pc + 1;
        end
        OP_END: begin
          if (end_cycle < 0) begin
            if (epoch_complete() && cube_idle() && cue_idle()) end_cycle = cycle + END_IDLE;
          end else if (cycle >= end_cycle) begin
            finish_run();
          end
          blocked = 1'b1;
        end
        default: fail($sformatf("bad program word %0d", pc));
      endcase
    end
    if (pc != start_pc || cube_taken + cue_taken + det_taken != progress) pc_cycle = cycle;
    else if (cycle - pc_cycle > WAIT_LIMIT)
      fail($sformatf("watchdog: %s at program word %0d, no progress in %0d cycles", op_name(op), pc, WAIT_LIMIT));
    progress = cube_taken + cue_taken + det_taken;
  endtask

  // cube stream driver
  task automatic drive_cube();
    logic [79:0] beat;
    logic present;
    if (cube_tvalid && cube_handshake) begin
      cube_tvalid = 1'b0;
      if (cube_random_beat) begin
        cube_random_beat = 1'b0;
      end else begin
        cube_done = cube_done + 1;
        cube_index = cube_index + 1;
        cube_left = cube_left - 1;
        cube_first = 1'b0;
        if (cube_left == 0) cube_active = 1'b0;
      end
    end

    // drop everything once reset has fallen
    // drop a pending shift beat once the shift ends
    if (cube_random_beat && cube_tvalid && test_mode && shift_left == 0) begin
      cube_tvalid = 1'b0;
      cube_random_beat = 1'b0;
    end

    if (flush_cube && !rst_n) begin
      flush_cube = 1'b0;
      cube_tvalid = 1'b0;
      cube_random_beat = 1'b0;
      if (cube_active) cube_done = cube_done + cube_left;
      while (segment_head != segment_tail) begin
        cube_done = cube_done + segment_count[segment_head % SEGMENT_SLOTS];
        segment_head = segment_head + 1;
      end
      cube_active = 1'b0;
    end

    if (!cube_active && segment_head != segment_tail && random_left == 0) begin
      cube_active = 1'b1;
      cube_index = segment_first[segment_head % SEGMENT_SLOTS];
      cube_left = segment_count[segment_head % SEGMENT_SLOTS];
      cube_flags = segment_flags[segment_head % SEGMENT_SLOTS];
      cube_first = 1'b1;
      segment_head = segment_head + 1;
    end

    if (!cube_tvalid) begin
      present = 1'b0;
      if (random_left > 0 || shift_left > 0) begin
        present = offer(2);
        cube_random_beat = present;
      end else if (cube_active && !pair_armed) begin
        present = cube_flags[4] || offer(int'(cube_flags[3:2]));
      end else if (cube_active && pair_armed && cue_head != cue_tail && !cue_tvalid && cube_tready && cue_tready) begin
        present = 1'b1;
      end
      if (present && !cube_random_beat) begin
        beat = beats[cube_index];
        cube_tdata = beat[63:0];
        cube_tdest = beat[79:76];
        cube_tuser = {cube_first && cube_flags[0], beat[73:64]};
        cube_tlast = cube_left == 1 && cube_flags[1];
        cube_rate_beat = cube_flags[4];
        cube_tvalid = 1'b1;
      end else if (present) begin
        cube_tdata = random_word();
        cube_tdest = next_random() % 16;
        cube_tuser = next_random() % 2048;
        cube_tuser[10] = next_random() % 64 == 0;
        cube_tlast = next_random() % 64 == 0;
        cube_rate_beat = 1'b0;
        cube_tvalid = 1'b1;
      end else begin
        cube_tdata = random_word();
        cube_tdest = next_random() % 16;
        cube_tuser = next_random() % 2048;
        cube_tlast = next_random() % 2 == 0;
        cube_rate_beat = 1'b0;
      end
    end
  endtask

  // cue stream driver
  task automatic drive_cue();
    logic present;
    logic [31:0] r;
    if (cue_tvalid && cue_handshake) begin
      cue_tvalid = 1'b0;
      if (cue_random_beat) begin
        cue_random_beat = 1'b0;
      end else begin
        cue_done = cue_done + 1;
        cue_head = cue_head + 1;
      end
    end

    if (cue_random_beat && cue_tvalid && test_mode && shift_left == 0) begin
      cue_tvalid = 1'b0;
      cue_random_beat = 1'b0;
    end

    if (flush_cue && !rst_n) begin
      flush_cue = 1'b0;
      cue_tvalid = 1'b0;
      cue_random_beat = 1'b0;
      cue_done = cue_done + (cue_tail - cue_head);
      cue_head = cue_tail;
    end

    if (!cue_tvalid) begin
      present = 1'b0;
      if (random_left > 0 || shift_left > 0) begin
        present = offer(2);
        cue_random_beat = present;
      end else if (cue_head != cue_tail && !pair_armed) begin
        present = offer(cue_gap_level);
      end else if (cue_head != cue_tail && pair_armed && cube_tvalid && cube_tuser[10] && cube_first) begin
        present = 1'b1;
        pair_armed = 1'b0;
        pair_requested = pair_requested + 1;
      end
      if (present && !cue_random_beat) begin
        cue_tdata = cue_data[cue_head % CUE_SLOTS];
        cue_tlast = cue_last[cue_head % CUE_SLOTS];
        cue_tvalid = 1'b1;
      end else if (present) begin
        r = next_random();
        cue_tdata = random_word();
        if (r[1:0] == 2'd0) cue_tdata[63:60] = 4'b1001;
        if (r[1:0] == 2'd1) cue_tdata[63:60] = 4'b1010;
        cue_tdata[59:54] = r[9:4];
        cue_tlast = r[3:2] != 2'd0;
        cue_tvalid = 1'b1;
      end else begin
        cue_tdata = random_word();
        cue_tlast = next_random() % 2 == 0;
      end
    end
  endtask

  // detection ready, scan inputs and the random phases
  task automatic drive_rest();
    if (random_left > 0 || shift_left > 0) det_tready = offer(2);
    else if (det_ready_mode == 0) det_tready = 1'b1;
    else if (det_ready_mode == 1) det_tready = offer(2);
    else det_tready = 1'b0;
    // A tester changes scan_in once a test frame, so every chain takes every
    // word once, whatever its phase group.
    if (shift_left > 0) begin
      if (scan_hold == 0) scan_in = random_scan_word();
      scan_hold = (scan_hold + 1) % FRAME_CYCLES;
      if (!scan_checking) begin
        scan_checking = 1'b1;
        shift_start_cycle = cycle;
      end
      shift_left = shift_left - 1;
    end else begin
      scan_in = '0;
    end
    if (random_left > 0) random_left = random_left - 1;
  endtask

  always @(negedge clk) begin
    if (!finished && cycle >= 2) begin
      run_program();
      drive_cube();
      drive_cue();
      drive_rest();
    end
  end

endmodule

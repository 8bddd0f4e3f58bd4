// Four-state reset testbench

`timescale 1ps / 1ps

module zfe_fourstate_tb;
  import zfe_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int OPEN_CYCLES = 10;
  localparam int CYCLE_LIMIT = 40000;
  localparam int BEAT_SLOTS = 4096;
  localparam int PACKET_SLOTS = 64;
  localparam int FRAME_GROUPS = 2;
  localparam int TEST_FRAMES = 120;
  localparam int FAILURE_LIMIT = 200;

  // ports
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [63:0]           cube_tdata;
  logic [3:0]            cube_tdest;
  logic [10:0]           cube_tuser;
  logic                  cube_tlast;
  logic                  cube_tvalid = 1'b0;
  logic                  cube_tready;
  logic [63:0]           cue_tdata;
  logic                  cue_tlast;
  logic                  cue_tvalid = 1'b0;
  logic                  cue_tready;
  logic [63:0]           det_tdata;
  logic                  det_tlast;
  logic                  det_tvalid;
  logic                  det_tready = 1'b0;
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  scan_frame;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  zfe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cube_tdata  (cube_tdata),
    .cube_tdest  (cube_tdest),
    .cube_tuser  (cube_tuser),
    .cube_tlast  (cube_tlast),
    .cube_tvalid (cube_tvalid),
    .cube_tready (cube_tready),
    .cue_tdata   (cue_tdata),
    .cue_tlast   (cue_tlast),
    .cue_tvalid  (cue_tvalid),
    .cue_tready  (cue_tready),
    .det_tdata   (det_tdata),
    .det_tlast   (det_tlast),
    .det_tvalid  (det_tvalid),
    .det_tready  (det_tready),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_frame  (scan_frame),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clock of 833 ps, rising 417 ps after time 0
  always begin
    #417;
    clk = 1'b1;
    #416;
    clk = 1'b0;
  end

  // run state
  int       cycle = 0;
  int       seed = 1;
  logic     test_run = 1'b0;
  logic     released = 1'b0;
  int       failures = 0;
  int       release_cycle = 0;
  int       first_known = -1;
  int       handshakes = 0;
  int       detections = 0;
  string    run_name;

  // beats waiting to be sent: {tlast, tuser, tdest, tdata} and {tlast, tdata}
  logic [79:0] cube_beat [BEAT_SLOTS];
  logic [64:0] cue_beat [PACKET_SLOTS];
  int          cube_written = 0;
  int          cube_sent = 0;
  int          cue_written = 0;
  int          cue_sent = 0;
  logic        cube_ready_seen = 1'b0;
  logic        cue_ready_seen = 1'b0;
  logic        det_ready_seen = 1'b0;
  logic        det_valid_seen = 1'b0;
  logic [63:0] det_data_seen;

  function automatic logic [63:0] random_word();
    return {$random(seed), $random(seed)};
  endfunction

  // print the verdict and stop
  task automatic end_run();
    if (failures == 0) begin
      $display("FOURSTATE PASS %s %0d cycles", run_name, cycle);
    end else begin
      $display("FOURSTATE FAIL %s %0d cycles, %0d failures", run_name, cycle, failures);
    end
    $finish;
  endtask

  // count cycles on the falling edge
  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // Check in the middle of every cycle, where the registered outputs are
  // settled. Before release only the first fully known cycle is noted. The
  // reduction is used because Icarus 13 returns a wrong $isunknown on a
  // concatenation.
  logic control_unknown;

  always @(negedge clk) begin
    #100;
    control_unknown = ((^{cube_tready, cue_tready, det_tvalid, det_tlast, scan_frame, scan_out}) === 1'bx);
    if (!control_unknown & (first_known < 0)) begin
      first_known = cycle;
      $display("fourstate: control outputs known from cycle %0d", cycle);
    end
    if (released & control_unknown) begin
      failures = failures + 1;
      if (failures <= 8) begin
        $display("fourstate: cycle %0d unknown output: cube_tready %b cue_tready %b det_tvalid %b det_tlast %b scan_frame %b scan_out %b",
                 cycle, cube_tready, cue_tready, det_tvalid, det_tlast, scan_frame, ^scan_out);
      end
      if (failures == FAILURE_LIMIT) begin
        end_run();
      end
    end
  end

  // Drive the streams on the falling edge. A beat moved at the last rising
  // edge when valid and ready were both 1 in the half cycle before it. Idle
  // payload is left unknown, as the stream protocol allows.
  always @(negedge clk) begin
    if (cube_tvalid & cube_ready_seen) begin
      cube_sent = cube_sent + 1;
      handshakes = handshakes + 1;
    end
    if (cue_tvalid & cue_ready_seen) begin
      cue_sent = cue_sent + 1;
      handshakes = handshakes + 1;
    end
    if (det_valid_seen & det_ready_seen) begin
      detections = detections + 1;
      $display("fourstate: cycle %0d detection %h", cycle, det_data_seen);
    end

    if ((cube_sent < cube_written) & (test_run | ($random(seed) % 8 != 0))) begin
      cube_tvalid <= 1'b1;
      {cube_tlast, cube_tuser, cube_tdest, cube_tdata} <= cube_beat[cube_sent % BEAT_SLOTS];
    end else begin
      cube_tvalid <= 1'b0;
      {cube_tlast, cube_tuser, cube_tdest, cube_tdata} <= 'x;
    end

    if ((cue_sent < cue_written) & (test_run | ($random(seed) % 4 != 0))) begin
      cue_tvalid <= 1'b1;
      {cue_tlast, cue_tdata} <= cue_beat[cue_sent % PACKET_SLOTS];
    end else begin
      cue_tvalid <= 1'b0;
      {cue_tlast, cue_tdata} <= 'x;
    end

    det_tready <= test_run | ($random(seed) % 4 != 0);
  end

  // keep what the next rising edge will see
  always @(negedge clk) begin
    #200;
    cube_ready_seen = cube_tready;
    cue_ready_seen = cue_tready;
    det_ready_seen = det_tready;
    det_valid_seen = det_tvalid;
    det_data_seen = det_tdata;
  end

  // queue one cube beat
  task automatic put_cube(input logic [3:0] channel, input logic [5:0] chirp, input logic [3:0] group,
                          input logic first, input logic last);
    while (cube_written - cube_sent >= BEAT_SLOTS) begin
      @(negedge clk);
    end
    cube_beat[cube_written % BEAT_SLOTS] = {last, first, group, chirp, channel, random_word()};
    cube_written = cube_written + 1;
  endtask

  // queue one cue stream beat
  task automatic put_cue(input logic [63:0] data, input logic last);
    cue_beat[cue_written % PACKET_SLOTS] = {last, data};
    cue_written = cue_written + 1;
  endtask

  // queue a cue whose hit lies far from any detection of the window
  task automatic put_hit_cue(input logic [5:0] window, input logic [15:0] zoom_start);
    put_cue({CUE_HEADER, window, zoom_start, 6'd63, 16'h8000, 16'h8000}, 1'b1);
  endtask

  // queue a frame of the first gate groups of every channel
  task automatic put_frame();
    for (int chirp = 0; chirp < CHIRPS; chirp++) begin
      for (int group = 0; group < FRAME_GROUPS; group++) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          put_cube(4'(channel), 6'(chirp), 4'(group), (chirp == 0) & (group == 0) & (channel == 0),
                   (chirp == CHIRPS - 1) & (group == FRAME_GROUPS - 1) & (channel == CHANNELS - 1));
        end
      end
    end
  endtask

  // wait for a number of detections within the cycle limit
  task automatic wait_detections(input int count);
    while ((detections < count) & (cycle < CYCLE_LIMIT)) begin
      @(negedge clk);
    end
  endtask

  // functional run with traffic
  task automatic functional_run();
    int cues = 0;

    // wait for the ports to open
    while (!(cube_tready & cue_tready) & (cycle - release_cycle <= OPEN_CYCLES)) begin
      @(negedge clk);
    end
    if (cube_tready & cue_tready) begin
      $display("fourstate: cycle %0d ports open", cycle);
    end else begin
      $display("fourstate: ports still closed %0d cycles after reset", OPEN_CYCLES);
      failures = failures + 1;
    end

    // send beats and packets that must be dropped
    for (int beat = 0; beat < 16; beat++) begin
      put_cube(4'(beat % CHANNELS), 6'(beat), 4'd0, 1'b0, 1'b0);
    end
    put_cube(4'd14, 6'd0, 4'd0, 1'b1, 1'b0);
    put_cue({1'b0, 63'h1234}, 1'b1);
    put_cue({4'b1011, 60'h0}, 1'b1);

    // queue a cue before any frame, then the configuration
    put_hit_cue(6'd0, 16'h0100);
    cues = cues + 1;
    put_cue({CONFIG_HEADER, 12'h0, 16'h0080, 16'h0400, 16'h0100}, 1'b0);
    put_cue({4'h0, 16'h0000, 16'h0000, 4'd0, 4'd0, 20'd0}, 1'b1);

    // load a frame, with cues arriving while it is written
    $display("fourstate: cycle %0d frame of %0d beats", cycle, CHIRPS * FRAME_GROUPS * CHANNELS);
    put_frame();
    while (cube_sent < cube_written / 2) begin
      @(negedge clk);
    end
    put_hit_cue(6'd2, 16'h0200);
    put_hit_cue(6'd4, 16'hff00);
    cues = cues + 2;

    // start a second frame behind a cue that reads the first
    wait_detections(1);
    $display("fourstate: cycle %0d second frame behind a queued cue", cycle);
    put_hit_cue(6'd1, 16'h0040);
    cues = cues + 1;
    put_frame();
    put_hit_cue(6'd3, 16'h0300);
    cues = cues + 1;

    // drain every detection
    wait_detections(cues);
    repeat (50) @(negedge clk);
    if (detections != cues) begin
      $display("fourstate: %0d detections of %0d cues by cycle %0d", detections, cues, cycle);
      failures = failures + 1;
    end
  endtask

  // test-mode run: shift, capture and shift again, with the streams offered
  task automatic test_mode_run();
    int frames = 0;

    for (int beat = 0; beat < TEST_FRAMES * 6; beat++) begin
      put_cube(4'(beat % CHANNELS), 6'(beat), 4'd0, beat == 0, 1'b0);
    end
    put_hit_cue(6'd0, 16'h0100);
    $display("fourstate: cycle %0d shift with random scan data", cycle);
    scan_en = 1'b1;
    while (frames < TEST_FRAMES) begin
      @(negedge clk);
      scan_in = SCAN_PORTS'(random_word());
      if (scan_frame) begin
        frames = frames + 1;
        if (frames == TEST_FRAMES / 2) begin
          $display("fourstate: cycle %0d capture", cycle);
          scan_en = 1'b0;
        end else if (frames == TEST_FRAMES / 2 + 2) begin
          $display("fourstate: cycle %0d shift", cycle);
          scan_en = 1'b1;
        end
      end
    end
    if (handshakes != 0) begin
      $display("fourstate: %0d stream transfers in test mode", handshakes);
      failures = failures + 1;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    test_run = $test$plusargs("test_mode");
    test_mode = test_run;
    run_name = test_run ? "test_mode" : "functional";
    $display("fourstate: %s run, seed %0d, reset for %0d cycles", run_name, seed, RESET_CYCLES);

    // hold reset for the specification's minimum from power-up
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;
    release_cycle = cycle;
    $display("fourstate: cycle %0d reset released", cycle);

    if (test_run) begin
      test_mode_run();
    end else begin
      functional_run();
    end

    if (cycle >= CYCLE_LIMIT) begin
      $display("fourstate: cycle limit of %0d reached", CYCLE_LIMIT);
      failures = failures + 1;
    end
    end_run();
  end

endmodule

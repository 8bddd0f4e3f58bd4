// Scan shift testbench
`timescale 1ps / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 8,
  parameter bit TOP = 0,
  parameter int MAX_LENGTH = 1024
);

  localparam int PERIOD = 833;
  localparam int FRAME = 6 * PERIOD;
  localparam int IN_CHANGE = 1800;
  localparam int OUT_SAMPLE = 4800;
  localparam int EARLY_SWITCH = 200;
  localparam int LATE_SWITCH = 1950;
  localparam byte UNKNOWN = 2;
  localparam byte CAPTURED = 3;

  logic              clk;
  logic              rst_n;
  logic              test_mode;
  logic              scan_en;
  logic              scan_frame;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [2:0]        group_clk;

  // device under test
  if (TOP) begin : g_top
    scan_shift_top #(.CHAINS(CHAINS)) u_device (.*);
  end else begin : g_partition
    scan_shift_partition #(.CHAINS(CHAINS)) u_device (.*);
  end

  // core clock
  initial begin
    clk = 1'b0;
    forever begin
      #417 clk = 1'b1;
      #416 clk = 1'b0;
    end
  end

  // chain table and expected contents, oldest bit at the scan output
  int  length [CHAINS];
  int  parity [CHAINS];
  int  head [CHAINS];
  byte content [CHAINS * MAX_LENGTH];
  int  longest;

  // results
  int  compared;
  int  captured_checked;
  int  mismatches;
  int  unknowns;
  int  pulse_errors;
  int  frame_errors;
  int  reported;
  int  frames;
  int  seed;

  // test frame bookkeeping
  time frame_start;
  time last_frame_start;
  bit  capture_frame;
  bit  next_capture;
  logic [CHAINS-1:0] shifted_in;
  int  pulses [3];
  time pulse_time [3];

  task automatic report(input string message);
    if (reported < 20) begin
      $display("scan_shift: frame %0d: %s", frames, message);
    end
    reported++;
  endtask

  // read the chain table
  task automatic read_chains(input string path);
    int handle;
    int fields;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN SHIFT FAIL: no chain table %s", path);
      $fatal(1);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fields = $fscanf(handle, "%d %d\n", length[chain], parity[chain]);
      if (fields != 2 || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: chain table %s has no valid line for chain %0d", path, chain);
        $fatal(1);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      head[chain] = 0;
      for (int bit_index = 0; bit_index < length[chain]; bit_index++) begin
        content[chain * MAX_LENGTH + bit_index] = UNKNOWN;
      end
    end
    if (!$feof(handle) && $fscanf(handle, "%d", fields) == 1) begin
      $display("SCAN SHIFT FAIL: chain table %s lists more than %0d chains", path, CHAINS);
      $fatal(1);
    end
    $fclose(handle);
    $display("scan_shift: %0d chains, the longest %0d flops", CHAINS, longest);
  endtask

  // stop when scan_frame stays low for two frames
  initial begin
    forever begin
      #(FRAME);
      if (rst_n === 1'b1 && frames > 0 && $time - last_frame_start > 2 * FRAME) begin
        $display("SCAN SHIFT FAIL: no scan_frame pulse for %0d ps after frame %0d", $time - last_frame_start, frames);
        $fatal(1);
      end
    end
  end

  // count the scan clock pulses of each phase group
  for (genvar group = 0; group < 3; group++) begin : g_watch
    always @(posedge group_clk[group]) begin
      pulses[group]++;
      pulse_time[group] = $time;
    end
  end

  // Each chain sees one pulse a test frame, a shift of the bit driven in the
  // frame before or a capture, so the model steps once a frame.
  task automatic step_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (capture_frame) begin
        for (int bit_index = 0; bit_index < length[chain]; bit_index++) begin
          content[chain * MAX_LENGTH + bit_index] = CAPTURED;
        end
      end else begin
        content[chain * MAX_LENGTH + head[chain]] = byte'(shifted_in[chain] ^ parity[chain]);
        head[chain] = (head[chain] + 1) % length[chain];
      end
    end
  endtask

  // check that each group pulsed once, in its state for shift or in state 0 for capture
  task automatic check_pulses();
    int expected;
    for (int group = 0; group < 3; group++) begin
      expected = capture_frame ? 0 : group;
      if (pulses[group] != 1) begin
        report($sformatf("group %c pulsed %0d times", "A" + group, pulses[group]));
        pulse_errors++;
      end else if (pulse_time[group] != frame_start + expected * PERIOD) begin
        report($sformatf("group %c pulsed %0d ps into the frame, expected %0d ps",
          "A" + group, pulse_time[group] - frame_start, expected * PERIOD));
        pulse_errors++;
      end
      pulses[group] = 0;
    end
  endtask

  // compare every scan output with the model
  task automatic check_outputs();
    byte expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected = content[chain * MAX_LENGTH + head[chain]];
      if (expected == UNKNOWN) begin
        continue;
      end
      if ($isunknown(scan_out[chain])) begin
        if (expected == CAPTURED) begin
          report($sformatf("scan_out[%0d] is %b, expected a captured bit", chain, scan_out[chain]));
        end else begin
          report($sformatf("scan_out[%0d] is %b, expected %0d", chain, scan_out[chain], expected));
        end
        unknowns++;
      end else if (expected == CAPTURED) begin
        captured_checked++;
      end else if (scan_out[chain] !== expected[0]) begin
        report($sformatf("scan_out[%0d] is %b, expected %0d", chain, scan_out[chain], expected));
        mismatches++;
      end else begin
        compared++;
      end
    end
  endtask

  task automatic drive_inputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted_in[chain] = $random(seed);
    end
    scan_in = shifted_in;
  endtask

  // Run one test frame from the scan_frame edge: switch scan_en at the given
  // offset, drive new scan inputs, then sample the outputs of all groups.
  task automatic run_frame(input bit enable, input int switch_time);
    @(posedge scan_frame);
    frame_start = $time;
    if (frames > 0 && frame_start - last_frame_start != FRAME) begin
      report($sformatf("scan_frame rose %0d ps after the previous frame", frame_start - last_frame_start));
      frame_errors++;
    end
    last_frame_start = frame_start;
    capture_frame = next_capture;
    step_chains();

    if (switch_time < IN_CHANGE) begin
      #(switch_time);
      scan_en = enable;
      #(IN_CHANGE - switch_time);
      drive_inputs();
      #(OUT_SAMPLE - IN_CHANGE);
    end else begin
      #(IN_CHANGE);
      drive_inputs();
      #(switch_time - IN_CHANGE);
      scan_en = enable;
      #(OUT_SAMPLE - switch_time);
    end
    check_pulses();
    check_outputs();
    next_capture = !scan_en;
    frames++;
    if (frames % 50 == 0) begin
      $display("scan_shift: %0d frames, %0d bits compared", frames, compared);
      $fflush();
    end
  endtask

  task automatic shift_frames(input int count, input string phase);
    int first_compared;
    int first_captured;
    int first_errors;
    first_compared = compared;
    first_captured = captured_checked;
    first_errors = mismatches + unknowns + pulse_errors + frame_errors;
    for (int frame = 0; frame < count; frame++) begin
      run_frame(1'b1, EARLY_SWITCH);
    end
    $display("scan_shift: %s, %0d frames: %0d shifted bits, %0d captured bits, %0d errors",
      phase, count, compared - first_compared, captured_checked - first_captured,
      mismatches + unknowns + pulse_errors + frame_errors - first_errors);
    $fflush();
  endtask

  // Switch to capture for one frame, changing scan_en first at one end of the
  // tester's window and then at the other.
  task automatic capture(input int fall_time, input int rise_time, input string phase);
    run_frame(1'b0, fall_time);
    run_frame(1'b1, rise_time);
    $display("scan_shift: %s, scan_en switched %0d ps and %0d ps into the frames", phase, fall_time, rise_time);
  endtask

  initial begin
    string chains_path;
    if (!$value$plusargs("chains=%s", chains_path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("scan_shift: seed %0d", seed);
    read_chains(chains_path);

    // reset in test mode, shifting
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    drive_inputs();
    next_capture = 1'b0;
    repeat (20) @(posedge clk);
    #100 rst_n = 1'b1;
    @(negedge scan_frame);
    pulses = '{0, 0, 0};
    $display("scan_shift: reset released");

    // load random patterns, capture, and unload through the switch twice
    shift_frames(2 * longest + 16, "random load");
    capture(EARLY_SWITCH, LATE_SWITCH, "capture 1");
    shift_frames(longest + 16, "unload after capture 1");
    capture(LATE_SWITCH, EARLY_SWITCH, "capture 2");
    shift_frames(longest + 16, "unload after capture 2");

    if (mismatches + unknowns + pulse_errors + frame_errors == 0 && compared > 0 && captured_checked > 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d frames, %0d shifted bits and %0d captured bits checked",
        CHAINS, frames, compared, captured_checked);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d mismatches, %0d unknown bits, %0d pulse errors, %0d frame errors, %0d bits compared",
      mismatches, unknowns, pulse_errors, frame_errors, compared);
    $fatal(1);
  end

endmodule

// Test clock controller testbench

`timescale 1ns / 1ps

module zfe_test_clock_tb;

  localparam longint RUN_CYCLES = 200000;
  localparam int SETTLE_CYCLES = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic clk_a;
  logic clk_b;
  logic clk_c;
  logic scan_enable;
  logic scan_frame;

  zfe_test_clock dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .clk_c       (clk_c),
    .scan_enable (scan_enable),
    .scan_frame  (scan_frame)
  );

  int unsigned seed = 1;
  real period_ns = 0.833;
  logic [31:0] random_state = 32'h1;
  longint cycle = 0;
  int state = 0;
  int reset_left = 4;
  int scan_en_run = 0;
  int scan_en_low_run = 0;
  longint func_cycles = 0;
  longint func_flag_cycles = 0;
  longint enabled_cycles = 0;
  int enabled_exits = 0;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (cycle %0d, test_mode %b, scan_en %b, scan_enable %b)", reason, cycle, test_mode,
             scan_en, scan_enable);
    $fatal(1);
  endtask

  // Scan enable is off whenever test_mode is 0, in reset and from any start state
  task automatic check_scan_enable();
    assert (test_mode || !scan_enable)
    else fail("scan_enable is 1 with test_mode at 0");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    random_state = seed == 0 ? 32'h1 : seed;
    $display("zfe_test_clock_tb: %0d cycles, period %0.3f ns, seed %0d", RUN_CYCLES, period_ns, seed);
  end

  // clock
  initial begin
    #0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // check at the rising edge, and follow scan_en in test mode
  always @(posedge clk) begin
    cycle = cycle + 1;
    check_scan_enable();
    if (rst_n && test_mode && scan_en_run >= SETTLE_CYCLES && !scan_enable)
      fail("scan_enable stays 0 two frames after scan_en rose in test mode");
    if (rst_n && scan_en_low_run >= SETTLE_CYCLES && scan_enable)
      fail("scan_enable stays 1 two frames after scan_en fell");
    if (!test_mode) func_cycles = func_cycles + 1;
    if (!test_mode && scan_en_run >= SETTLE_CYCLES) func_flag_cycles = func_flag_cycles + 1;
    if (scan_enable) enabled_cycles = enabled_cycles + 1;
    if (cycle % 50000 == 0)
      $display("cycle %0d: %0d functional cycles, %0d of them with the shift flag set, %0d cycles with scan_enable at 1",
               cycle, func_cycles, func_flag_cycles, enabled_cycles);
    if (cycle == RUN_CYCLES) begin
      $display("%0d functional cycles, %0d with the shift flag set, %0d exits from test mode with scan_enable at 1",
               func_cycles, func_flag_cycles, enabled_exits);
      if (func_flag_cycles == 0 || enabled_exits == 0) fail("the run never left test mode with the shift flag set");
      $display("BENCH PASS");
      $finish;
    end
  end

  // check, then drive at the falling edge
  // test_mode and scan_en change only in counter states 0 to 2, where the
  // controller's own assertions allow it.
  always @(negedge clk) begin
    logic [31:0] r;
    check_scan_enable();
    state = scan_frame ? 0 : state + 1;
    r = next_random();
    if (reset_left > 0) begin
      reset_left = reset_left - 1;
      rst_n = reset_left == 0;
      scan_en_run = 0;
      scan_en_low_run = 0;
    end else if (r[31:22] == 10'd0) begin
      reset_left = 1 + int'(r[3:2]);
      rst_n = 1'b0;
      scan_en_run = 0;
      scan_en_low_run = 0;
    end else if (state <= 2 && cycle > 1) begin
      if (r[12:7] == 6'd0) begin
        if (test_mode && scan_enable) enabled_exits = enabled_exits + 1;
        test_mode = !test_mode;
      end
      if (r[16:13] == 4'd0) scan_en = !scan_en;
    end
    scan_en_run = scan_en && rst_n ? scan_en_run + 1 : 0;
    scan_en_low_run = !scan_en && rst_n ? scan_en_low_run + 1 : 0;
  end

endmodule

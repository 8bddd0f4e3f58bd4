// Test clock controller
module zfe_test_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_a,
  output logic clk_b,
  output logic clk_c,
  output logic scan_enable,
  output logic scan_frame
);

  logic [2:0] state;
  logic       scan_en_sampled;
  logic       shift_applied;
  logic       enable_a;
  logic       enable_b;
  logic       enable_c;

  // count states 0 to 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= 3'd0;
    end else if (state == 3'd5) begin
      state <= 3'd0;
    end else begin
      state <= state + 3'd1;
    end
  end

  // sample scan_en in state 3, apply it from state 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_en_sampled <= 1'b0;
      shift_applied <= 1'b0;
    end else begin
      if (state == 3'd3) begin
        scan_en_sampled <= scan_en;
      end
      if (state == 3'd4) begin
        shift_applied <= scan_en_sampled;
      end
    end
  end

  // The scan_en path carries a multicycle exception of four cycles from the
  // group A edge that starts state 0 to the edge that ends state 3. The tester
  // may change scan_en within 40% of the test frame after that A edge, which
  // ends inside state 2, so the port must hold in states 3 to 5.
  logic       checked;
  logic [2:0] previous_state;
  logic       previous_sampled;
  logic       previous_scan_en;

  always_ff @(posedge clk) begin
    checked <= rst_n;
    previous_state <= state;
    previous_sampled <= scan_en_sampled;
    previous_scan_en <= scan_en;
  end

  always_ff @(posedge clk) begin
    if (rst_n & checked) begin
      if (previous_state != 3'd3) begin
        assert (scan_en_sampled == previous_sampled);
      end
      if (test_mode & (state >= 3'd3)) begin
        assert (scan_en == previous_scan_en);
      end
    end
  end

  // mark state 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_frame <= 1'b1;
    end else begin
      scan_frame <= (state == 3'd5);
    end
  end

  assign scan_enable = shift_applied & test_mode;

  // An enable seen in state s passes the edge that starts state s + 1, so
  // group A pulses in state 0, and in shift B and C follow in states 1 and 2.
  assign enable_a = !test_mode | (state == 3'd5);
  assign enable_b = !test_mode | (shift_applied ? (state == 3'd0) : (state == 3'd5));
  assign enable_c = !test_mode | (shift_applied ? (state == 3'd1) : (state == 3'd5));

  // gate the three phase groups
  zfe_clock_gate u_gate_a (
    .clk       (clk),
    .enable    (enable_a),
    .gated_clk (clk_a)
  );

  zfe_clock_gate u_gate_b (
    .clk       (clk),
    .enable    (enable_b),
    .gated_clk (clk_b)
  );

  zfe_clock_gate u_gate_c (
    .clk       (clk),
    .enable    (enable_c),
    .gated_clk (clk_c)
  );

endmodule

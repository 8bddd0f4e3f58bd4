// Configuration registers
module zfe_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         write,
  input  logic [103:0] payload,

  output logic [15:0]  doppler_step,
  output logic [15:0]  angle_step,
  output logic [15:0]  angle_start,
  output logic [15:0]  angle_tolerance,
  output logic [15:0]  doppler_tolerance,
  output logic [3:0]   gate_tolerance,
  output logic [19:0]  threshold
);

  logic register_clk;

  // clock the registers on a write or a reset
  zfe_scan_clock_gate u_gate (
    .clk         (clk),
    .enable      (write | !rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (register_clk)
  );

  // write a whole packet at once
  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      doppler_step <= 16'h0040;
      angle_step <= 16'h0800;
      angle_start <= 16'h0000;
      angle_tolerance <= 16'h0800;
      doppler_tolerance <= 16'h0080;
      gate_tolerance <= 4'd1;
      threshold <= 20'd0;
    end else begin
      doppler_step <= payload[103:88];
      angle_step <= payload[87:72];
      angle_start <= payload[71:56];
      angle_tolerance <= payload[55:40];
      doppler_tolerance <= payload[39:24];
      gate_tolerance <= payload[23:20];
      threshold <= payload[19:0];
    end
  end

endmodule

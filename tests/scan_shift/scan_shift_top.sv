// Top with idle streams
module scan_shift_top #(
  parameter int CHAINS = 102
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  output logic              scan_frame,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out,
  output logic [2:0]        group_clk
);

  zfe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cube_tdata  ('0),
    .cube_tdest  ('0),
    .cube_tuser  ('0),
    .cube_tlast  (1'b0),
    .cube_tvalid (1'b0),
    .cube_tready (),
    .cue_tdata   ('0),
    .cue_tlast   (1'b0),
    .cue_tvalid  (1'b0),
    .cue_tready  (),
    .det_tdata   (),
    .det_tlast   (),
    .det_tvalid  (),
    .det_tready  (1'b0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_frame  (scan_frame),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // watch each phase group at the clock pin of one partition of its column
  assign group_clk = {dut.u_partition_2.clk, dut.u_partition_1.clk, dut.u_partition_0.clk};

endmodule

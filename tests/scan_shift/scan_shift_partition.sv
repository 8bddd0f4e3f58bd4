// Partition under the test clock controller
module scan_shift_partition #(
  parameter int CHAINS = 8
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

  logic sync_rst_n;
  logic clk_a;
  logic clk_b;
  logic clk_c;
  logic scan_enable;

  // derive the phase clocks as the top does
  zfe_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  zfe_test_clock u_test_clock (
    .clk         (clk),
    .rst_n       (sync_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .clk_c       (clk_c),
    .scan_enable (scan_enable),
    .scan_frame  (scan_frame)
  );

  assign group_clk = {clk_c, clk_b, clk_a};

  // The top holds a partition's reset inactive in test modes.
  zfe_partition dut (
    .clk            (clk_a),
    .rst_n          (1'b1),
    .cube_tvalid    (1'b0),
    .cube_tdata     ('0),
    .cube_channel   (1'b0),
    .cube_chirp     ('0),
    .cube_group     ('0),
    .cube_tready    (),
    .cue_valid      (1'b0),
    .cue_window     ('0),
    .cue_zoom_start ('0),
    .cue_zoom_step  ('0),
    .cue_ready      (),
    .res_valid      (),
    .res_data       (),
    .res_gate       (),
    .res_bin        (),
    .scan_en        (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule

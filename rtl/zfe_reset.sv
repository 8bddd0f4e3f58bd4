// Reset distribution and port gates
module zfe_reset #(
  parameter int UNITS = 1
) (
  input  logic                            clk,
  input  logic                            stage_clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  output logic                            sync_rst_n,
  output logic [UNITS-1:0]                unit_rst_n,
  output logic [zfe_pkg::PARTITIONS-1:0]  partition_rst_n,
  output logic                            cube_open,
  output logic                            cue_open,
  output logic                            det_open
);

  import zfe_pkg::*;

  logic                  stage_rst_n;
  logic [UNITS-1:0]      unit_stage_rst_n;
  logic [PARTITIONS-1:0] partition_stage_rst_n;

  // synchronize the pin
  zfe_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  // carry the reset to every unit
  always_ff @(posedge stage_clk) begin
    stage_rst_n <= sync_rst_n;
    unit_stage_rst_n <= {UNITS{stage_rst_n}};
    partition_stage_rst_n <= {PARTITIONS{stage_rst_n}};
  end

  // The gates follow the synchronizer at once but reopen only after the units
  // have left reset, so no port transfers while its logic is in reset. They
  // stay closed in test modes, where the logic holds scan data. They run on
  // the free clock because the phase clocks do not pulse during a reset in
  // test mode, which would leave the gates at their power-up values.
  always_ff @(posedge clk) begin
    cube_open <= sync_rst_n & unit_stage_rst_n[0] & !test_mode;
    cue_open <= sync_rst_n & unit_stage_rst_n[0] & !test_mode;
    det_open <= sync_rst_n & unit_stage_rst_n[0] & !test_mode;
  end

  // hold the units out of reset in test modes
  assign unit_rst_n = unit_stage_rst_n | {UNITS{test_mode}};
  assign partition_rst_n = partition_stage_rst_n | {PARTITIONS{test_mode}};

endmodule

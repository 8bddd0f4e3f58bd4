// Honeyeater-ZFE top
module zfe (
  input  logic                           clk,
  input  logic                           rst_n,

  // cube stream
  input  logic [63:0]                    cube_tdata,
  input  logic [3:0]                     cube_tdest,
  input  logic [10:0]                    cube_tuser,
  input  logic                           cube_tlast,
  input  logic                           cube_tvalid,
  output logic                           cube_tready,

  // cue stream
  input  logic [63:0]                    cue_tdata,
  input  logic                           cue_tlast,
  input  logic                           cue_tvalid,
  output logic                           cue_tready,

  // detection stream
  output logic [63:0]                    det_tdata,
  output logic                           det_tlast,
  output logic                           det_tvalid,
  input  logic                           det_tready,

  // test
  input  logic                           test_mode,
  input  logic                           scan_en,
  output logic                           scan_frame,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [zfe_pkg::SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [zfe_pkg::SCAN_PORTS-1:0] scan_out
);

  import zfe_pkg::*;

  // unit resets
  localparam int UNIT_CUBE = 0;
  localparam int UNIT_DECODER = 1;
  localparam int UNIT_QUEUE = 2;
  localparam int UNIT_CONFIG = 3;
  localparam int UNIT_ISSUE = 4;
  localparam int UNIT_COLUMN = 5;
  localparam int UNIT_PEAK = 8;
  localparam int UNIT_ANGLE = 9;
  localparam int UNIT_DUP = 10;
  localparam int UNIT_FIFO = 11;
  localparam int UNITS = 12;

  // clocks and resets
  logic                  clk_a;
  logic                  clk_b;
  logic                  clk_c;
  logic [2:0]            group_clk;
  logic                  scan_enable;
  logic                  sync_rst_n;
  logic [UNITS-1:0]      unit_rst_n;
  logic [PARTITIONS-1:0] partition_rst_n;
  logic                  cube_open;
  logic                  cue_open;
  logic                  det_open;

  // cube words
  logic [PARTITIONS-1:0] part_cube_valid;
  logic [PARTITIONS-1:0] part_cube_ready;
  logic [2:0][63:0]      column_data;
  logic [2:0]            column_channel;
  logic [2:0][5:0]       column_chirp;
  logic [2:0][3:0]       column_group;

  // cues
  logic         issue_allowed;
  logic         cue_taken;
  logic         cue_issued;
  logic         cue_finished;
  logic         cue_activity;
  logic         cue_done;
  logic         queue_write;
  logic         queue_cue;
  logic [103:0] queue_payload;
  logic         queue_pop;
  logic         head_valid;
  logic         head_cue;
  logic [103:0] head_payload;
  logic [3:0]   queue_count;
  logic [3:0]   queue_cues;
  logic         hit_write;
  logic [6:0]   hit_number;
  logic [37:0]  hit;
  logic         config_write;

  // configuration
  logic [15:0] doppler_step;
  logic [15:0] angle_step;
  logic [15:0] angle_start;
  logic [15:0] angle_tolerance;
  logic [15:0] doppler_tolerance;
  logic [3:0]  gate_tolerance;
  logic [19:0] threshold;

  // broadcast
  logic [PARTITIONS-1:0] part_cue_ready;
  logic [2:0]            column_cue_valid;
  logic [2:0][5:0]       column_window;
  logic [2:0][15:0]      column_zoom_start;
  logic [2:0][15:0]      column_zoom_step;
  logic [6:0]            context_number;
  logic [5:0]            context_window;
  logic [15:0]           context_zoom_start;

  // results
  logic [PARTITIONS-1:0]       res_valid;
  logic [PARTITIONS-1:0][63:0] res_data;
  logic [PARTITIONS-1:0][1:0]  res_gate;
  logic [PARTITIONS-1:0][3:0]  res_bin;

  // central channel sum
  logic [3:0]        chain_valid;
  logic [3:0][19:0]  chain_sum;
  logic [3:0][1:0]   chain_gate;
  logic [3:0][3:0]   chain_bin;
  logic [3:0][29:0]  chain_readout;
  logic              peak_strobe;
  logic [1:0]        strobe_gate;
  logic              readout_shift;

  // peak and angle
  logic        peak_valid;
  logic [18:0] peak_sum;
  logic [1:0]  peak_gate;
  logic [3:0]  peak_bin;
  logic        peak_report;
  logic        result_valid;
  logic        result_report;
  logic [6:0]  result_number;
  logic [18:0] result_sum;
  logic [5:0]  result_gate;
  logic [15:0] result_angle;
  logic [15:0] result_doppler;

  // Scan is inserted later, so the chains neither start nor end at the pins yet.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTITIONS-1:0][PART_CHAINS-1:0] partition_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // detections
  logic        push;
  logic [63:0] detection;
  logic [2:0]  fifo_count;

  // test clocks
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

  // The top's flops are shared among the phase groups by count. Group A
  // clocks the cue port, queue, issue and column 0, group B column 1, the
  // configuration, peak and angle zoom, and group C column 2, the cube port,
  // duplicate suppression and the detection FIFO.

  // reset and port gates
  zfe_reset #(
    .UNITS (UNITS)
  ) u_reset (
    .clk             (clk),
    .stage_clk       (clk_a),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .sync_rst_n      (sync_rst_n),
    .unit_rst_n      (unit_rst_n),
    .partition_rst_n (partition_rst_n),
    .cube_open       (cube_open),
    .cue_open        (cue_open),
    .det_open        (det_open)
  );

  // cube port and fence
  zfe_cube_port u_cube_port (
    .clk            (clk_c),
    .rst_n          (unit_rst_n[UNIT_CUBE]),
    .scan_enable    (scan_enable),
    .port_open      (cube_open),
    .cube_tdata     (cube_tdata),
    .cube_tdest     (cube_tdest),
    .cube_tuser     (cube_tuser),
    .cube_tlast     (cube_tlast),
    .cube_tvalid    (cube_tvalid),
    .cube_tready    (cube_tready),
    .queued_cues    (queue_cues),
    .cue_taken      (cue_taken),
    .cue_issued     (cue_issued),
    .cue_finished   (cue_finished),
    .cue_activity   (cue_activity),
    .issue_allowed  (issue_allowed),
    .part_valid     (part_cube_valid),
    .column_data    (column_data),
    .column_channel (column_channel),
    .column_chirp   (column_chirp),
    .column_group   (column_group)
  );

  // cue port and decoder
  zfe_cue_decoder u_cue_decoder (
    .clk           (clk_a),
    .rst_n         (unit_rst_n[UNIT_DECODER]),
    .scan_enable   (scan_enable),
    .port_open     (cue_open),
    .cue_tdata     (cue_tdata),
    .cue_tlast     (cue_tlast),
    .cue_tvalid    (cue_tvalid),
    .cue_tready    (cue_tready),
    .queue_count   (queue_count),
    .queue_pop     (queue_pop),
    .queue_write   (queue_write),
    .queue_cue     (queue_cue),
    .queue_payload (queue_payload),
    .cue_taken     (cue_taken),
    .cue_activity  (cue_activity)
  );

  // cue queue
  zfe_cue_queue u_cue_queue (
    .clk           (clk_a),
    .rst_n         (unit_rst_n[UNIT_QUEUE]),
    .scan_enable   (scan_enable),
    .write         (queue_write),
    .write_cue     (queue_cue),
    .write_payload (queue_payload),
    .pop           (queue_pop),
    .head_valid    (head_valid),
    .head_cue      (head_cue),
    .head_payload  (head_payload),
    .count         (queue_count),
    .cue_count     (queue_cues)
  );

  // configuration registers
  zfe_config u_config (
    .clk               (clk_b),
    .rst_n             (unit_rst_n[UNIT_CONFIG]),
    .scan_enable       (scan_enable),
    .write             (config_write),
    .payload           (head_payload),
    .doppler_step      (doppler_step),
    .angle_step        (angle_step),
    .angle_start       (angle_start),
    .angle_tolerance   (angle_tolerance),
    .doppler_tolerance (doppler_tolerance),
    .gate_tolerance    (gate_tolerance),
    .threshold         (threshold)
  );

  // cue issue and broadcast
  zfe_cue_issue u_cue_issue (
    .clk                (clk_a),
    .rst_n              (unit_rst_n[UNIT_ISSUE]),
    .scan_enable        (scan_enable),
    .head_valid         (head_valid),
    .head_cue           (head_cue),
    .head_payload       (head_payload[59:0]),
    .queue_pop          (queue_pop),
    .config_write       (config_write),
    .issue_allowed      (issue_allowed),
    .partition_ready    (part_cue_ready),
    .fifo_count         (fifo_count),
    .cue_done           (cue_done),
    .doppler_step       (doppler_step),
    .cue_issued         (cue_issued),
    .hit_write          (hit_write),
    .hit_number         (hit_number),
    .hit                (hit),
    .column_cue_valid   (column_cue_valid),
    .column_window      (column_window),
    .column_zoom_start  (column_zoom_start),
    .column_zoom_step   (column_zoom_step),
    .context_pop        (cue_finished),
    .context_number     (context_number),
    .context_window     (context_window),
    .context_zoom_start (context_zoom_start)
  );

  // partitions, two channels each, clocked by the group of their column
  zfe_partition u_partition_0 (
    .clk            (group_clk[0]),
    .rst_n          (partition_rst_n[0]),
    .cube_tvalid    (part_cube_valid[0]),
    .cube_tdata     (column_data[0]),
    .cube_channel   (column_channel[0]),
    .cube_chirp     (column_chirp[0]),
    .cube_group     (column_group[0]),
    .cube_tready    (part_cube_ready[0]),
    .cue_valid      (column_cue_valid[0]),
    .cue_window     (column_window[0]),
    .cue_zoom_start (column_zoom_start[0]),
    .cue_zoom_step  (column_zoom_step[0]),
    .cue_ready      (part_cue_ready[0]),
    .res_valid      (res_valid[0]),
    .res_data       (res_data[0]),
    .res_gate       (res_gate[0]),
    .res_bin        (res_bin[0]),
    .scan_en        (scan_enable),
    .scan_in        ('0),
    .scan_out       (partition_scan_out[0])
  );

  zfe_partition u_partition_1 (
    .clk            (group_clk[1]),
    .rst_n          (partition_rst_n[1]),
    .cube_tvalid    (part_cube_valid[1]),
    .cube_tdata     (column_data[1]),
    .cube_channel   (column_channel[1]),
    .cube_chirp     (column_chirp[1]),
    .cube_group     (column_group[1]),
    .cube_tready    (part_cube_ready[1]),
    .cue_valid      (column_cue_valid[1]),
    .cue_window     (column_window[1]),
    .cue_zoom_start (column_zoom_start[1]),
    .cue_zoom_step  (column_zoom_step[1]),
    .cue_ready      (part_cue_ready[1]),
    .res_valid      (res_valid[1]),
    .res_data       (res_data[1]),
    .res_gate       (res_gate[1]),
    .res_bin        (res_bin[1]),
    .scan_en        (scan_enable),
    .scan_in        ('0),
    .scan_out       (partition_scan_out[1])
  );

  zfe_partition u_partition_2 (
    .clk            (group_clk[2]),
    .rst_n          (partition_rst_n[2]),
    .cube_tvalid    (part_cube_valid[2]),
    .cube_tdata     (column_data[2]),
    .cube_channel   (column_channel[2]),
    .cube_chirp     (column_chirp[2]),
    .cube_group     (column_group[2]),
    .cube_tready    (part_cube_ready[2]),
    .cue_valid      (column_cue_valid[2]),
    .cue_window     (column_window[2]),
    .cue_zoom_start (column_zoom_start[2]),
    .cue_zoom_step  (column_zoom_step[2]),
    .cue_ready      (part_cue_ready[2]),
    .res_valid      (res_valid[2]),
    .res_data       (res_data[2]),
    .res_gate       (res_gate[2]),
    .res_bin        (res_bin[2]),
    .scan_en        (scan_enable),
    .scan_in        ('0),
    .scan_out       (partition_scan_out[2])
  );

  zfe_partition u_partition_3 (
    .clk            (group_clk[0]),
    .rst_n          (partition_rst_n[3]),
    .cube_tvalid    (part_cube_valid[3]),
    .cube_tdata     (column_data[0]),
    .cube_channel   (column_channel[0]),
    .cube_chirp     (column_chirp[0]),
    .cube_group     (column_group[0]),
    .cube_tready    (part_cube_ready[3]),
    .cue_valid      (column_cue_valid[0]),
    .cue_window     (column_window[0]),
    .cue_zoom_start (column_zoom_start[0]),
    .cue_zoom_step  (column_zoom_step[0]),
    .cue_ready      (part_cue_ready[3]),
    .res_valid      (res_valid[3]),
    .res_data       (res_data[3]),
    .res_gate       (res_gate[3]),
    .res_bin        (res_bin[3]),
    .scan_en        (scan_enable),
    .scan_in        ('0),
    .scan_out       (partition_scan_out[3])
  );

  zfe_partition u_partition_4 (
    .clk            (group_clk[1]),
    .rst_n          (partition_rst_n[4]),
    .cube_tvalid    (part_cube_valid[4]),
    .cube_tdata     (column_data[1]),
    .cube_channel   (column_channel[1]),
    .cube_chirp     (column_chirp[1]),
    .cube_group     (column_group[1]),
    .cube_tready    (part_cube_ready[4]),
    .cue_valid      (column_cue_valid[1]),
    .cue_window     (column_window[1]),
    .cue_zoom_start (column_zoom_start[1]),
    .cue_zoom_step  (column_zoom_step[1]),
    .cue_ready      (part_cue_ready[4]),
    .res_valid      (res_valid[4]),
    .res_data       (res_data[4]),
    .res_gate       (res_gate[4]),
    .res_bin        (res_bin[4]),
    .scan_en        (scan_enable),
    .scan_in        ('0),
    .scan_out       (partition_scan_out[4])
  );

  zfe_partition u_partition_5 (
    .clk            (group_clk[2]),
    .rst_n          (partition_rst_n[5]),
    .cube_tvalid    (part_cube_valid[5]),
    .cube_tdata     (column_data[2]),
    .cube_channel   (column_channel[2]),
    .cube_chirp     (column_chirp[2]),
    .cube_group     (column_group[2]),
    .cube_tready    (part_cube_ready[5]),
    .cue_valid      (column_cue_valid[2]),
    .cue_window     (column_window[2]),
    .cue_zoom_start (column_zoom_start[2]),
    .cue_zoom_step  (column_zoom_step[2]),
    .cue_ready      (part_cue_ready[5]),
    .res_valid      (res_valid[5]),
    .res_data       (res_data[5]),
    .res_gate       (res_gate[5]),
    .res_bin        (res_bin[5]),
    .scan_en        (scan_enable),
    .scan_in        ('0),
    .scan_out       (partition_scan_out[5])
  );

  // sum across the columns, west to east
  assign chain_valid[0] = 1'b0;
  assign chain_sum[0] = 20'd0;
  assign chain_gate[0] = 2'd0;
  assign chain_bin[0] = 4'd0;
  assign chain_readout[0] = 30'd0;

  for (genvar c = 0; c < 3; c++) begin : g_column
    zfe_column #(
      .COLUMN (c)
    ) u_column (
      .clk           (group_clk[c]),
      .rst_n         (unit_rst_n[UNIT_COLUMN + c]),
      .scan_enable   (scan_enable),
      .res_valid     (res_valid[c]),
      .res_north     (res_data[c]),
      .res_south     (res_data[c + 3]),
      .res_gate      (res_gate[c]),
      .res_bin       (res_bin[c]),
      .west_valid    (chain_valid[c]),
      .west_sum      (chain_sum[c]),
      .west_gate     (chain_gate[c]),
      .west_bin      (chain_bin[c]),
      .east_valid    (chain_valid[c + 1]),
      .east_sum      (chain_sum[c + 1]),
      .east_gate     (chain_gate[c + 1]),
      .east_bin      (chain_bin[c + 1]),
      .peak_strobe   (peak_strobe),
      .peak_gate     (strobe_gate),
      .readout_shift (readout_shift),
      .readout_west  (chain_readout[c]),
      .readout_east  (chain_readout[c + 1])
    );
  end

  // running peak
  zfe_peak u_peak (
    .clk           (clk_b),
    .rst_n         (unit_rst_n[UNIT_PEAK]),
    .scan_enable   (scan_enable),
    .cell_valid    (chain_valid[3]),
    .cell_sum      (chain_sum[3]),
    .cell_gate     (chain_gate[3]),
    .cell_bin      (chain_bin[3]),
    .threshold     (threshold),
    .peak_strobe   (peak_strobe),
    .strobe_gate   (strobe_gate),
    .readout_shift (readout_shift),
    .cue_finished  (cue_finished),
    .peak_valid    (peak_valid),
    .peak_sum      (peak_sum),
    .peak_gate     (peak_gate),
    .peak_bin      (peak_bin),
    .peak_report   (peak_report)
  );

  // angle zoom
  zfe_angle_zoom u_angle_zoom (
    .clk             (clk_b),
    .rst_n           (unit_rst_n[UNIT_ANGLE]),
    .scan_enable     (scan_enable),
    .angle_start     (angle_start),
    .angle_step      (angle_step),
    .doppler_step    (doppler_step),
    .peak_valid      (peak_valid),
    .peak_sum        (peak_sum),
    .peak_gate       (peak_gate),
    .peak_bin        (peak_bin),
    .peak_report     (peak_report),
    .peak_number     (context_number),
    .peak_window     (context_window),
    .peak_zoom_start (context_zoom_start),
    .value_valid     (readout_shift),
    .value           (chain_readout[3]),
    .result_valid    (result_valid),
    .result_report   (result_report),
    .result_number   (result_number),
    .result_sum      (result_sum),
    .result_gate     (result_gate),
    .result_angle    (result_angle),
    .result_doppler  (result_doppler)
  );

  // duplicate suppression
  zfe_dup_filter u_dup_filter (
    .clk               (clk_c),
    .rst_n             (unit_rst_n[UNIT_DUP]),
    .scan_enable       (scan_enable),
    .gate_tolerance    (gate_tolerance),
    .doppler_tolerance (doppler_tolerance),
    .angle_tolerance   (angle_tolerance),
    .hit_write         (hit_write),
    .hit_number        (hit_number),
    .hit               (hit),
    .result_valid      (result_valid),
    .result_report     (result_report),
    .result_number     (result_number),
    .result_sum        (result_sum),
    .result_gate       (result_gate),
    .result_angle      (result_angle),
    .result_doppler    (result_doppler),
    .push              (push),
    .detection         (detection),
    .cue_done          (cue_done)
  );

  // detection FIFO
  zfe_det_fifo u_det_fifo (
    .clk        (clk_c),
    .rst_n      (unit_rst_n[UNIT_FIFO]),
    .scan_enable (scan_enable),
    .port_open  (det_open),
    .push       (push),
    .detection  (detection),
    .count      (fifo_count),
    .det_tdata  (det_tdata),
    .det_tlast  (det_tlast),
    .det_tvalid (det_tvalid),
    .det_tready (det_tready)
  );

  // tie the chains low until scan insertion
  assign scan_out = '0;

  // Arm the assertions once reset has acted, because a random start can
  // hold any state before it. The register serves only the assertions.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The writers never wait, and both rows present the same cell.
  always_ff @(posedge clk) begin
    if (checks_armed & sync_rst_n & !test_mode) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        assert (!part_cube_valid[p] | part_cube_ready[p]);
      end
      for (int c = 0; c < 3; c++) begin
        assert ({res_valid[c], res_gate[c], res_bin[c]} == {res_valid[c + 3], res_gate[c + 3], res_bin[c + 3]});
      end
    end
  end

endmodule

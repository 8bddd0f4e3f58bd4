// Cue issue and broadcast
module zfe_cue_issue (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_enable,

  // queue head
  input  logic                           head_valid,
  input  logic                           head_cue,
  input  logic [59:0]                    head_payload,
  output logic                           queue_pop,
  output logic                           config_write,

  // issue conditions
  input  logic                           issue_allowed,
  input  logic [zfe_pkg::PARTITIONS-1:0] partition_ready,
  input  logic [2:0]                     fifo_count,
  input  logic                           cue_done,
  input  logic [15:0]                    doppler_step,
  output logic                           cue_issued,

  // hit of each issued cue, by cue number
  output logic                           hit_write,
  output logic [6:0]                     hit_number,
  output logic [37:0]                    hit,

  // broadcast, one register per column at the end
  output logic [2:0]                     column_cue_valid,
  output logic [2:0][5:0]                column_window,
  output logic [2:0][15:0]               column_zoom_start,
  output logic [2:0][15:0]               column_zoom_step,

  // cues in flight, oldest first
  input  logic                           context_pop,
  output logic [6:0]                     context_number,
  output logic [5:0]                     context_window,
  output logic [15:0]                    context_zoom_start
);

  import zfe_pkg::*;

  // The partitions' ready is seen three broadcast stages, one partition cycle
  // and one register after an issue, so no cue issues within that window.
  localparam int TRAVEL = 6;

  logic [PARTITIONS-1:0] ready_reg;
  logic [TRAVEL-1:0]     travel;
  logic [2:0]            in_flight;
  logic [6:0]            issue_number;
  logic                  room;
  logic                  issue;

  // broadcast stages
  logic                  first_valid;
  logic [21:0]           first_fields;
  logic                  middle_valid;
  logic [21:0]           middle_fields;

  // context of cues in flight
  logic [3:0][28:0]      cue_context;
  logic [1:0]            context_head;
  logic [1:0]            context_tail;
  logic [28:0]           context_entry;

  // clocks of the broadcast stages
  logic                  first_clk;
  logic                  middle_clk;
  logic                  column_clk;

  // register the partitions' ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= '0;
    end else begin
      ready_reg <= partition_ready;
    end
  end

  // The detection FIFO must hold every cue in flight and this one.
  assign room = ({1'b0, fifo_count} + {1'b0, in_flight}) < 4'(DET_FIFO_DEPTH);
  assign issue = head_valid & head_cue & issue_allowed & (&ready_reg) & (travel == '0) & room;

  // A configuration packet waits until every earlier cue has passed
  // duplicate suppression.
  assign config_write = head_valid & !head_cue & (in_flight == 3'd0);
  assign queue_pop = issue | config_write;
  assign cue_issued = issue;
  assign hit_write = issue;
  assign hit_number = issue_number;
  assign hit = head_payload[59:22];

  // track cues on the broadcast and in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      travel <= '0;
      in_flight <= 3'd0;
      issue_number <= 7'd0;
    end else begin
      travel <= {travel[TRAVEL-2:0], issue};
      in_flight <= in_flight + {2'd0, issue} - {2'd0, cue_done};
      if (issue) begin
        issue_number <= issue_number + 7'd1;
      end
    end
  end

  // broadcast through the same stages to every column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      middle_valid <= 1'b0;
      column_cue_valid <= 3'd0;
    end else begin
      first_valid <= issue;
      middle_valid <= first_valid;
      column_cue_valid <= {3{middle_valid}};
    end
  end

  // clock each stage only when a cue passes it
  zfe_scan_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (issue),
    .scan_enable (scan_enable),
    .gated_clk   (first_clk)
  );

  zfe_scan_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (first_valid),
    .scan_enable (scan_enable),
    .gated_clk   (middle_clk)
  );

  zfe_scan_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (middle_valid),
    .scan_enable (scan_enable),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge first_clk) begin
    first_fields <= head_payload[21:0];
  end

  always_ff @(posedge middle_clk) begin
    middle_fields <= first_fields;
  end

  // The configuration changes only while no cue is in flight, so the last
  // stage takes the Doppler step straight from its register.
  always_ff @(posedge column_clk) begin
    for (int c = 0; c < 3; c++) begin
      column_window[c] <= middle_fields[21:16];
      column_zoom_start[c] <= middle_fields[15:0];
      column_zoom_step[c] <= doppler_step;
    end
  end

  // keep the context of each cue in flight
  for (genvar index = 0; index < 4; index++) begin : g_context
    logic        context_clk;
    logic [28:0] stored;

    zfe_scan_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue & (context_tail == 2'(index))),
      .scan_enable (scan_enable),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      stored <= {issue_number, head_payload[21:0]};
    end

    assign cue_context[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_head <= 2'd0;
      context_tail <= 2'd0;
    end else begin
      if (issue) begin
        context_tail <= context_tail + 2'd1;
      end
      if (context_pop) begin
        context_head <= context_head + 2'd1;
      end
    end
  end

  assign context_entry = cue_context[context_head];
  assign context_number = context_entry[28:22];
  assign context_window = context_entry[21:16];
  assign context_zoom_start = context_entry[15:0];

endmodule

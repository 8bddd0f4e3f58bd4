// Cube stream port and frame fence
module zfe_cube_port (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_enable,
  input  logic                                   port_open,

  // cube stream
  input  logic [63:0]                            cube_tdata,
  input  logic [3:0]                             cube_tdest,
  input  logic [10:0]                            cube_tuser,
  input  logic                                   cube_tlast,
  input  logic                                   cube_tvalid,
  output logic                                   cube_tready,

  // cue progress
  input  logic [3:0]                             queued_cues,
  input  logic                                   cue_taken,
  input  logic                                   cue_issued,
  input  logic                                   cue_finished,
  input  logic                                   cue_activity,
  output logic                                   issue_allowed,

  // words to the partitions, one bus stage a column
  output logic [zfe_pkg::PARTITIONS-1:0]         part_valid,
  output logic [2:0][63:0]                       column_data,
  output logic [2:0]                             column_channel,
  output logic [2:0][5:0]                        column_chirp,
  output logic [2:0][3:0]                        column_group
);

  import zfe_pkg::*;

  // stream register
  logic        main_valid;
  logic [63:0] main_data;
  logic [3:0]  main_dest;
  logic [5:0]  main_chirp;
  logic [3:0]  main_group;
  logic        main_first;
  logic        main_last;
  logic        ready_reg;

  // fence state
  logic        frame_open;
  logic        frame_complete;
  logic        pending;
  logic [3:0]  cues_before;
  logic [2:0]  cues_reading;

  // central channel bus
  logic [2:0][PARTITIONS-1:0] bus_select;
  logic [2:0][63:0]           bus_data;
  logic [2:0]                 bus_channel;
  logic [2:0][5:0]            bus_chirp;
  logic [2:0][3:0]            bus_group;

  logic                  handshake;
  logic                  dest_valid;
  logic                  load;
  logic                  fresh;
  logic                  cues_ahead;
  logic                  main_hold;
  logic                  main_leave;
  logic                  forward;
  logic                  might_hold;
  logic                  bus_empty;
  logic [PARTITIONS-1:0] forward_select;

  // clocks of the stream register and the bus stages
  logic                  main_clk;
  logic [2:0]            bus_clk;

  assign handshake = cube_tvalid & cube_tready;
  assign dest_valid = (cube_tdest < 4'(CHANNELS));
  assign load = handshake & dest_valid;

  // A first beat that meets a complete frame waits until every cue taken up
  // to its handshake has finished reading. In the cycle of its arrival those
  // cues are the queued ones and the one the decoder takes now.
  assign fresh = main_valid & main_first & !pending;
  assign cues_ahead = fresh ? ((queued_cues != 4'd0) | cue_taken) : (cues_before != 4'd0);
  assign main_hold = main_valid & main_first & frame_complete & (cues_ahead | (cues_reading != 3'd0));
  assign main_leave = main_valid & !main_hold;
  assign forward = main_leave & (main_first | frame_open);

  // load the stream register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
    end else if (load) begin
      main_valid <= 1'b1;
    end else if (main_leave) begin
      main_valid <= 1'b0;
    end
  end

  // Load the beat whenever the port is ready, so that cube_tvalid and
  // cube_tdest keep their port budget and reach no clock gate. The port is
  // ready only while the register is empty or its beat leaves, and the beat
  // is read only with main_valid.
  zfe_scan_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (cube_tready),
    .scan_enable (scan_enable),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= cube_tdata;
    main_dest <= cube_tdest;
    main_chirp <= cube_tuser[5:0];
    main_group <= cube_tuser[9:6];
    main_first <= cube_tuser[10];
    main_last <= cube_tlast;
  end

  // Close the port ahead of a first beat that may have to wait. Guessing from
  // any cue activity keeps the register timing and costs at most one cycle,
  // and only while cues are about.
  assign might_hold = (frame_complete | main_valid) & ((queued_cues != 4'd0) | (cues_reading != 3'd0) | cue_activity);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= !(main_hold | (load & cube_tuser[10] & might_hold));
    end
  end

  assign cube_tready = ready_reg & port_open;

  // track the frame in the cube
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_complete <= 1'b0;
    end else if (forward & main_first) begin
      frame_open <= !main_last;
      frame_complete <= main_last;
    end else if (forward & main_last) begin
      frame_open <= 1'b0;
      frame_complete <= 1'b1;
    end
  end

  // count cues ahead of a waiting first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      cues_before <= 4'd0;
    end else begin
      pending <= main_hold;
      if (fresh) begin
        cues_before <= queued_cues + {3'd0, cue_taken} - {3'd0, cue_issued};
      end else if (cue_issued & (cues_before != 4'd0)) begin
        cues_before <= cues_before - 4'd1;
      end
    end
  end

  // count cues still reading
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cues_reading <= 3'd0;
    end else begin
      cues_reading <= cues_reading + {2'd0, cue_issued} - {2'd0, cue_finished};
    end
  end

  // Cues issue on a complete frame once its last word has left the bus. While
  // a first beat waits, only the cues counted ahead of it may go.
  assign bus_empty = (bus_select == '0);
  assign issue_allowed = frame_complete & bus_empty & (!pending | (cues_before != 4'd0));

  // steer to the owning partition
  always_comb begin
    forward_select = '0;
    forward_select[main_dest[3:1]] = forward;
  end

  // register the bus at each column, dropping words already delivered
  localparam logic [PARTITIONS-1:0] EAST_OF_WEST = 6'b110110;
  localparam logic [PARTITIONS-1:0] EAST_COLUMN = 6'b100100;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_select <= '0;
    end else begin
      bus_select[0] <= forward_select;
      bus_select[1] <= bus_select[0] & EAST_OF_WEST;
      bus_select[2] <= bus_select[1] & EAST_COLUMN;
    end
  end

  zfe_scan_clock_gate u_bus_gate_0 (
    .clk         (clk),
    .enable      (forward),
    .scan_enable (scan_enable),
    .gated_clk   (bus_clk[0])
  );

  zfe_scan_clock_gate u_bus_gate_1 (
    .clk         (clk),
    .enable      (bus_select[0] != '0),
    .scan_enable (scan_enable),
    .gated_clk   (bus_clk[1])
  );

  zfe_scan_clock_gate u_bus_gate_2 (
    .clk         (clk),
    .enable      (bus_select[1] != '0),
    .scan_enable (scan_enable),
    .gated_clk   (bus_clk[2])
  );

  always_ff @(posedge bus_clk[0]) begin
    bus_data[0] <= main_data;
    bus_channel[0] <= main_dest[0];
    bus_chirp[0] <= main_chirp;
    bus_group[0] <= main_group;
  end

  always_ff @(posedge bus_clk[1]) begin
    bus_data[1] <= bus_data[0];
    bus_channel[1] <= bus_channel[0];
    bus_chirp[1] <= bus_chirp[0];
    bus_group[1] <= bus_group[0];
  end

  always_ff @(posedge bus_clk[2]) begin
    bus_data[2] <= bus_data[1];
    bus_channel[2] <= bus_channel[1];
    bus_chirp[2] <= bus_chirp[1];
    bus_group[2] <= bus_group[1];
  end

  // partition p takes the stage of column p mod 3
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part_valid
    assign part_valid[p] = bus_select[p % 3][p];
  end

  assign column_data = bus_data;
  assign column_channel = bus_channel;
  assign column_chirp = bus_chirp;
  assign column_group = bus_group;

endmodule

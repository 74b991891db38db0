// Tile row control and issue

module ddp_tile_row_control
  import ddp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   head_valid,
  input  logic                   head_row,
  input  logic                   param_valid,
  input  logic [COORD_BITS-1:0]  param_scale,
  input  logic [WEIGHT_BITS-1:0] param_weight,
  input  logic [LENGTH_BITS-1:0] param_length,
  input  logic                   param_last,
  input  logic                   sum_full,
  input  logic [1:0]             request_credit,
  output logic                   start_row,
  output logic                   issue_step,
  output logic                   beat_end,
  output logic                   beat_pop,
  output logic                   step_fire,
  output logic                   bypass,
  output logic                   row_done,
  output logic [1:0]             request_fire,
  output logic [COORD_BITS-1:0]  row_scale,
  output logic [WEIGHT_BITS-1:0] row_weight,
  output logic                   row_error
);

  localparam int CREDIT_BITS = $clog2(REQUEST_DEPTH + 1);

  logic                   row_active;
  logic                   row_started;
  logic [LENGTH_BITS-1:0] row_length;
  logic                   row_last;
  logic [LENGTH_BITS-1:0] beat_count;
  logic                   count_reached;
  logic                   marker_waiting;
  logic                   beat_waiting;
  logic [1:0]             port_needed;
  logic                   credits_ready;
  logic [1:0]             credit_return;
  logic [CREDIT_BITS-1:0] credits [2];
  logic                   row_clock;
  logic                   error_event;

  // decide the step at the buffer head
  assign marker_waiting = head_valid && head_row && !row_started;
  assign beat_waiting = head_valid && !(head_row && !row_started);

  // With one lane a beat takes two steps, edge 2b+1 on port 0 and then edge
  // 2b+2 on port 1, and leaves the buffer with the second.
  if (LANES == 1) begin : g_one_lane
    logic second_half;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_half <= 1'b0;
      end else if (issue_step) begin
        second_half <= !second_half;
      end
    end

    assign beat_end = second_half;
  end else begin : g_two_lanes
    assign beat_end = 1'b1;
  end

  // pick the ports of this step
  assign port_needed[0] = (LANES == 2) || !beat_end;
  assign port_needed[1] = beat_end;
  assign credits_ready = (!port_needed[0] || (credits[0] != '0)) && (!port_needed[1] || (credits[1] != '0));

  // Beats ahead of the first row since reset pass unchanged and send no
  // request, because the feeder may still be loading its table.
  assign bypass = !row_active;

  // Edge 0 of a row goes alone on port 1, in a step of its own before the
  // marked beat issues.
  assign start_row = marker_waiting && param_valid && (credits[1] != '0) && !sum_full;
  assign issue_step = beat_waiting && !sum_full && (bypass || credits_ready);
  assign beat_pop = issue_step && beat_end;
  assign step_fire = issue_step && !bypass;

  assign request_fire[0] = step_fire && port_needed[0];
  assign request_fire[1] = start_row || (step_fire && port_needed[1]);

  // hold the row parameters
  ddp_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (start_row),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_scale <= param_scale;
    row_weight <= param_weight;
    row_length <= param_length;
    row_last <= param_last;
  end

  // track the row in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_started <= 1'b0;
    end else begin
      if (start_row) begin
        row_active <= 1'b1;
      end
      row_started <= (row_started || start_row) && !beat_pop;
    end
  end

  // count beats, holding at the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (start_row) begin
      beat_count <= '0;
    end else if (beat_pop && (beat_count != '1)) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  assign count_reached = (beat_count >= row_length);
  assign row_done = row_active && row_last && ((LENGTH_BITS + 1)'(beat_count) + 1'b1 == (LENGTH_BITS + 1)'(row_length));

  // flag markers that disagree with the row length
  assign error_event = (start_row && row_active && !count_reached) || (beat_pop && !head_row && (!row_active || count_reached));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_error <= 1'b0;
    end else begin
      row_error <= error_event;
    end
  end

  // count request credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= request_credit;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[port] <= CREDIT_BITS'(REQUEST_DEPTH);
      end else begin
        credits[port] <= credits[port] + CREDIT_BITS'(credit_return[port]) - CREDIT_BITS'(request_fire[port]);
      end
    end
  end

endmodule

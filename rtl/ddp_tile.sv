// Back-projection tile

module ddp_tile
  import ddp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         west_valid,
  input  logic         west_row,
  input  logic [63:0]  west_data,
  output logic         west_credit,
  output logic         east_valid,
  output logic         east_row,
  output logic [63:0]  east_data,
  input  logic         east_credit,
  output logic [1:0]   request_valid,
  output logic [21:0]  request_index,
  input  logic [1:0]   request_credit,
  input  logic [1:0]   reply_valid,
  input  logic [127:0] reply_data,
  input  logic         param_valid,
  input  logic [23:0]  param_origin,
  input  logic [23:0]  param_scale,
  input  logic [15:0]  param_weight,
  input  logic [9:0]   param_length,
  input  logic         param_last,
  output logic         param_credit,
  output logic         view_done,
  output logic         row_error
);

  // An item is reserved here at issue and freed when the back end takes it,
  // which is seven cycles later for an uncontended read. One spare entry
  // keeps a step a cycle going.
  localparam int SUM_DEPTH = READ_LATENCY + 4;
  localparam int ITEM_BITS = 5 + WEIGHT_BITS + LANES * (COORD_FRACTION_BITS + SUM_BITS) + ((LANES == 1) ? 1 : 0);

  logic                           head_valid;
  logic                           head_row;
  logic [2*SUM_BITS-1:0]          head_data;
  logic                           param_head_valid;
  logic [COORD_BITS-1:0]          param_head_origin;
  logic [COORD_BITS-1:0]          param_head_scale;
  logic [WEIGHT_BITS-1:0]         param_head_weight;
  logic [LENGTH_BITS-1:0]         param_head_length;
  logic                           param_head_last;
  logic                           start_row;
  logic                           issue_step;
  logic                           beat_end;
  logic                           beat_pop;
  logic                           step_fire;
  logic                           bypass;
  logic                           row_done;
  logic [1:0]                     request_fire;
  logic [COORD_BITS-1:0]          row_scale;
  logic [WEIGHT_BITS-1:0]         row_weight;
  logic [COORD_FRACTION_BITS-1:0] fraction [LANES];
  logic                           sum_push;
  logic [ITEM_BITS-1:0]           sum_push_data;
  logic [ITEM_BITS-1:0]           sum_head;
  logic                           sum_pop;
  logic                           sum_empty;
  logic                           sum_full;
  logic                           item_edge0;
  logic                           item_bypass;
  logic                           item_beat_end;
  logic                           item_row;
  logic                           item_done;
  logic                           item_negative;
  logic [WEIGHT_BITS-1:0]         item_weight;
  logic [COORD_FRACTION_BITS-1:0] item_fraction [LANES];
  logic [LANES*SUM_BITS-1:0]      item_sums;
  logic [1:0]                     reply_ready;
  logic [1:0]                     reply_pop;
  logic signed [25:0]             reply_base [2];
  logic signed [16:0]             reply_difference [2];
  logic signed [25:0]             lane_base [LANES];
  logic signed [16:0]             lane_difference [LANES];
  logic signed [25:0]             edge_value [LANES];
  logic [6:1]                     stage_clock;
  logic                           previous_clock;
  logic                           negative;
  logic [WEIGHT_BITS-1:0]         weight;
  logic                           pass_through;
  logic signed [27:0]             contribution [LANES];
  logic                           credit_available;
  logic                           last_valid;
  logic                           last_sends;
  logic                           last_row;
  logic                           last_done;
  logic [LANES*SUM_BITS-1:0]      last_sums;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // buffer the west beats
  ddp_tile_west_buffer u_west_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .west_valid  (west_valid),
    .west_row    (west_row),
    .west_data   (west_data),
    .west_credit (west_credit),
    .pop         (beat_pop),
    .head_valid  (head_valid),
    .head_row    (head_row),
    .head_data   (head_data)
  );

  // queue the row parameters
  ddp_tile_param_queue u_param_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .param_valid  (param_valid),
    .param_origin (param_origin),
    .param_scale  (param_scale),
    .param_weight (param_weight),
    .param_length (param_length),
    .param_last   (param_last),
    .param_credit (param_credit),
    .pop          (start_row),
    .head_valid   (param_head_valid),
    .head_origin  (param_head_origin),
    .head_scale   (param_head_scale),
    .head_weight  (param_head_weight),
    .head_length  (param_head_length),
    .head_last    (param_head_last)
  );

  // issue steps
  ddp_tile_row_control u_row_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_row       (head_row),
    .param_valid    (param_head_valid),
    .param_scale    (param_head_scale),
    .param_weight   (param_head_weight),
    .param_length   (param_head_length),
    .param_last     (param_head_last),
    .sum_full       (sum_full),
    .request_credit (request_credit),
    .start_row      (start_row),
    .issue_step     (issue_step),
    .beat_end       (beat_end),
    .beat_pop       (beat_pop),
    .step_fire      (step_fire),
    .bypass         (bypass),
    .row_done       (row_done),
    .request_fire   (request_fire),
    .row_scale      (row_scale),
    .row_weight     (row_weight),
    .row_error      (row_error)
  );

  // map edges to requests
  ddp_tile_edge_mapper u_edge_mapper (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start_row     (start_row),
    .step_fire     (step_fire),
    .param_origin  (param_head_origin),
    .row_scale     (row_scale),
    .request_fire  (request_fire),
    .fraction      (fraction),
    .request_valid (request_valid),
    .request_index (request_index)
  );

  // pack the items by lanes
  if (LANES == 1) begin : g_one_lane
    assign sum_push_data = {beat_end, start_row, issue_step && bypass, head_row, row_done, row_scale[COORD_BITS-1], row_weight, fraction[0], beat_end ? head_data[2*SUM_BITS-1:SUM_BITS] : head_data[SUM_BITS-1:0]};
    assign {item_beat_end, item_edge0, item_bypass, item_row, item_done, item_negative, item_weight, item_fraction[0], item_sums} = sum_head;
  end else begin : g_two_lanes
    assign sum_push_data = {start_row, issue_step && bypass, head_row, row_done, row_scale[COORD_BITS-1], row_weight, fraction[1], fraction[0], head_data};
    assign {item_edge0, item_bypass, item_row, item_done, item_negative, item_weight, item_fraction[1], item_fraction[0], item_sums} = sum_head;

    // end the beat at every step
    assign item_beat_end = beat_end;
  end

  // delay the sums
  assign sum_push = start_row || issue_step;

  ddp_fifo #(
    .WIDTH (ITEM_BITS),
    .DEPTH (SUM_DEPTH)
  ) u_sum_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (sum_push),
    .push_data (sum_push_data),
    .pop       (sum_pop),
    .head      (sum_head),
    .empty     (sum_empty),
    .full      (sum_full),
    .count     ()
  );

  // queue the replies
  for (genvar port = 0; port < 2; port++) begin : g_reply
    ddp_tile_reply_queue #(
      .DEPTH (SUM_DEPTH)
    ) u_reply_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .reply_valid     (reply_valid[port]),
      .reply_data      (reply_data[64*port +: 64]),
      .pop             (reply_pop[port]),
      .head_valid      (reply_ready[port]),
      .head_base       (reply_base[port]),
      .head_difference (reply_difference[port])
    );
  end

  // With one lane the item's edge picks its port.
  if (LANES == 1) begin : g_one_lane_feed
    assign lane_base[0] = (item_edge0 || item_beat_end) ? reply_base[1] : reply_base[0];
    assign lane_difference[0] = (item_edge0 || item_beat_end) ? reply_difference[1] : reply_difference[0];
  end else begin : g_two_lanes_feed
    assign lane_base = reply_base;
    assign lane_difference = reply_difference;
  end

  // interpolate each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ddp_tile_interpolator u_interpolator (
      .stage_clock (stage_clock[3:1]),
      .base        (lane_base[lane]),
      .difference  (lane_difference[lane]),
      .fraction    (item_fraction[lane]),
      .value       (edge_value[lane])
    );
  end

  // pop and advance the back end
  ddp_tile_pipeline_control u_pipeline_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .item_valid       (!sum_empty),
    .item_edge0       (item_edge0),
    .item_bypass      (item_bypass),
    .item_beat_end    (item_beat_end),
    .item_row         (item_row),
    .item_done        (item_done),
    .item_negative    (item_negative),
    .item_weight      (item_weight),
    .item_sums        (item_sums),
    .reply_ready      (reply_ready),
    .credit_available (credit_available),
    .item_pop         (sum_pop),
    .reply_pop        (reply_pop),
    .stage_clock      (stage_clock),
    .previous_clock   (previous_clock),
    .negative         (negative),
    .weight           (weight),
    .pass_through     (pass_through),
    .last_valid       (last_valid),
    .last_sends       (last_sends),
    .last_row         (last_row),
    .last_done        (last_done),
    .last_sums        (last_sums)
  );

  // weigh the overlaps
  ddp_tile_accumulator u_accumulator (
    .stage_clock    (stage_clock[6:4]),
    .previous_clock (previous_clock),
    .value          (edge_value),
    .negative       (negative),
    .weight         (weight),
    .pass_through   (pass_through),
    .contribution   (contribution)
  );

  // send east
  ddp_tile_east_output u_east_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .last_valid       (last_valid),
    .last_sends       (last_sends),
    .last_row         (last_row),
    .last_done        (last_done),
    .sums             (last_sums),
    .contribution     (contribution),
    .east_credit      (east_credit),
    .credit_available (credit_available),
    .east_valid       (east_valid),
    .east_row         (east_row),
    .east_data        (east_data),
    .view_done        (view_done)
  );

endmodule

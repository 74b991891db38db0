// Tile back-end pipeline control

module ddp_tile_pipeline_control
  import ddp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   item_valid,
  input  logic                   item_edge0,
  input  logic                   item_bypass,
  input  logic                   item_beat_end,
  input  logic                   item_row,
  input  logic                   item_done,
  input  logic                   item_negative,
  input  logic [WEIGHT_BITS-1:0] item_weight,
  input  logic [LANES*SUM_BITS-1:0] item_sums,
  input  logic [1:0]             reply_ready,
  input  logic                   credit_available,
  output logic                   item_pop,
  output logic [1:0]             reply_pop,
  output logic [6:1]             stage_clock,
  output logic                   previous_clock,
  output logic                   negative,
  output logic [WEIGHT_BITS-1:0] weight,
  output logic                   pass_through,
  output logic                   last_valid,
  output logic                   last_sends,
  output logic                   last_row,
  output logic                   last_done,
  output logic [LANES*SUM_BITS-1:0] last_sums
);

  localparam int BEAT_BITS = LANES * SUM_BITS + 2 + ((LANES == 1) ? 1 : 0);

  logic [6:1]             valid;
  logic [3:1]             edge0;
  logic [5:1]             bypass;
  logic [6:1]             stage_enable;
  logic                   advance;
  logic [1:0]             port_needed;
  logic                   item_ready;
  logic                   sends;
  logic [BEAT_BITS-1:0]   beat_in;
  logic                   update_previous;
  logic                   negative_1;
  logic                   negative_2;
  logic                   negative_3;
  logic [WEIGHT_BITS-1:0] weight_1;
  logic [WEIGHT_BITS-1:0] weight_2;
  logic [WEIGHT_BITS-1:0] weight_3;
  logic [WEIGHT_BITS-1:0] weight_4;
  logic [BEAT_BITS-1:0]   beat_1;
  logic [BEAT_BITS-1:0]   beat_2;
  logic [BEAT_BITS-1:0]   beat_3;
  logic [BEAT_BITS-1:0]   beat_4;
  logic [BEAT_BITS-1:0]   beat_5;
  logic [BEAT_BITS-1:0]   beat_6;

  // With one lane the first step of a beat waits in the east output for the
  // second, and only the second needs an east credit.
  if (LANES == 1) begin : g_one_lane
    assign beat_in = {item_beat_end, item_row, item_done, item_sums};
    assign {sends, last_row, last_done, last_sums} = beat_6;
  end else begin : g_two_lanes
    assign beat_in = {item_row, item_done, item_sums};
    assign {last_row, last_done, last_sums} = beat_6;
    assign sends = 1'b1;
  end

  // Only a beat in the last stage without an east credit holds the pipeline.
  assign advance = !(valid[6] && sends && !credit_available);

  // pop when the item's replies are in
  assign port_needed[0] = !item_edge0 && ((LANES == 2) || !item_beat_end);
  assign port_needed[1] = item_edge0 || item_beat_end;
  assign item_ready = item_bypass || ((!port_needed[0] || reply_ready[0]) && (!port_needed[1] || reply_ready[1]));
  assign item_pop = item_valid && item_ready && advance;
  assign reply_pop[0] = item_pop && !item_bypass && port_needed[0];
  assign reply_pop[1] = item_pop && !item_bypass && port_needed[1];

  // track stage occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      edge0 <= '0;
      bypass <= '0;
    end else if (advance) begin
      valid[1] <= item_pop;
      valid[2] <= valid[1];
      valid[3] <= valid[2];
      valid[4] <= valid[3] && !edge0[3];
      valid[5] <= valid[4];
      valid[6] <= valid[5];
      edge0 <= {edge0[2:1], item_edge0};
      bypass <= {bypass[4:1], item_bypass};
    end
  end

  // gate each stage on the item entering it
  assign stage_enable[1] = item_pop;
  assign stage_enable[2] = advance && valid[1];
  assign stage_enable[3] = advance && valid[2];
  assign stage_enable[4] = advance && valid[3] && !edge0[3];
  assign stage_enable[5] = advance && valid[4];
  assign stage_enable[6] = advance && valid[5];

  for (genvar stage = 1; stage <= 6; stage++) begin : g_stage_gate
    ddp_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // Edge 0 and every beat leave their last edge for the next item.
  assign update_previous = advance && valid[3] && !bypass[3];

  ddp_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (update_previous),
    .test_enable (scan_en),
    .gated_clk   (previous_clock)
  );

  // carry the beat alongside the arithmetic
  always_ff @(posedge stage_clock[1]) begin
    negative_1 <= item_negative;
    weight_1 <= item_weight;
    beat_1 <= beat_in;
  end

  always_ff @(posedge stage_clock[2]) begin
    negative_2 <= negative_1;
    weight_2 <= weight_1;
    beat_2 <= beat_1;
  end

  always_ff @(posedge stage_clock[3]) begin
    negative_3 <= negative_2;
    weight_3 <= weight_2;
    beat_3 <= beat_2;
  end

  always_ff @(posedge stage_clock[4]) begin
    weight_4 <= weight_3;
    beat_4 <= beat_3;
  end

  always_ff @(posedge stage_clock[5]) begin
    beat_5 <= beat_4;
  end

  always_ff @(posedge stage_clock[6]) begin
    beat_6 <= beat_5;
  end

  assign negative = negative_3;
  assign weight = weight_4;
  assign pass_through = bypass[5];
  assign last_valid = valid[6];
  assign last_sends = sends;

endmodule

// Tile edge mapper

module ddp_tile_edge_mapper
  import ddp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          start_row,
  input  logic                          step_fire,
  input  logic [COORD_BITS-1:0]         param_origin,
  input  logic [COORD_BITS-1:0]         row_scale,
  input  logic [1:0]                    request_fire,
  output logic [COORD_FRACTION_BITS-1:0] fraction [LANES],
  output logic [1:0]                    request_valid,
  output logic [2*INDEX_BITS-1:0]       request_index
);

  // The running edge stops once it has left the detector in the direction of
  // the scale, so it stays between -2^24 and 2^22 + 2^24 and the next edges
  // of a step fit 27 bits.
  localparam int EDGE_BITS = 27;
  localparam int CLAMP_BITS = INDEX_BITS + COORD_FRACTION_BITS;
  localparam logic signed [EDGE_BITS-1:0] EDGE_LIMIT = EDGE_BITS'(MAX_CHANNELS) <<< COORD_FRACTION_BITS;

  logic signed [EDGE_BITS-1:0] edge_position;
  logic signed [EDGE_BITS-1:0] step;
  logic signed [EDGE_BITS-1:0] lane_edge [LANES];
  logic signed [EDGE_BITS-1:0] next_position;
  logic                        edge_parked;
  logic [CLAMP_BITS-1:0]       clamped [LANES];
  logic [INDEX_BITS-1:0]       index [LANES];
  logic                        request_clock;
  logic                        edge_clock;

  // clamp to the detector
  function automatic logic [CLAMP_BITS-1:0] clamp(input logic signed [EDGE_BITS-1:0] position);
    if (position < 0) begin
      return '0;
    end
    if (position > EDGE_LIMIT) begin
      return CLAMP_BITS'(EDGE_LIMIT);
    end
    return CLAMP_BITS'(position);
  endfunction

  // step the edges, one a lane
  assign step = EDGE_BITS'(signed'(row_scale));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_edge[lane] = edge_position + (step <<< lane);
  end

  // Edge 0 of a row takes the place of the last lane's edge.
  assign next_position = start_row ? EDGE_BITS'(signed'(param_origin)) : lane_edge[LANES-1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_clamp
    assign clamped[lane] = clamp((lane == LANES - 1) ? next_position : lane_edge[lane]);
    assign index[lane] = clamped[lane][CLAMP_BITS-1:COORD_FRACTION_BITS];
    assign fraction[lane] = clamped[lane][COORD_FRACTION_BITS-1:0];
  end

  // park the edge once it has left the detector for good
  assign edge_parked = step[EDGE_BITS-1] ? (edge_position < 0) : (edge_position > EDGE_LIMIT);

  ddp_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (start_row || (step_fire && !edge_parked)),
    .test_enable (scan_en),
    .gated_clk   (edge_clock)
  );

  always_ff @(posedge edge_clock) begin
    edge_position <= next_position;
  end

  // register the requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= request_fire;
    end
  end

  ddp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (|request_fire),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_index <= {index[LANES-1], index[0]};
  end

endmodule

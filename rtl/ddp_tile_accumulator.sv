// Tile overlap weighting

module ddp_tile_accumulator
  import ddp_pkg::*;
(
  input  logic [6:4]             stage_clock,
  input  logic                   previous_clock,
  input  logic signed [25:0]     value [LANES],
  input  logic                   negative,
  input  logic [WEIGHT_BITS-1:0] weight,
  input  logic                   pass_through,
  output logic signed [27:0]     contribution [LANES]
);

  localparam int DIGIT = WEIGHT_BITS / 4;

  logic signed [25:0]             previous_value;
  logic signed [25:0]             earlier [LANES];
  logic signed [25:0]             leading [LANES];
  logic signed [25:0]             trailing [LANES];
  logic signed [26:0]             overlap_4 [LANES];
  logic signed [26+DIGIT:0]       product_5 [LANES][4];
  logic signed [27+WEIGHT_BITS:0] total [LANES];

  // keep the last edge for the next step
  always_ff @(posedge previous_clock) begin
    previous_value <= value[LANES-1];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // order the edges by the sign of the scale
    if (lane == 0) begin : g_first
      assign earlier[lane] = previous_value;
    end else begin : g_next
      assign earlier[lane] = value[lane-1];
    end

    assign leading[lane] = negative ? earlier[lane] : value[lane];
    assign trailing[lane] = negative ? value[lane] : earlier[lane];

    // The difference of two values within 2^25 fits 27 bits.
    always_ff @(posedge stage_clock[4]) begin
      overlap_4[lane] <= 27'(leading[lane]) - 27'(trailing[lane]);
    end

    // split the product on the weight digits
    for (genvar digit = 0; digit < 4; digit++) begin : g_digit
      always_ff @(posedge stage_clock[5]) begin
        product_5[lane][digit] <= overlap_4[lane] * signed'({1'b0, weight[DIGIT*digit +: DIGIT]});
      end
    end

    // round to the sum's scale
    assign total[lane] = (44'(product_5[lane][3]) <<< (3 * DIGIT)) + (44'(product_5[lane][2]) <<< (2 * DIGIT)) + (44'(product_5[lane][1]) <<< DIGIT) + 44'(product_5[lane][0]) + 44'(16384);

    always_ff @(posedge stage_clock[6]) begin
      if (pass_through) begin
        contribution[lane] <= '0;
      end else begin
        contribution[lane] <= 28'(total[lane] >>> WEIGHT_FRACTION_BITS);
      end
    end
  end

endmodule

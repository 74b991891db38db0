// Tile edge interpolator

module ddp_tile_interpolator
  import ddp_pkg::*;
(
  input  logic [3:1]                     stage_clock,
  input  logic signed [25:0]             base,
  input  logic signed [16:0]             difference,
  input  logic [COORD_FRACTION_BITS-1:0] fraction,
  output logic signed [25:0]             value
);

  localparam int HALF = COORD_FRACTION_BITS / 2;

  logic signed [25:0]            base_1;
  logic signed [16:0]            difference_1;
  logic [COORD_FRACTION_BITS-1:0] fraction_1;
  logic signed [25:0]            base_2;
  logic signed [16+HALF:0]       product_low_2;
  logic signed [16+HALF:0]       product_high_2;
  logic signed [38:0]            total;

  // take the pair
  always_ff @(posedge stage_clock[1]) begin
    base_1 <= base;
    difference_1 <= difference;
    fraction_1 <= fraction;
  end

  // split the product on the fraction halves
  always_ff @(posedge stage_clock[2]) begin
    base_2 <= base_1;
    product_low_2 <= difference_1 * signed'({1'b0, fraction_1[HALF-1:0]});
    product_high_2 <= difference_1 * signed'({1'b0, fraction_1[COORD_FRACTION_BITS-1:HALF]});
  end

  // The value lies between P[k] and P[k+1], so 26 bits hold it.
  assign total = (39'(base_2) <<< COORD_FRACTION_BITS) + (39'(product_high_2) <<< HALF) + 39'(product_low_2) + 39'(2048);

  always_ff @(posedge stage_clock[3]) begin
    value <= 26'(total >>> COORD_FRACTION_BITS);
  end

endmodule

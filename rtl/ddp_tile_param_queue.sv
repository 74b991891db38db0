// Tile row parameter queue

module ddp_tile_param_queue
  import ddp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   param_valid,
  input  logic [COORD_BITS-1:0]  param_origin,
  input  logic [COORD_BITS-1:0]  param_scale,
  input  logic [WEIGHT_BITS-1:0] param_weight,
  input  logic [LENGTH_BITS-1:0] param_length,
  input  logic                   param_last,
  output logic                   param_credit,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [COORD_BITS-1:0]  head_origin,
  output logic [COORD_BITS-1:0]  head_scale,
  output logic [WEIGHT_BITS-1:0] head_weight,
  output logic [LENGTH_BITS-1:0] head_length,
  output logic                   head_last
);

  localparam int ENTRY_BITS = 2 * COORD_BITS + WEIGHT_BITS + LENGTH_BITS + 1;

  logic                   input_valid;
  logic [COORD_BITS-1:0]  input_origin;
  logic [COORD_BITS-1:0]  input_scale;
  logic [WEIGHT_BITS-1:0] input_weight;
  logic [LENGTH_BITS-1:0] input_length;
  logic                   input_last;
  logic                   empty;

  // register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= param_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_origin <= param_origin;
    input_scale <= param_scale;
    input_weight <= param_weight;
    input_length <= param_length;
    input_last <= param_last;
  end

  // queue the entries
  ddp_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (PARAM_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (input_valid),
    .push_data ({input_origin, input_scale, input_weight, input_length, input_last}),
    .pop       (pop),
    .head      ({head_origin, head_scale, head_weight, head_length, head_last}),
    .empty     (empty),
    .full      (),
    .count     ()
  );

  assign head_valid = !empty;

  // return a credit per pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_credit <= 1'b0;
    end else begin
      param_credit <= pop;
    end
  end

endmodule

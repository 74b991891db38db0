// Tile reply queue

module ddp_tile_reply_queue
  import ddp_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reply_valid,
  input  logic [2*SUM_BITS-1:0]   reply_data,
  input  logic                    pop,
  output logic                    head_valid,
  output logic signed [25:0]      head_base,
  output logic signed [16:0]      head_difference
);

  logic                  input_valid;
  logic [25:0]           input_low;
  logic [16:0]           input_high;
  logic signed [25:0]    base;
  logic signed [16:0]    difference;
  logic                  empty;

  // register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= reply_valid;
    end
  end

  // A valid table holds |P| <= 2^25 and neighbours differ by one 16-bit
  // sample, so the low 26 bits of P[k] and a 17-bit difference are exact.
  // The upper bits of the pair are not read.
  always_ff @(posedge clk) begin
    input_low <= reply_data[25:0];
    input_high <= reply_data[SUM_BITS+16:SUM_BITS];
  end

  assign base = input_low;
  assign difference = input_high - input_low[16:0];

  // queue the pairs
  ddp_fifo #(
    .WIDTH (43),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (input_valid),
    .push_data ({base, difference}),
    .pop       (pop),
    .head      ({head_base, head_difference}),
    .empty     (empty),
    .full      (),
    .count     ()
  );

  assign head_valid = !empty;

endmodule

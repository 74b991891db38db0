// Feeder row generator

module ddp_feeder_rows
  import ddp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_begin,
  input  logic        table_ready,
  input  logic [9:0]  view_rows,
  input  logic [23:0] view_origin,
  input  logic [23:0] view_denominator,
  input  logic [15:0] view_weight,
  input  logic [9:0]  row_length,
  input  logic [23:0] origin_step,
  input  logic [23:0] denominator_step,
  input  logic [15:0] weight_step,
  input  logic [23:0] scale_magnitude,
  input  logic        scale_negative,
  input  logic        param_credit,
  output logic        param_valid,
  output logic [23:0] param_origin,
  output logic [23:0] param_scale,
  output logic [15:0] param_weight,
  output logic [9:0]  param_length,
  output logic        param_last
);

  localparam int CREDIT_BITS = $clog2(PARAM_DEPTH + 1);

  logic                   credit_q;
  logic [CREDIT_BITS-1:0] credits;
  logic                   active;
  logic                   divide_start;
  logic                   last_step;
  logic                   scale_ready;
  logic                   push;
  logic                   last;
  logic                   step_clk;
  logic                   step_high;
  logic                   high_clk;
  logic [11:0]            origin_low;
  logic [11:0]            origin_high;
  logic [7:0]             weight_low;
  logic [7:0]             weight_high;
  logic                   origin_carry;
  logic                   weight_carry;
  logic                   denominator_clk;
  logic [23:0]            denominator;
  logic [9:0]             rows_left;

  // push a row while the tile has room
  // The entry is valid only with param_valid, so origin and weight are sent
  // straight from their accumulators, which step in the cycle after. The
  // scale can go out in the cycle in which the divider signs it.
  assign last = rows_left == 10'd1;
  assign push = table_ready && active && (scale_ready || last_step) && credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= CREDIT_BITS'(PARAM_DEPTH);
      active <= 1'b0;
      divide_start <= 1'b0;
      scale_ready <= 1'b0;
      param_valid <= 1'b0;
      param_last <= 1'b0;
      step_high <= 1'b0;
    end else begin
      credit_q <= param_credit;
      credits <= credits + CREDIT_BITS'(credit_q) - CREDIT_BITS'(push);
      param_valid <= push;
      param_last <= push && last;
      step_high <= param_valid;
      divide_start <= load_begin || (push && !last);
      if (load_begin) begin
        active <= 1'b1;
      end else if (push && last) begin
        active <= 1'b0;
      end
      if (load_begin || divide_start || push) begin
        scale_ready <= 1'b0;
      end else if (last_step) begin
        scale_ready <= 1'b1;
      end
    end
  end

  // step the row values, modulo their widths
  // Origin and weight step in two halves on consecutive cycles, the upper
  // half with the carry of the lower. Both are settled long before the next
  // push, which comes a division later.
  ddp_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (load_begin || param_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (load_begin) begin
      origin_low <= view_origin[11:0];
      weight_low <= view_weight[7:0];
      rows_left <= view_rows;
    end else begin
      {origin_carry, origin_low} <= {1'b0, origin_low} + {1'b0, origin_step[11:0]};
      {weight_carry, weight_low} <= {1'b0, weight_low} + {1'b0, weight_step[7:0]};
      rows_left <= rows_left - 10'd1;
    end
  end

  ddp_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (load_begin || step_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (load_begin) begin
      origin_high <= view_origin[23:12];
      weight_high <= view_weight[15:8];
    end else begin
      origin_high <= origin_high + origin_step[23:12] + 12'(origin_carry);
      weight_high <= weight_high + weight_step[15:8] + 8'(weight_carry);
    end
  end

  assign param_origin = {origin_high, origin_low};
  assign param_weight = {weight_high, weight_low};

  // step the denominator at the push, ahead of the next division
  ddp_clock_gate u_denominator_gate (
    .clk         (clk),
    .enable      (load_begin || push),
    .test_enable (scan_en),
    .gated_clk   (denominator_clk)
  );

  always_ff @(posedge denominator_clk) begin
    if (load_begin) begin
      denominator <= view_denominator;
    end else begin
      denominator <= denominator + denominator_step;
    end
  end

  assign param_length = row_length;

  // divide ahead for the next row
  ddp_feeder_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (divide_start),
    .magnitude   (scale_magnitude),
    .negative    (scale_negative),
    .denominator (denominator),
    .last_step   (last_step),
    .scale       (param_scale)
  );

endmodule

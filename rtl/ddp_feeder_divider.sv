// Feeder scale divider

module ddp_feeder_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [23:0] magnitude,
  input  logic        negative,
  input  logic [23:0] denominator,
  output logic        last_step,
  output logic [23:0] scale
);

  logic        busy;
  logic [3:0]  steps_left;
  logic        divide_clk;
  logic        limit;
  logic [23:0] remainder;
  logic [23:0] digits;
  logic [25:0] triple;
  logic [25:0] partial;
  logic [26:0] less_one;
  logic [26:0] less_two;
  logic [26:0] less_three;
  logic [1:0]  digit;
  logic [23:0] next_remainder;
  logic [22:0] quotient;

  // count twelve radix-4 steps and a sign step
  assign last_step = busy && steps_left == 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      steps_left <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        steps_left <= 4'd13;
      end else if (busy) begin
        busy <= !last_step;
        steps_left <= steps_left - 4'd1;
      end
    end
  end

  ddp_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  // take two quotient bits a cycle, from three compares side by side
  assign partial = {remainder, digits[23:22]};
  assign less_one = {1'b0, partial} - {3'd0, denominator};
  assign less_two = {1'b0, partial} - {2'd0, denominator, 1'b0};
  assign less_three = {1'b0, partial} - {1'b0, triple};

  // choose by the middle compare first, which halves the select depth
  assign digit[1] = !less_two[26];
  assign digit[0] = digit[1] ? !less_three[26] : !less_one[26];

  always_comb begin
    case (digit)
      2'd3: next_remainder = less_three[23:0];
      2'd2: next_remainder = less_two[23:0];
      2'd1: next_remainder = less_one[23:0];
      default: next_remainder = partial[23:0];
    endcase
  end

  // limit the quotient and give it the sign of the numerator
  assign quotient = limit ? '1 : digits[22:0];

  // divide the magnitude shifted left by twelve bits
  // A quotient below 2^23 leaves the top twelve dividend bits below the
  // denominator, so the division starts there. limit catches every quotient
  // of 2^23 or more, a zero denominator included. The remainder also steps
  // in the sign step, where nothing reads it, to keep a hold off its input.
  always_ff @(posedge divide_clk) begin
    if (start) begin
      remainder <= {12'd0, magnitude[23:12]};
      digits <= {magnitude[11:0], 12'd0};
      triple <= {2'd0, denominator} + {1'b0, denominator, 1'b0};
      limit <= denominator[23:13] == '0 && denominator[12:0] <= magnitude[23:11];
    end else begin
      remainder <= next_remainder;
      digits <= last_step ? (negative ? -{1'b0, quotient} : {1'b0, quotient}) : {digits[21:0], digit};
    end
  end

  assign scale = digits;

endmodule

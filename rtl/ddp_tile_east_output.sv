// Tile east output

module ddp_tile_east_output
  import ddp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      last_valid,
  input  logic                      last_sends,
  input  logic                      last_row,
  input  logic                      last_done,
  input  logic [LANES*SUM_BITS-1:0] sums,
  input  logic signed [27:0]        contribution [LANES],
  input  logic                      east_credit,
  output logic                      credit_available,
  output logic                      east_valid,
  output logic                      east_row,
  output logic [2*SUM_BITS-1:0]     east_data,
  output logic                      view_done
);

  localparam int CREDIT_BITS = $clog2(WEST_DEPTH + 1);

  logic                      credit_in;
  logic [CREDIT_BITS-1:0]    credits;
  logic                      send;
  logic [LANES*SUM_BITS-1:0] result;
  logic [2*SUM_BITS-1:0]     beat;
  logic                      data_clock;

  // count east credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= east_credit;
    end
  end

  assign credit_available = (credits != '0);
  assign send = last_valid && last_sends && credit_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + CREDIT_BITS'(credit_in) - CREDIT_BITS'(send);
    end
  end

  // add and saturate each voxel
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [SUM_BITS-1:0] partial;
    logic signed [SUM_BITS:0]   total;

    assign partial = sums[SUM_BITS*lane +: SUM_BITS];
    assign total = (SUM_BITS + 1)'(partial) + (SUM_BITS + 1)'(contribution[lane]);

    // clamp where the top two bits of the sum disagree
    always_comb begin
      if (total[SUM_BITS] != total[SUM_BITS-1]) begin
        result[SUM_BITS*lane +: SUM_BITS] = {total[SUM_BITS], {(SUM_BITS - 1){!total[SUM_BITS]}}};
      end else begin
        result[SUM_BITS*lane +: SUM_BITS] = total[SUM_BITS-1:0];
      end
    end
  end

  // With one lane the even voxel waits here for the odd one.
  if (LANES == 1) begin : g_one_lane
    logic                  hold_clock;
    logic [SUM_BITS-1:0]   even_voxel;

    ddp_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (last_valid && !last_sends),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      even_voxel <= result;
    end

    assign beat = {result, even_voxel};
  end else begin : g_two_lanes
    assign beat = result;
  end

  // drive the east pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_row <= 1'b0;
      view_done <= 1'b0;
    end else begin
      east_valid <= send;
      east_row <= send && last_row;
      view_done <= send && last_done;
    end
  end

  ddp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    east_data <= beat;
  end

endmodule

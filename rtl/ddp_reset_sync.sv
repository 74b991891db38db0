// Reset synchronizer

module ddp_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic released_n
);

  logic stage1;
  logic stage2;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Carry the synchronized reset to other domains without the bypass
  assign released_n = stage2;

  // Hand the raw reset pin to the logic in test mode, so that scan controls it.
  // The choice is built from named cells because synthesis otherwise adds a
  // consensus term that keeps the raw pin on the logic when test_mode is low.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (reset_out_n)
  );

endmodule

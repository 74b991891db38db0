// Reset control

module ddp_reset_control (
  input  logic       clk,
  input  logic       fclk,
  input  logic       rst_n,
  input  logic       frst_n,
  input  logic       test_mode,
  output logic       core_reset_n,
  output logic       fabric_reset_n,
  output logic       core_reset_fclk_n,
  output logic       fabric_reset_clk_n,
  output logic [7:0] tile_reset_n,
  output logic [7:0] feeder_reset_n
);

  logic       core_released_n;
  logic       fabric_released_n;
  logic       pipeline_root_n;
  logic [1:0] pipeline_branch_n;

  // synchronize each reset in its own domain
  ddp_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n),
    .released_n  (core_released_n)
  );

  ddp_reset_sync u_fabric_reset_sync (
    .clk         (fclk),
    .reset_in_n  (frst_n),
    .test_mode   (test_mode),
    .reset_out_n (fabric_reset_n),
    .released_n  (fabric_released_n)
  );

  // Carry each reset into the other domain from the synchronizer's last
  // flop, so that the crossing starts on a flop in test mode too.
  ddp_sync u_core_to_fclk (
    .clk      (fclk),
    .rst_n    (1'b1),
    .async_in (core_released_n),
    .sync_out (core_reset_fclk_n)
  );

  ddp_sync u_fabric_to_clk (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (fabric_released_n),
    .sync_out (fabric_reset_clk_n)
  );

  // pipeline the core reset to the columns
  always_ff @(posedge clk) begin
    pipeline_root_n <= core_reset_n;
  end

  always_ff @(posedge clk) begin
    pipeline_branch_n <= {2{pipeline_root_n}};
  end

  always_ff @(posedge clk) begin
    tile_reset_n <= {{4{pipeline_branch_n[1]}}, {4{pipeline_branch_n[0]}}};
    feeder_reset_n <= {{4{pipeline_branch_n[1]}}, {4{pipeline_branch_n[0]}}};
  end

endmodule

// Register bridge between fclk and clk

module ddp_reg_bridge (
  input  logic        fclk,
  input  logic        fabric_reset_n,
  input  logic        core_reset_fclk_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [6:0]  request_address,
  input  logic [31:0] request_write_data,
  output logic        request_done,

  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        fabric_reset_clk_n,
  input  logic        scan_en,
  output logic        command_valid,
  output logic        command_write,
  output logic [6:0]  command_address,
  output logic [31:0] command_write_data,
  input  logic        response_valid
);

  logic fabric_reset_late_n;
  logic request_toggle;
  logic acknowledge_fclk;
  logic request_clk;
  logic request_seen;
  logic acknowledge_toggle;
  logic toggle_edge;
  logic fire;
  logic command_clk;

  // Clear the toggle one fclk edge after the rest of the fabric side, so that
  // the core side sees the fabric reset before the toggle falls and never
  // takes the fall for an access.
  always_ff @(posedge fclk) begin
    fabric_reset_late_n <= fabric_reset_n;
  end

  // flip the request toggle per access
  always_ff @(posedge fclk) begin
    if (!fabric_reset_late_n || !core_reset_fclk_n) begin
      request_toggle <= 1'b0;
    end else if (request) begin
      request_toggle <= !request_toggle;
    end
  end

  ddp_sync u_acknowledge_sync (
    .clk      (fclk),
    .rst_n    (1'b1),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_fclk)
  );

  assign request_done = (acknowledge_fclk == request_toggle);

  // detect a new access in clk
  ddp_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request_toggle),
    .sync_out (request_clk)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_clk;
  end

  // Drop a toggle edge that arrives while either side is in reset. The
  // detector re-arms from the synchronized toggle, so no stale access fires.
  assign toggle_edge = (request_clk != request_seen);
  assign fire = core_reset_n && fabric_reset_clk_n && toggle_edge;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= fire;
    end
  end

  // take the held access into clk
  ddp_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (toggle_edge),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= request_write;
    command_address <= request_address;
    command_write_data <= request_write_data;
  end

  // Flip the acknowledge toggle per response. It is held at 0 during a fabric
  // reset, so it matches the cleared request toggle before the fabric side
  // leaves reset.
  always_ff @(posedge clk) begin
    if (!core_reset_n || !fabric_reset_clk_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (response_valid) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

endmodule

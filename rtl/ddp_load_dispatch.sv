// Load dispatcher

module ddp_load_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_reset_n,
  input  logic        scan_en,

  input  logic        fifo_empty,
  input  logic [67:0] fifo_head,
  output logic        fifo_pop,

  output logic [7:0]  beat_valid,
  input  logic [7:0]  beat_ready,
  output logic        beat_last,
  output logic [63:0] beat_data,
  output logic [7:0]  load_abort
);

  logic       taken;
  logic       advance;
  logic       abort_central;
  logic       open;
  logic [7:0] target;
  logic       beat_clk;

  // Abort the feeders' loads during a fabric reset. The abort goes through a
  // central register and one copy near each feeder, because it spans 700 um.
  // No beat meets the trailing abort, because the fabric reset also clears
  // LOAD_ENABLE and the FIFO stays empty until that is set again.
  always_ff @(posedge clk) begin
    abort_central <= !fabric_reset_n;
  end

  for (genvar f = 0; f < 8; f++) begin : feeder
    logic abort_copy;

    always_ff @(posedge clk) begin
      abort_copy <= abort_central;
    end

    assign load_abort[f] = abort_copy;
  end

  // empty the bus in either reset
  assign open = rst_n && fabric_reset_n;

  // take the head beat once the bus is free
  assign taken = |(beat_valid & beat_ready);
  assign advance = (beat_valid == 8'd0) || taken;
  assign fifo_pop = open && advance && !fifo_empty;

  // route the beat by its tag
  always_comb begin
    for (int f = 0; f < 8; f++) begin
      target[f] = (fifo_head[67:65] == 3'(f));
    end
  end

  always_ff @(posedge clk) begin
    if (!open) begin
      beat_valid <= '0;
    end else if (fifo_pop) begin
      beat_valid <= target;
    end else if (taken) begin
      beat_valid <= '0;
    end
  end

  ddp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (advance && !fifo_empty),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_last <= fifo_head[64];
    beat_data <= fifo_head[63:0];
  end

endmodule

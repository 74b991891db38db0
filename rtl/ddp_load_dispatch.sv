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

  logic       abort_central;
  logic       open;
  logic [7:0] target;
  logic [7:0] ready_q;
  logic [7:0] closed;
  logic [7:0] free;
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
  // The resets reach the north band late through their wide nets, so they
  // close the bus from a local register, one cycle after the reset is seen.
  always_ff @(posedge clk) begin
    open <= rst_n && fabric_reset_n;
  end

  // follow the feeders' ready flags a cycle late
  // A beat leaves only for a feeder that will take it, so no ready returns
  // within the cycle. A late ready can only be stale high after a last beat,
  // which this side sent itself, so each feeder stays closed from its last
  // beat until its ready is seen low.
  always_ff @(posedge clk) begin
    if (!open) begin
      ready_q <= '0;
      closed <= '0;
    end else begin
      ready_q <= beat_ready;
      for (int f = 0; f < 8; f++) begin
        if (fifo_pop && target[f] && fifo_head[64]) begin
          closed[f] <= 1'b1;
        end else if (!ready_q[f]) begin
          closed[f] <= 1'b0;
        end
      end
    end
  end

  // space each feeder's beats by a cycle, for its integrator's two-cycle sum
  // The fabric port delivers a beat every second clk cycle at most, so this
  // costs no load rate.
  assign free = ready_q & ~closed & ~beat_valid;

  // route the head beat by its tag
  always_comb begin
    for (int f = 0; f < 8; f++) begin
      target[f] = (fifo_head[67:65] == 3'(f));
    end
  end

  // send the head to a free feeder, else hold it and the beats behind it
  assign fifo_pop = open && !fifo_empty && |(target & free);

  always_ff @(posedge clk) begin
    if (!open) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= fifo_pop ? target : 8'd0;
    end
  end

  ddp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_last <= fifo_head[64];
    beat_data <= fifo_head[63:0];
  end

endmodule

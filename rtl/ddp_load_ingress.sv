// Load ingress and skid buffer

module ddp_load_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        load_enable,

  input  logic        load_valid,
  output logic        load_ready,
  input  logic [2:0]  load_feeder,
  input  logic        load_last,
  input  logic [63:0] load_data,

  output logic        push,
  output logic [67:0] push_data,
  input  logic        full
);

  logic        enable_fclk;
  logic        ready;
  logic        accept;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        write_slot;
  logic        read_slot;
  logic [67:0] slots [2];

  // bring LOAD_ENABLE into fclk
  ddp_sync u_enable_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (load_enable),
    .sync_out (enable_fclk)
  );

  // Close the port straight from the synchronizer when the core reset is
  // seen. The ready register would follow one fclk edge too late.
  assign load_ready = ready && core_reset_n;

  // Move beats through the two slots with no reset term, so that none reaches
  // the clock gates. A beat taken or pushed in the cycle that a reset is first
  // seen is dropped by the count reset or by the flush of the read side.
  assign accept = load_valid && ready;
  assign push = (count != 2'd0) && !full;
  assign count_next = count + {1'b0, accept} - {1'b0, push};

  always_ff @(posedge clk) begin
    if (!rst_n || !core_reset_n) begin
      count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      if (accept) begin
        write_slot <= !write_slot;
      end
      if (push) begin
        read_slot <= !read_slot;
      end
      ready <= enable_fclk && (count_next != 2'd2);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : slot
    logic        slot_clk;
    logic [67:0] beat;

    ddp_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (write_slot == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      beat <= {load_feeder, load_last, load_data};
    end

    assign slots[i] = beat;
  end

  assign push_data = slots[read_slot];

  // catch a beat taken into a full buffer
  always_ff @(posedge clk) begin
    if (rst_n && core_reset_n) begin
      assert (!(accept && (count == 2'd2) && !push));
    end
  end

endmodule

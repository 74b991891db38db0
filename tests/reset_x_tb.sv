// Macro outputs after reset, four-state

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_CYCLES = 200;

  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b0;
  logic frst_n = 1'b0;
  logic checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  logic west_credit;
  logic east_valid;
  logic east_row;
  logic load_ready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [19:0] scan_out;
  logic [63:0] east_data;
  logic [31:0] ahb_hrdata;

  // Run the core clock at 1 GHz and the fabric clock at 500 MHz, out of phase
  always #0.5 clk = ~clk;
  initial begin
    #0.3;
    forever #1 fclk = ~fclk;
  end

  // Hold the functional inputs idle
  ddp u_macro (
    .clk           (clk),
    .fclk          (fclk),
    .rst_n         (rst_n),
    .frst_n        (frst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .west_valid    (1'b0),
    .west_row      (1'b0),
    .west_data     (64'd0),
    .west_credit   (west_credit),
    .east_valid    (east_valid),
    .east_row      (east_row),
    .east_data     (east_data),
    .east_credit   (1'b0),
    .load_valid    (1'b0),
    .load_feeder   (3'd0),
    .load_last     (1'b0),
    .load_data     (64'd0),
    .load_ready    (load_ready),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // Check the control outputs at every falling core edge
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({west_credit, east_valid, east_row, load_ready, ahb_hreadyout, ahb_hresp})) begin
        unknown++;
        if (unknown <= 10) begin
          $error("xprop: unknown control output at %0t: west_credit %b east_valid %b east_row %b load_ready %b ahb_hreadyout %b ahb_hresp %b",
                 $time, west_credit, east_valid, east_row, load_ready, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  // Hold both resets from power-up for the minimum length and more
  initial begin
    $display("xprop: both resets asserted from power-up");
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    $display("xprop: checking from %0t, %0d core cycles into reset", $time, SETTLE_CYCLES);
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    frst_n = 1'b1;
    $display("xprop: both resets released at %0t", $time);
    repeat (RUN_CYCLES) @(posedge clk);
    if (unknown != 0) begin
      $fatal(1, "xprop: FAIL %0d of %0d samples with an unknown control output", unknown, samples);
    end
    $display("xprop: PASS %0d samples, no unknown control output", samples);
    $finish;
  end

endmodule

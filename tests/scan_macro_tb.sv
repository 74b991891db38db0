// Macro scan shift bench

module scan_macro_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Shift both clocks at 100 MHz
  always #(PERIOD / 2) clk = ~clk;

  scan_shift_check #(
    .CHAINS  (SCAN_CHAINS),
    .LATENCY (SCAN_LATENCY),
    .INVERT  (SCAN_INVERT),
    .PERIOD  (PERIOD)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold the functional inputs still
  ddp u_macro (
    .clk           (clk),
    .fclk          (clk),
    .rst_n         (1'b1),
    .frst_n        (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .west_valid    (1'b0),
    .west_row      (1'b0),
    .west_data     (64'd0),
    .west_credit   (),
    .east_valid    (),
    .east_row      (),
    .east_data     (),
    .east_credit   (1'b0),
    .load_valid    (1'b0),
    .load_feeder   (3'd0),
    .load_last     (1'b0),
    .load_data     (64'd0),
    .load_ready    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    ()
  );

endmodule

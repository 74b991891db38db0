// Macro scan shift bench

module scan_macro_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"
  `include "scan_bench.svh"

  // Hold the functional inputs still, with both clocks shifting at 100 MHz;
  // the stream ports connect by name
  ddp u_macro (
    .clk           (clk),
    .fclk          (clk),
    .rst_n         (1'b1),
    .frst_n        (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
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
    .ahb_hrdata    (),
    .*
  );

endmodule

// Tile scan shift bench

module scan_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  // Shift at 100 MHz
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
  ddp_tile u_tile (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .west_valid     (1'b0),
    .west_row       (1'b0),
    .west_data      (64'd0),
    .west_credit    (),
    .east_valid     (),
    .east_row       (),
    .east_data      (),
    .east_credit    (1'b0),
    .request_valid  (),
    .request_index  (),
    .request_credit (2'd0),
    .reply_valid    (2'd0),
    .reply_data     (128'd0),
    .param_valid    (1'b0),
    .param_origin   (24'd0),
    .param_scale    (24'd0),
    .param_weight   (16'd0),
    .param_length   (10'd0),
    .param_last     (1'b0),
    .param_credit   (),
    .view_done      (),
    .row_error      ()
  );

endmodule

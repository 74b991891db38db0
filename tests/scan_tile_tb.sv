// Tile scan shift bench

module scan_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"
  `include "scan_bench.svh"

  // Hold the functional inputs still; the stream ports connect by name
  ddp_tile u_tile (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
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
    .row_error      (),
    .*
  );

endmodule

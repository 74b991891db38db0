// Chambal-DDP macro top

module ddp (
  input  logic        clk,
  input  logic        fclk,
  input  logic        rst_n,
  input  logic        frst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  input  logic        west_valid,
  input  logic        west_row,
  input  logic [63:0] west_data,
  output logic        west_credit,

  output logic        east_valid,
  output logic        east_row,
  output logic [63:0] east_data,
  input  logic        east_credit,

  input  logic        load_valid,
  input  logic [2:0]  load_feeder,
  input  logic        load_last,
  input  logic [63:0] load_data,
  output logic        load_ready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  // resets
  logic         core_reset_n;
  logic         fabric_reset_n;
  logic         core_reset_fclk_n;
  logic         fabric_reset_clk_n;
  logic [7:0]   tile_reset_n;
  logic [7:0]   feeder_reset_n;

  // register path
  logic         request;
  logic         request_write;
  logic [6:0]   request_address;
  logic [31:0]  request_write_data;
  logic         request_done;
  logic         command_valid;
  logic         command_write;
  logic [6:0]   command_address;
  logic [31:0]  command_write_data;
  logic         response_valid;
  logic [31:0]  response_data;
  logic         load_enable;
  logic [7:0]   reg_valid;
  logic [7:0]   reg_write;
  logic [23:0]  reg_index;
  logic [255:0] reg_write_data;
  logic [255:0] reg_read_data;

  // status from the columns
  logic [15:0]  table_state;
  logic [7:0]   load_done;
  logic [7:0]   load_lost;
  logic [7:0]   load_error;
  logic [7:0]   row_error;

  // load path
  logic         push;
  logic [67:0]  push_data;
  logic         fifo_full;
  logic         fifo_pop;
  logic [67:0]  fifo_head;
  logic         fifo_empty;
  logic [7:0]   beat_valid;
  logic [7:0]   beat_ready;
  logic         beat_last;
  logic [63:0]  beat_data;
  logic [7:0]   load_abort;

  // voxel stream between tiles
  logic [8:0]   stream_valid;
  logic [8:0]   stream_row;
  logic [63:0]  stream_data [9];
  logic [8:0]   stream_credit;

  // generate the resets
  ddp_reset_control u_reset_control (
    .clk                (clk),
    .fclk               (fclk),
    .rst_n              (rst_n),
    .frst_n             (frst_n),
    .test_mode          (test_mode),
    .core_reset_n       (core_reset_n),
    .fabric_reset_n     (fabric_reset_n),
    .core_reset_fclk_n  (core_reset_fclk_n),
    .fabric_reset_clk_n (fabric_reset_clk_n),
    .tile_reset_n       (tile_reset_n),
    .feeder_reset_n     (feeder_reset_n)
  );

  // serve register accesses
  ddp_ahb_slave u_ahb_slave (
    .clk                (fclk),
    .rst_n              (fabric_reset_n),
    .core_reset_n       (core_reset_fclk_n),
    .scan_en            (scan_en),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hreadyout          (ahb_hreadyout),
    .hresp              (ahb_hresp),
    .hrdata             (ahb_hrdata),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_done       (request_done),
    .response_data      (response_data)
  );

  ddp_reg_bridge u_reg_bridge (
    .fclk               (fclk),
    .fabric_reset_n     (fabric_reset_n),
    .core_reset_fclk_n  (core_reset_fclk_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_done       (request_done),
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .fabric_reset_clk_n (fabric_reset_clk_n),
    .scan_en            (scan_en),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .response_valid     (response_valid)
  );

  ddp_reg_file u_reg_file (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .fabric_reset_n     (fabric_reset_clk_n),
    .scan_en            (scan_en),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .response_valid     (response_valid),
    .response_data      (response_data),
    .load_enable        (load_enable),
    .table_state        (table_state),
    .load_done          (load_done),
    .load_lost          (load_lost),
    .load_error         (load_error),
    .row_error          (row_error),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_index          (reg_index),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data)
  );

  // carry detector loads
  ddp_load_ingress u_load_ingress (
    .clk          (fclk),
    .rst_n        (fabric_reset_n),
    .core_reset_n (core_reset_fclk_n),
    .scan_en      (scan_en),
    .load_enable  (load_enable),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_feeder  (load_feeder),
    .load_last    (load_last),
    .load_data    (load_data),
    .push         (push),
    .push_data    (push_data),
    .full         (fifo_full)
  );

  // Reset the pointers only with the core reset, which reaches both sides. A
  // fabric reset flushes the read side onto the write pointer instead, so no
  // Gray pointer jumps while the other side samples it.
  ddp_async_fifo #(
    .WIDTH (68),
    .DEPTH (4)
  ) u_load_fifo (
    .write_clk     (fclk),
    .write_reset_n (core_reset_fclk_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_data     (push_data),
    .full          (fifo_full),
    .read_clk      (clk),
    .read_reset_n  (core_reset_n),
    .read_flush    (!fabric_reset_clk_n),
    .pop           (fifo_pop),
    .head          (fifo_head),
    .empty         (fifo_empty)
  );

  ddp_load_dispatch u_load_dispatch (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .fabric_reset_n (fabric_reset_clk_n),
    .scan_en        (scan_en),
    .fifo_empty     (fifo_empty),
    .fifo_head      (fifo_head),
    .fifo_pop       (fifo_pop),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_last      (beat_last),
    .beat_data      (beat_data),
    .load_abort     (load_abort)
  );

  // join the stream ends to the pins
  assign stream_valid[0] = west_valid;
  assign stream_row[0] = west_row;
  assign stream_data[0] = west_data;
  assign west_credit = stream_credit[0];
  assign east_valid = stream_valid[8];
  assign east_row = stream_row[8];
  assign east_data = stream_data[8];
  assign stream_credit[8] = east_credit;

  // Tie off the top's scan outputs. Its chains are stitched after placement.
  assign scan_out[19:16] = 4'd0;

  // build the feeder and tile columns
  for (genvar f = 0; f < 8; f++) begin : column
    logic [1:0]   request_valid;
    logic [21:0]  request_index;
    logic [1:0]   request_credit;
    logic [1:0]   reply_valid;
    logic [127:0] reply_data;
    logic         param_valid;
    logic [23:0]  param_origin;
    logic [23:0]  param_scale;
    logic [15:0]  param_weight;
    logic [9:0]   param_length;
    logic         param_last;
    logic         param_credit;
    logic         view_done;

    ddp_feeder u_feeder (
      .clk            (clk),
      .rst_n          (feeder_reset_n[f]),
      .scan_en        (scan_en),
      .reg_valid      (reg_valid[f]),
      .reg_write      (reg_write[f]),
      .reg_index      (reg_index[3*f +: 3]),
      .reg_write_data (reg_write_data[32*f +: 32]),
      .reg_read_data  (reg_read_data[32*f +: 32]),
      .beat_valid     (beat_valid[f]),
      .beat_ready     (beat_ready[f]),
      .beat_last      (beat_last),
      .beat_data      (beat_data),
      .load_abort     (load_abort[f]),
      .table_state    (table_state[2*f +: 2]),
      .load_done      (load_done[f]),
      .load_lost      (load_lost[f]),
      .load_error     (load_error[f]),
      .request_valid  (request_valid),
      .request_index  (request_index),
      .request_credit (request_credit),
      .reply_valid    (reply_valid),
      .reply_data     (reply_data),
      .param_valid    (param_valid),
      .param_origin   (param_origin),
      .param_scale    (param_scale),
      .param_weight   (param_weight),
      .param_length   (param_length),
      .param_last     (param_last),
      .param_credit   (param_credit),
      .view_done      (view_done)
    );

    ddp_tile u_tile (
      .clk            (clk),
      .rst_n          (tile_reset_n[f]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[2*f +: 2]),
      .scan_out       (scan_out[2*f +: 2]),
      .west_valid     (stream_valid[f]),
      .west_row       (stream_row[f]),
      .west_data      (stream_data[f]),
      .west_credit    (stream_credit[f]),
      .east_valid     (stream_valid[f+1]),
      .east_row       (stream_row[f+1]),
      .east_data      (stream_data[f+1]),
      .east_credit    (stream_credit[f+1]),
      .request_valid  (request_valid),
      .request_index  (request_index),
      .request_credit (request_credit),
      .reply_valid    (reply_valid),
      .reply_data     (reply_data),
      .param_valid    (param_valid),
      .param_origin   (param_origin),
      .param_scale    (param_scale),
      .param_weight   (param_weight),
      .param_length   (param_length),
      .param_last     (param_last),
      .param_credit   (param_credit),
      .view_done      (view_done),
      .row_error      (row_error[f])
    );
  end

endmodule

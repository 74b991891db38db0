// Detector table feeder

module ddp_feeder
  import ddp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [2:0]   reg_index,
  input  logic [31:0]  reg_write_data,
  output logic [31:0]  reg_read_data,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic         beat_last,
  input  logic [63:0]  beat_data,
  input  logic         load_abort,
  output logic [1:0]   table_state,
  output logic         load_done,
  output logic         load_lost,
  output logic         load_error,
  input  logic [1:0]   request_valid,
  input  logic [21:0]  request_index,
  output logic [1:0]   request_credit,
  output logic [1:0]   reply_valid,
  output logic [127:0] reply_data,
  output logic         param_valid,
  output logic [23:0]  param_origin,
  output logic [23:0]  param_scale,
  output logic [15:0]  param_weight,
  output logic [9:0]   param_length,
  output logic         param_last,
  input  logic         param_credit,
  input  logic         view_done
);

  logic [10:0]      view_channels;
  logic [9:0]       view_rows;
  logic [23:0]      view_origin;
  logic [23:0]      view_denominator;
  logic [15:0]      view_weight;
  logic             odd_channels;
  logic [8:0]       last_word;
  logic [9:0]       row_length;
  logic [23:0]      origin_step;
  logic [23:0]      denominator_step;
  logic [15:0]      weight_step;
  logic [23:0]      scale_magnitude;
  logic             scale_negative;

  logic             view_done_q;
  logic             load_abort_q;
  logic             beat_valid_q;
  logic             beat_last_q;
  logic             beat_take;
  logic             load_start;
  logic             load_begin;
  logic             table_ready;

  logic             write_valid;
  logic [1:0]       write_port;
  logic             write_last;
  logic             write_error;
  logic [7:0]       write_address;
  logic [95:0]      write_data_a;
  logic [95:0]      write_data_b;

  logic [3:0]       stamp;
  logic [1:0]       grant;
  logic [1:0]       head_valid;
  logic [1:0]       head_bank;
  logic [1:0][7:0]  head_address;
  logic [1:0][1:0]  head_mode;
  logic [1:0][3:0]  stay_age;
  logic [1:0][3:0]  pop_age;
  logic             port1_older;
  logic [1:0]       arrived;
  logic [1:0]       waiting;

  logic [1:0]       sram_enable;
  logic [1:0]       sram_write;
  logic [1:0][7:0]  sram_address;
  logic [1:0][127:0] sram_write_data;
  logic [1:0][127:0] sram_read_data;

  // register the view
  ddp_feeder_view u_view (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_index        (reg_index),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (reg_read_data),
    .load_start       (load_start),
    .view_channels    (view_channels),
    .view_rows        (view_rows),
    .view_origin      (view_origin),
    .view_denominator (view_denominator),
    .view_weight      (view_weight),
    .odd_channels     (odd_channels),
    .last_word        (last_word),
    .row_length       (row_length),
    .origin_step      (origin_step),
    .denominator_step (denominator_step),
    .weight_step      (weight_step),
    .scale_magnitude  (scale_magnitude),
    .scale_negative   (scale_negative)
  );

  // register the load beat and the abort near the feeder
  // The dispatcher sends a beat only when this feeder will take it, so the
  // beat can spend a cycle here and no ready returns within the cycle. The
  // integrator captures the beat's data on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_done_q <= 1'b0;
      load_abort_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      view_done_q <= view_done;
      load_abort_q <= load_abort;
      beat_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_last_q <= beat_last;
  end

  // start the row generator a cycle after the load
  // The row values are first needed when the table is ready, several cycles
  // later, and the delay keeps the wide row loads off the load_start net.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_begin <= 1'b0;
    end else begin
      load_begin <= load_start;
    end
  end

  // track the table
  ddp_feeder_table u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid_q),
    .beat_last   (beat_last_q),
    .beat_ready  (beat_ready),
    .load_abort  (load_abort_q),
    .write_last  (write_last),
    .write_error (write_error),
    .view_done   (view_done_q),
    .beat_take   (beat_take),
    .load_start  (load_start),
    .table_ready (table_ready),
    .table_state (table_state),
    .load_done   (load_done),
    .load_lost   (load_lost),
    .load_error  (load_error)
  );

  // integrate the load
  ddp_feeder_integrator u_integrator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_arrive   (beat_valid),
    .beat_data     (beat_data),
    .beat_take     (beat_take),
    .load_start    (load_start),
    .beat_last     (beat_last_q),
    .load_abort    (load_abort_q),
    .view_channels (view_channels),
    .write_valid   (write_valid),
    .write_port    (write_port),
    .write_last    (write_last),
    .write_error   (write_error),
    .write_address (write_address),
    .write_data_a  (write_data_a),
    .write_data_b  (write_data_b)
  );

  // queue the requests of each port
  for (genvar i = 0; i < 2; i++) begin : g_port
    ddp_feeder_queue u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .request_valid  (request_valid[i]),
      .request_index  (request_index[11*i +: 11]),
      .odd_channels   (odd_channels),
      .last_word      (last_word),
      .stamp          (stamp),
      .grant          (grant[i]),
      .head_valid     (head_valid[i]),
      .head_bank      (head_bank[i]),
      .head_address   (head_address[i]),
      .head_mode      (head_mode[i]),
      .stay_age       (stay_age[i]),
      .pop_age        (pop_age[i]),
      .arrived        (arrived[i]),
      .waiting        (waiting[i]),
      .request_credit (request_credit[i])
    );
  end

  // arbitrate the banks
  ddp_feeder_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .table_loading   (table_state == 2'd1),
    .head_valid      (head_valid),
    .head_bank       (head_bank),
    .head_address    (head_address),
    .waiting         (waiting),
    .stay_age        (stay_age),
    .pop_age         (pop_age),
    .grant           (grant),
    .port1_older     (port1_older),
    .stamp           (stamp),
    .write_port      (write_port),
    .write_address   (write_address),
    .write_data_a    (write_data_a),
    .write_data_b    (write_data_b),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data)
  );

  // hold the table in two banks
  ddp_sram u_sram_a (
    .clk          (clk),
    .enable       (sram_enable[0]),
    .write_enable (sram_write[0]),
    .address      (sram_address[0]),
    .write_data   (sram_write_data[0]),
    .read_data    (sram_read_data[0])
  );

  ddp_sram u_sram_b (
    .clk          (clk),
    .enable       (sram_enable[1]),
    .write_enable (sram_write[1]),
    .address      (sram_address[1]),
    .write_data   (sram_write_data[1]),
    .read_data    (sram_read_data[1])
  );

  // format the replies
  ddp_feeder_reply u_reply (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .grant       (grant),
    .head_bank   (head_bank),
    .head_mode   (head_mode),
    .read_data_a (sram_read_data[0][95:0]),
    .read_data_b (sram_read_data[1][95:0]),
    .reply_valid (reply_valid),
    .reply_data  (reply_data)
  );

  // generate the rows
  ddp_feeder_rows u_rows (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .load_begin       (load_begin),
    .table_ready      (table_ready),
    .view_rows        (view_rows),
    .view_origin      (view_origin),
    .view_denominator (view_denominator),
    .view_weight      (view_weight),
    .row_length       (row_length),
    .origin_step      (origin_step),
    .denominator_step (denominator_step),
    .weight_step      (weight_step),
    .scale_magnitude  (scale_magnitude),
    .scale_negative   (scale_negative),
    .param_credit     (param_credit),
    .param_valid      (param_valid),
    .param_origin     (param_origin),
    .param_scale      (param_scale),
    .param_weight     (param_weight),
    .param_length     (param_length),
    .param_last       (param_last)
  );

  // judge the checks only after a reset
  logic reset_seen;

  ddp_reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_seen)
  );

  // check the uncontended read latency
  // A read is uncontended when its own queue is empty, no load is running and
  // the other head does not hold its bank with another word and priority
  // (older, or port 0 when equally old). Its reply must be in the reply
  // register READ_LATENCY - 2 cycles later, because the tile's request and
  // reply registers take the other two.
  localparam int FEEDER_LATENCY = READ_LATENCY - 2;

  logic [1:0] outranked;

  assign outranked[0] = port1_older;
  assign outranked[1] = !port1_older;

  for (genvar i = 0; i < 2; i++) begin : g_latency
    logic                      blocked;
    logic                      uncontended;
    logic [FEEDER_LATENCY-1:0] pending;

    assign blocked = head_valid[1-i] && head_bank[1-i] == head_bank[i] && head_address[1-i] != head_address[i] && outranked[i];
    assign uncontended = arrived[i] && !waiting[i] && !blocked && table_state != 2'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= '0;
      end else begin
        pending <= {pending[FEEDER_LATENCY-2:0], uncontended};
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen) begin
        assert (!pending[FEEDER_LATENCY-1] || reply_valid[i]);
      end
    end
  end

  // check that every beat finds the feeder ready, a cycle after the last
  // A beat that arrives during an abort is dropped with the load.
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (!(beat_valid_q && !beat_ready && !load_abort_q));
      assert (!(beat_valid && beat_valid_q));
    end
  end

  // check that loads never write a ready table, and the port copies
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (!(write_valid && table_ready));
      assert (write_port == {2{write_valid}});
    end
  end

endmodule

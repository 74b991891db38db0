// Feeder prefix-sum integrator

module ddp_feeder_integrator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_take,
  input  logic        load_start,
  input  logic        beat_last,
  input  logic [63:0] beat_data,
  input  logic        load_abort,
  input  logic [10:0] view_channels,
  output logic        write_valid,
  output logic        write_last,
  output logic        write_error,
  output logic [7:0]  write_address,
  output logic [95:0] write_data_a,
  output logic [95:0] write_data_b
);

  logic        beat_clk;
  logic        prefix_clk;
  logic        sum_clk;
  logic        beat_valid_q;
  logic        prefix_valid_q;

  logic [10:0] channels_now;
  logic [10:0] channels_left;
  logic [63:0] beat_samples;
  logic [3:0]  beat_keep;
  logic        beat_first;
  logic        beat_final;
  logic        beat_error;

  logic [17:0] sample [4];
  logic [17:0] pair_low;
  logic [17:0] pair_high;
  logic [17:0] prefix [4];
  logic        prefix_first;
  logic        prefix_final;
  logic        prefix_error;
  logic [25:0] base;
  logic [25:0] sum [5];
  logic        sum_final;

  // gate each stage on its valid input
  ddp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  ddp_clock_gate u_prefix_gate (
    .clk         (clk),
    .enable      (beat_valid_q),
    .test_enable (scan_en),
    .gated_clk   (prefix_clk)
  );

  ddp_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (prefix_valid_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // drop the writes in flight on an abort
  // load_abort lasts many cycles, so stopping the last stage is enough to
  // keep the aborted beats off the table, which reads may use once free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      prefix_valid_q <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      beat_valid_q <= beat_take;
      prefix_valid_q <= beat_valid_q;
      write_valid <= prefix_valid_q && !load_abort;
    end
  end

  // count the channels left and mark the samples at channels N and above
  assign channels_now = load_start ? view_channels : channels_left;

  always_ff @(posedge beat_clk) begin
    beat_samples <= beat_data;
    for (int i = 0; i < 4; i++) begin
      beat_keep[i] <= channels_now > 11'(i);
    end
    beat_first <= load_start;
    beat_final <= beat_last;
    beat_error <= beat_last && (channels_now == '0 || channels_now > 11'd4);
    channels_left <= (channels_now > 11'd4) ? channels_now - 11'd4 : '0;
  end

  // sum the kept samples within the beat
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sample[i] = beat_keep[i] ? {{2{beat_samples[16*i+15]}}, beat_samples[16*i +: 16]} : '0;
    end
  end

  assign pair_low = sample[0] + sample[1];
  assign pair_high = sample[2] + sample[3];

  always_ff @(posedge prefix_clk) begin
    prefix[0] <= sample[0];
    prefix[1] <= pair_low;
    prefix[2] <= pair_low + sample[2];
    prefix[3] <= pair_low + pair_high;
    prefix_first <= beat_first;
    prefix_final <= beat_final;
    prefix_error <= beat_error;
  end

  // add the running sum
  // A table's sums stay within plus or minus 2^25, so they are added in 26
  // bits and sign-extended for the table.
  assign base = prefix_first ? '0 : sum[4];

  always_ff @(posedge sum_clk) begin
    sum[0] <= base;
    for (int i = 0; i < 4; i++) begin
      sum[i+1] <= base + {{8{prefix[i][17]}}, prefix[i]};
    end
    write_address <= prefix_first ? '0 : write_address + 8'd1;
    sum_final <= prefix_final;
    write_error <= prefix_error;
  end

  assign write_last = write_valid && sum_final;
  assign write_data_a = {{6{sum[2][25]}}, sum[2], {6{sum[1][25]}}, sum[1], {6{sum[0][25]}}, sum[0]};
  assign write_data_b = {{6{sum[4][25]}}, sum[4], {6{sum[3][25]}}, sum[3], {6{sum[2][25]}}, sum[2]};

endmodule

// Feeder prefix-sum integrator

module ddp_feeder_integrator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_arrive,
  input  logic [63:0] beat_data,
  input  logic        beat_take,
  input  logic        load_start,
  input  logic        beat_last,
  input  logic        load_abort,
  input  logic [10:0] view_channels,
  output logic        write_valid,
  output logic [1:0]  write_port,
  output logic        write_last,
  output logic        write_error,
  output logic [7:0]  write_address,
  output logic [95:0] write_data_a,
  output logic [95:0] write_data_b
);

  logic        arrive_clk;
  logic        pair_clk;
  logic        prefix_clk;
  logic        low_clk;
  logic        high_clk;
  logic        pair_valid;
  logic        prefix_valid;
  logic        high_valid;

  logic [63:0] beat_samples;
  logic [10:0] channels_left;
  logic [3:0]  keep;
  logic [3:0]  keep_first;
  logic [3:0]  keep_rest;
  logic [10:0] left_first;
  logic [10:0] left_rest;
  logic        short_first;
  logic        short_rest;

  logic [17:0] sample [4];
  logic [15:0] single_low;
  logic [15:0] single_high;
  logic [16:0] pair_low;
  logic [16:0] pair_high;
  logic [3:0]  pair_keep;
  logic        pair_first;
  logic        pair_final;
  logic        pair_error;

  logic [17:0] whole [4];
  logic [17:0] kept [4];
  logic [17:0] prefix [4];
  logic        prefix_final;
  logic        prefix_error;

  logic        clear;
  logic [12:0] sum_low [5];
  logic [12:0] sum_high [5];
  logic [3:0]  carry;
  logic [25:0] sum [5];
  logic [25:0] table_sum [5];
  logic        sum_final;

  // capture the beat as it arrives
  ddp_clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      (beat_arrive),
    .test_enable (scan_en),
    .gated_clk   (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    beat_samples <= beat_data;
  end

  // gate the later stages on their valid inputs
  ddp_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  ddp_clock_gate u_prefix_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (prefix_clk)
  );

  ddp_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (prefix_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  ddp_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  // drop the writes in flight on an abort
  // load_abort lasts many cycles, so stopping the last stage is enough to
  // keep the aborted beats off the table, which reads may use once free.
  // Each bank port gets its own copy of write_valid, which keeps that wide
  // net off the half cycle to the SRAM inputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      prefix_valid <= 1'b0;
      high_valid <= 1'b0;
      write_valid <= 1'b0;
      write_port <= '0;
    end else begin
      pair_valid <= beat_take;
      prefix_valid <= pair_valid;
      high_valid <= prefix_valid;
      write_valid <= high_valid && !load_abort;
      write_port <= {2{high_valid && !load_abort}};
    end
  end

  // count the channels left and mark the samples below N
  // Both outcomes of a load start are formed from settled registers, and
  // the late load_start only picks one.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      keep_first[i] = view_channels > 11'(i);
      keep_rest[i] = channels_left > 11'(i);
    end
  end

  assign left_first = (view_channels > 11'd4) ? view_channels - 11'd4 : '0;
  assign left_rest = (channels_left > 11'd4) ? channels_left - 11'd4 : '0;
  assign short_first = view_channels == '0 || view_channels > 11'd4;
  assign short_rest = channels_left == '0 || channels_left > 11'd4;
  assign keep = load_start ? keep_first : keep_rest;

  // sum the samples in pairs
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sample[i] = {{2{beat_samples[16*i+15]}}, beat_samples[16*i +: 16]};
    end
  end

  always_ff @(posedge pair_clk) begin
    single_low <= beat_samples[15:0];
    single_high <= beat_samples[47:32];
    pair_low <= 17'(sample[0] + sample[1]);
    pair_high <= 17'(sample[2] + sample[3]);
    pair_keep <= keep;
    pair_first <= load_start;
    pair_final <= beat_last;
    pair_error <= beat_last && (load_start ? short_first : short_rest);
    channels_left <= load_start ? left_first : left_rest;
  end

  // sum the samples within the beat
  // The sums are formed from every sample and the kept ones are chosen
  // afterwards. The samples kept are always the first ones of the beat.
  assign whole[0] = {{2{single_low[15]}}, single_low};
  assign whole[1] = {pair_low[16], pair_low};
  assign whole[2] = {pair_low[16], pair_low} + {{2{single_high[15]}}, single_high};
  assign whole[3] = {pair_low[16], pair_low} + {pair_high[16], pair_high};

  always_comb begin
    kept[0] = pair_keep[0] ? whole[0] : '0;
    for (int i = 1; i < 4; i++) begin
      kept[i] = pair_keep[i] ? whole[i] : kept[i-1];
    end
  end

  always_ff @(posedge prefix_clk) begin
    for (int i = 0; i < 4; i++) begin
      prefix[i] <= kept[i];
    end
    prefix_final <= pair_final;
    prefix_error <= pair_error;
  end

  // clear the running sum ahead of a load's first beat
  // The stage is idle then, but for a trailing beat of an aborted load,
  // which the clear overrides. Clearing early keeps the load start off the
  // adders.
  assign clear = pair_valid && pair_first;

  // add the running sum, the lower 13 bits first
  // A table's sums stay within plus or minus 2^25, so they are added in 26
  // bits and sign-extended for the table. The upper half follows a cycle
  // later with the carries, which is safe because a feeder gets a beat at
  // most every second cycle, so prefix holds for both halves.
  always_ff @(posedge low_clk) begin
    if (clear) begin
      for (int i = 0; i < 5; i++) begin
        sum_low[i] <= '0;
      end
      write_address <= '1;
    end else begin
      sum_low[0] <= sum_low[4];
      for (int i = 0; i < 4; i++) begin
        {carry[i], sum_low[i+1]} <= {1'b0, sum_low[4]} + {1'b0, prefix[i][12:0]};
      end
      write_address <= write_address + 8'd1;
    end
    sum_final <= prefix_final;
    write_error <= prefix_error;
  end

  always_ff @(posedge high_clk) begin
    if (clear) begin
      for (int i = 0; i < 5; i++) begin
        sum_high[i] <= '0;
      end
    end else begin
      sum_high[0] <= sum_high[4];
      for (int i = 0; i < 4; i++) begin
        sum_high[i+1] <= sum_high[4] + {{8{prefix[i][17]}}, prefix[i][17:13]} + 13'(carry[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      sum[i] = {sum_high[i], sum_low[i]};
    end
  end

  assign write_last = write_valid && sum_final;

  // launch the table words on the falling edge
  // These registers drive the data pins of both SRAMs, which share P[4j+2],
  // and follow the sums in every cycle because the sums hold from their
  // upper step until the write.
  always_ff @(negedge clk) begin
    for (int i = 0; i < 5; i++) begin
      table_sum[i] <= sum[i];
    end
  end

  assign write_data_a = {{6{table_sum[2][25]}}, table_sum[2], {6{table_sum[1][25]}}, table_sum[1], {6{table_sum[0][25]}}, table_sum[0]};
  assign write_data_b = {{6{table_sum[4][25]}}, table_sum[4], {6{table_sum[3][25]}}, table_sum[3], {6{table_sum[2][25]}}, table_sum[2]};

endmodule

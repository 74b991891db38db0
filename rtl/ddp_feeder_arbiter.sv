// Feeder bank arbiter

module ddp_feeder_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              table_loading,
  input  logic [1:0]        head_valid,
  input  logic [1:0]        head_bank,
  input  logic [1:0][7:0]   head_address,
  input  logic [1:0]        waiting,
  input  logic [1:0][3:0]   stay_age,
  input  logic [1:0][3:0]   pop_age,
  output logic [1:0]        grant,
  output logic              port1_older,
  output logic [3:0]        stamp,
  input  logic [1:0]        write_port,
  input  logic [7:0]        write_address,
  input  logic [95:0]       write_data_a,
  input  logic [95:0]       write_data_b,
  output logic [1:0]        sram_enable,
  output logic [1:0]        sram_write,
  output logic [1:0][7:0]   sram_address,
  output logic [1:0][127:0] sram_write_data
);

  logic            queued_order;
  logic [3:0]      order_choice;
  logic [1:0]      pop;
  logic            conflict;
  logic [1:0]      ready;
  logic [1:0][1:0] on_bank;
  logic [1:0]      read;
  logic [1:0][7:0] read_address;
  logic [1:0]      read_q;
  logic [1:0][7:0] read_address_q;

  // stamp each cycle
  // A request issues at most eleven cycles after it arrives, because every
  // cycle the oldest waiting request issues and at most twelve wait. Stamps
  // and ages therefore fit four bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 4'd1;
    end
  end

  // order the two heads, port 0 first between equals
  // A head fresh from the request register is one cycle old and younger than
  // any queued head, so only two queued heads need their ages compared, and
  // that compare is registered a cycle ahead.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      order_choice[c] = (c[1] ? pop_age[1] : stay_age[1]) > (c[0] ? pop_age[0] : stay_age[0]);
    end
  end

  assign pop = grant & waiting;

  always_ff @(posedge clk) begin
    queued_order <= order_choice[pop];
  end

  assign port1_older = waiting[1] && (!waiting[0] || queued_order);

  // hold reads while a load writes the table
  // A legal stream never reads then. A faulty one (beats past the length of
  // the last row) can, and its reads wait for the new table instead of
  // meeting the load's writes.
  assign ready = table_loading ? 2'b00 : head_valid;

  // serve one word a bank, the older head first
  assign conflict = &ready && head_bank[0] == head_bank[1] && head_address[0] != head_address[1];
  assign grant[0] = ready[0] && !(conflict && port1_older);
  assign grant[1] = ready[1] && !(conflict && !port1_older);

  // choose the read of each bank, the first head on it
  // A merged read has the same address on both heads.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 2; i++) begin
        on_bank[b][i] = head_valid[i] && head_bank[i] == 1'(b);
      end
      read[b] = !table_loading && |on_bank[b];
      if (on_bank[b][0] && !(on_bank[b][1] && port1_older)) begin
        read_address[b] = head_address[0];
      end else begin
        read_address[b] = head_address[1];
      end
    end
  end

  // register the reads, which spends the spare cycle of the latency bound
  // The falling edge that launches the SRAM inputs then follows a register,
  // not the arbiter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
  end

  // drive the bank ports, the integrator writes in place of reads
  // Writes skip the register, because their data are launched from the
  // integrator in step with write_port. No read is in the register then,
  // because reads stop while the table loads.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sram_address[b] = write_port[b] ? write_address : read_address_q[b];
      sram_enable[b] = write_port[b] || read_q[b];
      sram_write[b] = write_port[b];
    end
  end

  assign sram_write_data[0] = {32'd0, write_data_a};
  assign sram_write_data[1] = {32'd0, write_data_b};

  // judge the checks only after a reset
  logic reset_seen;

  ddp_reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_seen)
  );

  // check that reads and writes never share a bank
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (!(|write_port && |read_q));
    end
  end

endmodule

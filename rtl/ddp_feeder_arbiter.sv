// Feeder bank arbiter

module ddp_feeder_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              table_loading,
  input  logic [1:0]        head_valid,
  input  logic [1:0]        head_bank,
  input  logic [1:0][7:0]   head_address,
  input  logic [1:0][8:0]   near_word,
  input  logic [1:0][8:0]   far_word,
  input  logic [1:0]        far,
  input  logic [1:0]        waiting,
  input  logic [1:0][3:0]   stay_age,
  input  logic [1:0][3:0]   pop_age,
  output logic [1:0]        grant,
  output logic              port1_older,
  output logic [3:0]        stamp,
  input  logic              write_valid,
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
  logic [1:0][8:0] word;
  logic [1:0]      on_bank;
  logic            port0_first;
  logic [1:0][3:0] choice_read;
  logic [1:0][3:0][7:0] choice_address;
  logic [1:0]      read;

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

  // prepare each bank port for every outcome of the compares with N
  // The address follows the bank and the order alone, not the word compare,
  // because a merged read has the same address on both ports. Writes take
  // the port ahead of the choice.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 2; i++) begin
          word[i] = c[i] ? far_word[i] : near_word[i];
          on_bank[i] = ready[i] && word[i][0] == 1'(b);
        end
        port0_first = on_bank[0] && !(on_bank[1] && port1_older);
        choice_read[b][c] = |on_bank;
        if (write_valid) begin
          choice_address[b][c] = write_address;
        end else if (port0_first) begin
          choice_address[b][c] = word[0][8:1];
        end else begin
          choice_address[b][c] = word[1][8:1];
        end
      end
    end
  end

  // drive the bank ports, the integrator writes in place of reads
  // The choice is made with two selects rather than an index, so that equal
  // choices stay known in simulation while an idle request index is unknown.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read[b] = far[1] ? (far[0] ? choice_read[b][3] : choice_read[b][2])
                       : (far[0] ? choice_read[b][1] : choice_read[b][0]);
      sram_address[b] = far[1] ? (far[0] ? choice_address[b][3] : choice_address[b][2])
                               : (far[0] ? choice_address[b][1] : choice_address[b][0]);
      sram_enable[b] = write_valid || read[b];
      sram_write[b] = write_valid;
    end
  end

  assign sram_write_data[0] = {32'd0, write_data_a};
  assign sram_write_data[1] = {32'd0, write_data_b};

  // judge the checks only after a reset
  // The reset pipeline starts unknown in simulation, so the checks wait until
  // rst_n has loaded the mark. A random start passes for a reset only if this
  // register happens to hold the mark, one chance in 65,536. It feeds only
  // the checks.
  localparam logic [15:0] RESET_MARK = 16'hC3A5;

  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_mark <= RESET_MARK;
    end
  end

  // check that reads and writes never share a bank
  always_ff @(posedge clk) begin
    if (rst_n && reset_mark == RESET_MARK) begin
      assert (!(write_valid && |read));
    end
  end

endmodule

// Feeder request queue

module ddp_feeder_queue
  import ddp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic [10:0] request_index,
  input  logic        odd_channels,
  input  logic [8:0]  last_word,
  input  logic [3:0]  stamp,
  input  logic        grant,
  output logic        head_valid,
  output logic        head_bank,
  output logic [7:0]  head_address,
  output logic [1:0]  head_mode,
  output logic [8:0]  near_word,
  output logic [8:0]  far_word,
  output logic        far,
  output logic [3:0]  stay_age,
  output logic [3:0]  pop_age,
  output logic        arrived,
  output logic        waiting,
  output logic        request_credit
);

  // The request register holds the youngest request, so the queue behind it
  // needs one entry less than the tile has credits.
  localparam int ENTRIES = REQUEST_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int ENTRY_BITS = 15;

  logic                    valid_q;
  logic [10:0]             index_q;
  logic [3:0]              stamp_q;
  logic                    hold;
  logic                    request_clk;
  logic                    beyond;
  logic [8:0]              word;
  logic [1:0]              mode;
  logic [ENTRY_BITS-1:0]   entry;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] queued;
  logic [ENTRIES-1:0]      entry_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [ENTRIES-1:0]      read_select;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic [ENTRY_BITS-1:0]   oldest;
  logic [ENTRY_BITS-1:0]   second;
  logic [3:0]              stay_stamp;
  logic [3:0]              pop_stamp;
  logic                    empty;
  logic                    full;
  logic                    push;
  logic                    pop;

  // advance the write pointer around the ring
  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(ENTRIES - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign full = count == COUNT_BITS'(ENTRIES);

  // queue the request register unless it issues at once
  // With the queue full and no issue, all credits are out, so the register
  // holds its request and no new one can arrive.
  assign pop = grant && !empty;
  assign hold = valid_q && full && !grant;
  assign push = valid_q && !(grant && empty) && !hold;

  // register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      request_credit <= 1'b0;
    end else begin
      valid_q <= request_valid || hold;
      request_credit <= grant;
    end
  end

  ddp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    index_q <= request_index;
    stamp_q <= stamp;
  end

  // map the index to a word and a slot choice
  // Indexes at or past N read the last word, the one that holds P[N], and
  // return that slot twice (mode 2 for slot 1, mode 3 for slot 2). An index
  // past the last word is always beyond, one in it only when it is N itself.
  assign far = index_q[10:1] > {1'b0, last_word};
  assign beyond = far || (index_q[10:1] == {1'b0, last_word} && index_q[0] && odd_channels);
  assign word = beyond ? last_word : index_q[9:1];
  assign mode = beyond ? {1'b1, !odd_channels} : {1'b0, index_q[0]};
  assign entry = {stamp_q, mode, word};

  // store the waiting requests
  // The read side keeps a one-hot pointer and its own empty flag, because
  // the head feeds the half-cycle path to the SRAM inputs.
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= ENTRIES'(1);
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      count <= count_next;
      empty <= count_next == '0;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    ddp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= entry;
    end

    assign queued[e] = stored;
  end

  // offer the oldest request
  always_comb begin
    oldest = '0;
    second = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      oldest |= read_select[e] ? queued[e] : '0;
      second |= read_select[(e + ENTRIES - 1) % ENTRIES] ? queued[e] : '0;
    end
  end

  assign head_valid = valid_q || !empty;
  assign {head_mode, head_address, head_bank} = empty ? entry[10:0] : oldest[10:0];

  // offer both word choices of a fresh request
  // The compare settles late, so the arbiter prepares the bank ports for
  // either outcome and lets far pick one. A queued head offers its own word
  // as both choices.
  assign near_word = empty ? index_q[9:1] : oldest[8:0];
  assign far_word = empty ? last_word : oldest[8:0];
  assign arrived = valid_q;
  assign waiting = !empty;

  // find the age of the next queued head, with and without a pop
  // The arbiter needs the order of two queued heads early in the cycle, so
  // it registers that order a cycle ahead from both choices of each queue.
  assign stay_stamp = empty ? stamp_q : oldest[14:11];
  assign pop_stamp = (count > COUNT_BITS'(1)) ? second[14:11] : stamp_q;
  assign stay_age = stamp + 4'd1 - stay_stamp;
  assign pop_age = stamp + 4'd1 - pop_stamp;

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

  // check the credit limit
  always_ff @(posedge clk) begin
    if (rst_n && reset_mark == RESET_MARK) begin
      assert (!(hold && request_valid));
    end
  end

endmodule

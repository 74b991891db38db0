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
  localparam int ENTRY_BITS = 15;

  logic                    valid_q;
  logic [3:0]              stamp_q;
  logic                    hold;
  logic                    request_clk;
  logic                    far;
  logic                    beyond;
  logic [8:0]              word;
  logic [1:0]              mode;
  logic [8:0]              word_q;
  logic [1:0]              mode_q;
  logic [ENTRY_BITS-1:0]   entry;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] queued;
  logic [ENTRIES-1:0]      entry_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [ENTRIES-1:0]      read_select;
  logic [ENTRIES-1:0]      filled;
  logic [ENTRIES-1:0]      filled_next;
  logic [ENTRY_BITS-1:0]   oldest;
  logic [ENTRY_BITS-1:0]   second;
  logic                    head_clk;
  logic [10:0]             head_q;
  logic [3:0]              stay_stamp;
  logic [3:0]              pop_stamp;
  logic                    empty;
  logic                    head_empty;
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

  assign empty = !filled[0];
  assign full = filled[ENTRIES-1];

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

  // map the index to a word and a slot choice
  // Indexes at or past N read the last word, the one that holds P[N], and
  // return that slot twice (mode 2 for slot 1, mode 3 for slot 2). An index
  // past the last word is always beyond, one in it only when it is N itself.
  // The compare is made ahead of the request register, so that the arbiter
  // starts from a settled word.
  assign far = request_index[10:1] > {1'b0, last_word};
  assign beyond = far || (request_index[10:1] == {1'b0, last_word} && request_index[0] && odd_channels);
  assign word = beyond ? last_word : request_index[9:1];
  assign mode = beyond ? {1'b1, !odd_channels} : {1'b0, request_index[0]};

  always_ff @(posedge request_clk) begin
    word_q <= word;
    mode_q <= mode;
    stamp_q <= stamp;
  end

  assign entry = {stamp_q, mode_q, word_q};

  // store the waiting requests
  // The read side keeps a one-hot pointer and the fill level is a
  // thermometer code, so that a push or pop only shifts them.
  always_comb begin
    filled_next = filled;
    if (push && !pop) begin
      filled_next = {filled[ENTRIES-2:0], 1'b1};
    end else if (pop && !push) begin
      filled_next = {1'b0, filled[ENTRIES-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= ENTRIES'(1);
      filled <= '0;
      head_empty <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      filled <= filled_next;
      head_empty <= !filled_next[0];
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

  // keep a copy of the next oldest request
  // The arbiter reads the queued head from this register instead of through
  // the read select, chosen by a copy of the empty flag that drives nothing
  // else.
  ddp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop || empty),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= (pop && filled[1]) ? second[10:0] : entry[10:0];
  end

  assign head_valid = valid_q || !empty;
  assign {head_mode, head_address, head_bank} = head_empty ? entry[10:0] : head_q;
  assign arrived = valid_q;
  assign waiting = !empty;

  // find the age of the next queued head, with and without a pop
  // The arbiter needs the order of two queued heads early in the cycle, so
  // it registers that order a cycle ahead from both choices of each queue.
  assign stay_stamp = empty ? stamp_q : oldest[14:11];
  assign pop_stamp = filled[1] ? second[14:11] : stamp_q;
  assign stay_age = stamp + 4'd1 - stay_stamp;
  assign pop_age = stamp + 4'd1 - pop_stamp;

  // judge the checks only after a reset
  logic reset_seen;

  ddp_reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_seen)
  );

  // check the credit limit and the head copy
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (!(hold && request_valid));
      assert (empty || head_q == oldest[10:0]);
    end
  end

endmodule

// Synchronous FIFO

module ddp_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // advance a pointer around the ring
  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // Read entry 0 for a pointer past the last entry, which no run from reset
  // reaches. The head is then defined in every state, so the netlist can be
  // proved equal to this RTL without a reset sequence.
  if (DEPTH == (1 << POINTER_BITS)) begin : g_whole_range
    assign head = entries[read_pointer];
  end else begin : g_part_range
    assign head = (read_pointer < POINTER_BITS'(DEPTH)) ? entries[read_pointer] : entries[0];
  end
  assign empty = (count == '0);
  assign full = (count == ($clog2(DEPTH+1))'(DEPTH));

  // judge the checks only after a reset
  logic reset_seen;

  ddp_reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_seen)
  );

  // catch overflow and underflow
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (!(push && full && !pop));
      assert (!(pop && empty));
    end
  end

endmodule

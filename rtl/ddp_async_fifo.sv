// Asynchronous FIFO with Gray pointers

module ddp_async_fifo #(
  parameter int WIDTH = 68,
  parameter int DEPTH = 4
) (
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             read_flush,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_read;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_write;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_next;

  // convert Gray code to binary
  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // advance the write pointer
  assign write_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // store the words
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    ddp_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (push && (write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entries[i] = word;
  end

  // compare with the read pointer
  ddp_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_sync (
    .clk      (write_clk),
    .rst_n    (1'b1),
    .async_in (read_gray),
    .sync_out (read_gray_write)
  );

  assign full = (write_gray == {~read_gray_write[POINTER_BITS-1:POINTER_BITS-2], read_gray_write[POINTER_BITS-3:0]});

  // compare with the write pointer
  ddp_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk      (read_clk),
    .rst_n    (1'b1),
    .async_in (write_gray),
    .sync_out (write_gray_read)
  );

  assign empty = (read_gray == write_gray_read);

  // Move the read pointer onto the write pointer during a flush. The write
  // side stops pushing in a fabric reset, so the copied pointer settles long
  // before the reset ends.
  assign read_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_flush) begin
      read_pointer <= gray_to_binary(write_gray_read);
      read_gray <= write_gray_read;
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  assign head = entries[read_pointer[ADDRESS_BITS-1:0]];

  // catch overflow and underflow
  always_ff @(posedge write_clk) begin
    if (write_reset_n) begin
      assert (!(push && full));
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_reset_n && !read_flush) begin
      assert (!(pop && empty));
    end
  end

endmodule

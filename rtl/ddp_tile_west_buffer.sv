// Tile west buffer

module ddp_tile_west_buffer
  import ddp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        west_valid,
  input  logic        west_row,
  input  logic [63:0] west_data,
  output logic        west_credit,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_row,
  output logic [63:0] head_data
);

  localparam int DELAY_BITS = $clog2(GRANT_DELAY + 1);
  localparam int OWED_BITS = $clog2(WEST_DEPTH + 1);

  logic                        input_valid;
  logic                        input_row;
  logic [63:0]                 input_data;
  logic                        empty;
  logic [DELAY_BITS-1:0]       delay;
  logic                        granting;
  logic [OWED_BITS-1:0]        owed;
  logic                        send;

  // register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_row <= west_row;
    input_data <= west_data;
  end

  // queue the beats
  ddp_fifo #(
    .WIDTH (65),
    .DEPTH (WEST_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (input_valid),
    .push_data ({input_row, input_data}),
    .pop       (pop),
    .head      ({head_row, head_data}),
    .empty     (empty),
    .full      (),
    .count     ()
  );

  assign head_valid = !empty;

  // count off the grant delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (!granting) begin
      delay <= delay + 1'b1;
    end
  end

  assign granting = (delay == DELAY_BITS'(GRANT_DELAY));

  // Start owing the whole buffer at reset and add one credit per pop. A pop
  // in a cycle with credits still owed keeps the balance, so none is lost.
  assign send = granting && ((owed != '0) || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= OWED_BITS'(WEST_DEPTH);
    end else begin
      owed <= owed + OWED_BITS'(pop) - OWED_BITS'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_credit <= 1'b0;
    end else begin
      west_credit <= send;
    end
  end

endmodule

// Reset mark for checks

module ddp_reset_seen (
  input  logic clk,
  input  logic rst_n,
  output logic seen
);

  // Load the mark in reset
  // A reset that arrives through a pipeline starts unknown in simulation, so
  // checks wait until rst_n has loaded the mark. A random start passes for a
  // reset only if the register happens to hold the mark, one chance in 65,536.
  // It feeds only checks.
  localparam logic [15:0] MARK = 16'hC3A5;

  logic [15:0] mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark <= MARK;
    end
  end

  assign seen = rst_n && mark == MARK;

endmodule

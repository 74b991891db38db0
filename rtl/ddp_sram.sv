// Table SRAM wrapper

module ddp_sram #(
  parameter int WRITTEN_BITS = 128
) (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic                    enable_q;
  logic                    write_enable_q;
  logic [7:0]              address_q;
  logic [WRITTEN_BITS-1:0] write_data_q;

  // The macro needs 50 ps of hold on every input. Launching the inputs on the
  // falling edge gives it half a cycle of hold without buffers.
  always_ff @(negedge clk) begin
    enable_q <= enable;
    write_enable_q <= write_enable;
    address_q <= address;
    write_data_q <= write_data[WRITTEN_BITS-1:0];
  end

  // Bits from WRITTEN_BITS up are written as zeros, from ties rather than
  // flops, because their data never changes.
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_enable_q),
    .addr_in (address_q),
    .wd_in   (128'(write_data_q)),
    .rd_out  (read_data)
  );

endmodule

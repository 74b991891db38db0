// Table SRAM wrapper

module ddp_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic       enable_q;
  logic       write_enable_q;
  logic [7:0] address_q;

  // The macro needs 50 ps of hold on every input. Launching the inputs on the
  // falling edge gives it half a cycle of hold without buffers. The write
  // data must come from falling-edge registers of the caller, which can then
  // share them between banks.
  always_ff @(negedge clk) begin
    enable_q <= enable;
    write_enable_q <= write_enable;
    address_q <= address;
  end

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_enable_q),
    .addr_in (address_q),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

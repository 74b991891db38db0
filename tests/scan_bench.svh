// Shared part of the scan shift benches, included in the bench module after
// scan_chains.svh: the shift clock, the pattern checker, and the voxel stream
// ports that both levels have, held still and connected by name.

localparam realtime PERIOD = 10.0;

logic clk = 1'b0;
logic [SCAN_CHAINS-1:0] scan_in;
logic [SCAN_CHAINS-1:0] scan_out;

// Shift at 100 MHz
always #(PERIOD / 2) clk = ~clk;

scan_shift_check #(
  .CHAINS  (SCAN_CHAINS),
  .LATENCY (SCAN_LATENCY),
  .INVERT  (SCAN_INVERT),
  .PERIOD  (PERIOD)
) u_check (
  .clk      (clk),
  .scan_in  (scan_in),
  .scan_out (scan_out)
);

// Voxel stream ports
logic        west_valid = 1'b0;
logic        west_row = 1'b0;
logic [63:0] west_data = 64'd0;
logic        west_credit;
logic        east_valid;
logic        east_row;
logic [63:0] east_data;
logic        east_credit = 1'b0;

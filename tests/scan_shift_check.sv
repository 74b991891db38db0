// Scan shift pattern and check

module scan_shift_check #(
  parameter int CHAINS = 1,
  parameter int LATENCY [CHAINS] = '{default: 1},
  parameter bit INVERT [CHAINS] = '{default: 0},
  parameter int EXTRA = 64,
  parameter int SEED = 1,
  parameter realtime PERIOD = 10.0
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LONGEST = max_latency();
  localparam int CYCLES = LONGEST + EXTRA;

  logic [CHAINS-1:0] sent [CYCLES];
  int cycle;
  int checked;
  int wrong [CHAINS];
  int seed;

  function automatic int max_latency();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LATENCY[chain] > longest) begin
        longest = LATENCY[chain];
      end
    end
    return longest;
  endfunction

  initial begin
    seed = SEED;
    scan_in = '0;
    cycle = 0;
    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
    end
    $display("scan: shifting %0d cycles through %0d chains, longest %0d", CYCLES, CHAINS, LONGEST);
  end

  // Drive a quarter period after the rising edge
  always @(posedge clk) begin
    #(PERIOD / 4);
    if (cycle < CYCLES) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = 1'($urandom(seed));
        seed = seed + 1;
      end
      scan_in = sent[cycle];
    end
  end

  // Sample three quarters of a period after it
  always @(posedge clk) begin
    #(PERIOD * 3 / 4);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= LATENCY[chain]) begin
        checked++;
        if (scan_out[chain] !== (sent[cycle - LATENCY[chain]][chain] ^ INVERT[chain])) begin
          wrong[chain]++;
          if (wrong[chain] <= 3) begin
            $display("scan: chain %0d cycle %0d got %b, expected %b", chain, cycle, scan_out[chain],
                     sent[cycle - LATENCY[chain]][chain] ^ INVERT[chain]);
          end
        end
      end
    end
    cycle++;
    if (cycle % 1000 == 0) begin
      $display("scan: %0d of %0d cycles", cycle, CYCLES);
    end
    if (cycle == CYCLES) begin
      report();
    end
  end

  // Report each chain
  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0) begin
        $display("scan: FAIL chain %0d, %0d wrong bits of %0d", chain, wrong[chain], CYCLES - LATENCY[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan: FAIL %0d of %0d chains", failed, CHAINS);
    end
    $display("scan: PASS %0d chains, %0d bits checked", CHAINS, checked);
    $finish;
  endtask

endmodule

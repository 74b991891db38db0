// Feeder reply formatter

module ddp_feeder_reply (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      grant,
  input  logic [1:0]      head_bank,
  input  logic [1:0][1:0] head_mode,
  input  logic [95:0]     read_data_a,
  input  logic [95:0]     read_data_b,
  output logic [1:0]      reply_valid,
  output logic [127:0]    reply_data
);

  logic [1:0]      issue_valid;
  logic [1:0]      issue_bank;
  logic [1:0][1:0] issue_mode;
  logic [1:0]      tag_valid;
  logic [1:0]      tag_bank;
  logic [1:0][1:0] tag_mode;
  logic [1:0]      reply_clk;
  logic [1:0][95:0] word;
  logic [1:0][31:0] low;
  logic [1:0][31:0] high;

  // follow each read through the bank register to the bank output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
      tag_valid <= '0;
      reply_valid <= '0;
    end else begin
      issue_valid <= grant;
      tag_valid <= issue_valid;
      reply_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank <= head_bank;
    issue_mode <= head_mode;
    tag_bank <= issue_bank;
    tag_mode <= issue_mode;
  end

  // select the pair of each port
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      word[i] = tag_bank[i] ? read_data_b : read_data_a;
      case (tag_mode[i])
        2'd0: low[i] = word[i][31:0];
        2'd3: low[i] = word[i][95:64];
        default: low[i] = word[i][63:32];
      endcase
      high[i] = tag_mode[i][0] ? word[i][95:64] : word[i][63:32];
    end
  end

  // register the replies
  for (genvar i = 0; i < 2; i++) begin : g_port
    ddp_clock_gate u_reply_gate (
      .clk         (clk),
      .enable      (tag_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (reply_clk[i])
    );

    logic [63:0] pair;

    always_ff @(posedge reply_clk[i]) begin
      pair <= {high[i], low[i]};
    end

    assign reply_data[64*i +: 64] = pair;
  end

endmodule

// Feeder view registers

module ddp_feeder_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [2:0]  reg_index,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  input  logic        load_start,
  output logic [10:0] view_channels,
  output logic [9:0]  view_rows,
  output logic [23:0] view_origin,
  output logic [23:0] view_denominator,
  output logic [15:0] view_weight,
  output logic        odd_channels,
  output logic [8:0]  last_word,
  output logic [9:0]  row_length,
  output logic [23:0] origin_step,
  output logic [23:0] denominator_step,
  output logic [15:0] weight_step,
  output logic [23:0] scale_magnitude,
  output logic        scale_negative
);

  localparam logic [2:0] CHANNELS = 3'd0;
  localparam logic [2:0] GEOMETRY = 3'd1;
  localparam logic [2:0] ORIGIN0 = 3'd2;
  localparam logic [2:0] ORIGIN_STEP = 3'd3;
  localparam logic [2:0] SCALE_NUM = 3'd4;
  localparam logic [2:0] DENOM0 = 3'd5;
  localparam logic [2:0] DENOM_STEP = 3'd6;
  localparam logic [2:0] WEIGHT = 3'd7;

  logic [7:0]  write_select;
  logic [7:0]  view_clk;
  logic        read_clk;
  logic        working_clk;
  logic [9:0]  view_length;
  logic [23:0] view_origin_step;
  logic [23:0] view_scale;
  logic [23:0] view_denominator_step;
  logic [15:0] view_weight_step;
  logic [31:0] read_value;

  // gate each view register on its own writes
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_select[i] = (reg_valid && reg_write && reg_index == 3'(i)) || !rst_n;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_view_gate
    ddp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (view_clk[i])
    );
  end

  // hold the view registers
  always_ff @(posedge view_clk[CHANNELS]) begin
    if (!rst_n) begin
      view_channels <= '0;
    end else begin
      view_channels <= reg_write_data[10:0];
    end
  end

  always_ff @(posedge view_clk[GEOMETRY]) begin
    if (!rst_n) begin
      view_rows <= '0;
      view_length <= '0;
    end else begin
      view_rows <= reg_write_data[9:0];
      view_length <= reg_write_data[25:16];
    end
  end

  always_ff @(posedge view_clk[ORIGIN0]) begin
    if (!rst_n) begin
      view_origin <= '0;
    end else begin
      view_origin <= reg_write_data[23:0];
    end
  end

  always_ff @(posedge view_clk[ORIGIN_STEP]) begin
    if (!rst_n) begin
      view_origin_step <= '0;
    end else begin
      view_origin_step <= reg_write_data[23:0];
    end
  end

  always_ff @(posedge view_clk[SCALE_NUM]) begin
    if (!rst_n) begin
      view_scale <= '0;
    end else begin
      view_scale <= reg_write_data[23:0];
    end
  end

  always_ff @(posedge view_clk[DENOM0]) begin
    if (!rst_n) begin
      view_denominator <= '0;
    end else begin
      view_denominator <= reg_write_data[23:0];
    end
  end

  always_ff @(posedge view_clk[DENOM_STEP]) begin
    if (!rst_n) begin
      view_denominator_step <= '0;
    end else begin
      view_denominator_step <= reg_write_data[23:0];
    end
  end

  always_ff @(posedge view_clk[WEIGHT]) begin
    if (!rst_n) begin
      view_weight <= '0;
      view_weight_step <= '0;
    end else begin
      view_weight <= reg_write_data[15:0];
      view_weight_step <= reg_write_data[31:16];
    end
  end

  // select the field for a read
  always_comb begin
    read_value = '0;
    case (reg_index)
      CHANNELS: read_value[10:0] = view_channels;
      GEOMETRY: begin
        read_value[9:0] = view_rows;
        read_value[25:16] = view_length;
      end
      ORIGIN0: read_value[23:0] = view_origin;
      ORIGIN_STEP: read_value[23:0] = view_origin_step;
      SCALE_NUM: read_value[23:0] = view_scale;
      DENOM0: read_value[23:0] = view_denominator;
      DENOM_STEP: read_value[23:0] = view_denominator_step;
      default: begin
        read_value[15:0] = view_weight;
        read_value[31:16] = view_weight_step;
      end
    endcase
  end

  // register the read data
  ddp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reg_valid && !reg_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_read_data <= read_value;
  end

  // copy to the working registers when a load starts
  ddp_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (load_start),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk) begin
    odd_channels <= view_channels[0];
    last_word <= 9'((view_channels - 11'd1) >> 1);
    row_length <= view_length;
    origin_step <= view_origin_step;
    denominator_step <= view_denominator_step;
    weight_step <= view_weight_step;
    scale_negative <= view_scale[23];
    scale_magnitude <= view_scale[23] ? -view_scale : view_scale;
  end

endmodule

// Register file and feeder register bus

module ddp_reg_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fabric_reset_n,
  input  logic         scan_en,

  input  logic         command_valid,
  input  logic         command_write,
  input  logic [6:0]   command_address,
  input  logic [31:0]  command_write_data,
  output logic         response_valid,
  output logic [31:0]  response_data,

  output logic         load_enable,
  input  logic [15:0]  table_state,
  input  logic [7:0]   load_done,
  input  logic [7:0]   load_lost,
  input  logic [7:0]   load_error,
  input  logic [7:0]   row_error,

  output logic [7:0]   reg_valid,
  output logic [7:0]   reg_write,
  output logic [23:0]  reg_index,
  output logic [255:0] reg_write_data,
  input  logic [255:0] reg_read_data
);

  localparam logic [31:0] IDENTIFIER = 32'h4444_5001;

  logic        global_access;
  logic        feeder_access;
  logic [2:0]  register_index;
  logic        write_control;
  logic        write_flags;
  logic [23:0] flag_events;
  logic [7:0]  done_events;
  logic [23:0] flags;
  logic [23:0] flag_clear;
  logic [7:0]  load_count [8];
  logic [31:0] global_read_mux;
  logic [31:0] global_read_data;
  logic [7:0]  bus_valid;
  logic        bus_write;
  logic [2:0]  bus_index;
  logic [31:0] bus_write_data;
  logic [3:0]  stage_valid;
  logic [3:0]  stage_global;
  logic [7:0]  read_select;
  logic [31:0] half_read_data [2];
  logic        global_clk;
  logic        bus_clk;
  logic        response_clk;

  // decode the command
  assign global_access = command_valid && !command_address[6];
  assign feeder_access = command_valid && command_address[6];
  assign register_index = command_address[2:0];
  assign write_control = global_access && command_write && (register_index == 3'd1);
  assign write_flags = global_access && command_write && (register_index == 3'd3);

  // register the status events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_events <= '0;
      done_events <= '0;
    end else begin
      flag_events <= {row_error, load_error, load_lost};
      done_events <= load_done;
    end
  end

  // write LOAD_ENABLE
  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_reset_n) begin
      load_enable <= 1'b0;
    end else if (write_control) begin
      load_enable <= command_write_data[0];
    end
  end

  // let events beat the clearing write
  assign flag_clear = write_flags ? command_write_data[23:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_events;
    end
  end

  // count completed loads
  for (genvar f = 0; f < 8; f++) begin : count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_count[f] <= '0;
      end else if (done_events[f]) begin
        load_count[f] <= load_count[f] + 8'd1;
      end
    end
  end

  // Select a global register. Indexes 6 and 7 are answered with ERROR on the
  // fabric side and never arrive, so LOAD_COUNT_HI takes the default.
  always_comb begin
    case (register_index)
      3'd0: global_read_mux = IDENTIFIER;
      3'd1: global_read_mux = {31'd0, load_enable};
      3'd2: global_read_mux = {16'd0, table_state};
      3'd3: global_read_mux = {8'd0, flags};
      3'd4: global_read_mux = {load_count[3], load_count[2], load_count[1], load_count[0]};
      default: global_read_mux = {load_count[7], load_count[6], load_count[5], load_count[4]};
    endcase
  end

  ddp_clock_gate u_global_gate (
    .clk         (clk),
    .enable      (global_access),
    .test_enable (scan_en),
    .gated_clk   (global_clk)
  );

  always_ff @(posedge global_clk) begin
    global_read_data <= global_read_mux;
  end

  // drive the central bus stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      for (int f = 0; f < 8; f++) begin
        bus_valid[f] <= feeder_access && (command_address[5:3] == 3'(f));
      end
    end
  end

  ddp_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (feeder_access),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_write <= command_write;
    bus_index <= command_address[2:0];
    bus_write_data <= command_write_data;
  end

  // Give every feeder its own copy of the bus. The feeders span about 700 um,
  // so the central stage only drives wire and each copy drives one read mux.
  for (genvar f = 0; f < 8; f++) begin : feeder
    logic        copy_clk;
    logic        copy_valid;
    logic        copy_write;
    logic [2:0]  copy_index;
    logic [31:0] copy_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy_valid <= 1'b0;
      end else begin
        copy_valid <= bus_valid[f];
      end
    end

    ddp_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (bus_valid[f]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_write <= bus_write;
      copy_index <= bus_index;
      copy_data <= bus_write_data;
    end

    assign reg_valid[f] = copy_valid;
    assign reg_write[f] = copy_write;
    assign reg_index[3*f +: 3] = copy_index;
    assign reg_write_data[32*f +: 32] = copy_data;
  end

  // track the access down the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      response_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], command_valid};
      response_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    stage_global <= {stage_global[2:0], !command_address[6]};
    read_select <= reg_valid;
  end

  // collect the read data of each half of the row
  for (genvar h = 0; h < 2; h++) begin : half
    logic        half_clk;
    logic [31:0] selected;
    logic [31:0] held;

    always_comb begin
      selected = '0;
      for (int f = 4 * h; f < 4 * h + 4; f++) begin
        selected = selected | (reg_read_data[32*f +: 32] & {32{read_select[f]}});
      end
    end

    ddp_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (stage_valid[2]),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      held <= selected;
    end

    assign half_read_data[h] = held;
  end

  // hold the response for the fabric side
  ddp_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= stage_global[3] ? global_read_data : (half_read_data[0] | half_read_data[1]);
  end

endmodule

// AHB-Lite register slave

module ddp_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        request,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [31:0] request_write_data,
  input  logic        request_done,
  input  logic [31:0] response_data
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  logic   address_phase;
  logic   mapped;
  logic   access_ok;
  logic   capture_address;
  logic   capture_data;
  logic   capture_read;
  logic   address_clk;
  logic   data_clk;
  logic   read_clk;

  // decode the address phase
  assign address_phase = hsel && htrans[1] && hready;
  assign mapped = (haddr[11:8] == 4'h1) || ((haddr[11:8] == 4'h0) && (haddr[7:2] <= 6'd5));
  assign access_ok = (hsize == 3'd2) && (haddr[1:0] == 2'b00) && mapped && core_reset_n;

  // sequence the data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        LAUNCH: begin
          if (!core_reset_n) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_reset_n) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (request_done) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        default: begin
          if (address_phase && access_ok) begin
            state <= LAUNCH;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else if (address_phase) begin
            state <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  // launch the crossing after the write data phase
  assign request = (state == LAUNCH) && core_reset_n;

  // Hold the access while it crosses. The clock gate enables carry no reset
  // term, so the synchronized resets reach only state registers.
  assign capture_address = hreadyout && address_phase;
  assign capture_data = (state == LAUNCH);

  ddp_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (capture_address),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    request_write <= hwrite;
    request_address <= haddr[8:2];
  end

  ddp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture_data),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_write_data <= hwdata;
  end

  // capture read data with the acknowledge
  assign capture_read = (state == WAIT) && request_done;

  ddp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    hrdata <= response_data;
  end

  // check the response rules
  error_two_cycles: assert property (
    @(posedge clk) disable iff (!rst_n)
    (hresp && !hreadyout) |=> (hresp && hreadyout)
  );

  error_starts_low: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(hresp && !hreadyout) |=> !(hresp && hreadyout)
  );

  idle_zero_wait: assert property (
    @(posedge clk) disable iff (!rst_n)
    (hready && !(hsel && htrans[1])) |=> (hreadyout && !hresp)
  );

endmodule

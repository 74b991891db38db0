// Feeder table control

module ddp_feeder_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       beat_valid,
  input  logic       beat_last,
  output logic       beat_ready,
  input  logic       load_abort,
  input  logic       write_last,
  input  logic       write_error,
  input  logic       view_done,
  output logic       beat_take,
  output logic       load_start,
  output logic       table_ready,
  output logic [1:0] table_state,
  output logic       load_done,
  output logic       load_lost,
  output logic       load_error
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] READY = 2'd2;

  logic [1:0] state_next;
  logic       closed;
  logic       closed_next;
  logic       finish;
  logic       abort;

  // take a beat
  assign beat_take = beat_valid && beat_ready && !load_abort;
  assign load_start = beat_take && table_state == FREE;

  assign abort = load_abort && table_state == LOADING;
  assign finish = table_state == LOADING && closed && write_last && !load_abort;

  // step the table state
  // The load stays loading after beat_last (closed) until its last words are
  // written, and an abort in that time still loses it.
  always_comb begin
    state_next = table_state;
    closed_next = closed;
    case (table_state)
      FREE: begin
        if (beat_take) begin
          state_next = LOADING;
          closed_next = beat_last;
        end
      end
      LOADING: begin
        if (abort) begin
          state_next = FREE;
        end else if (finish) begin
          state_next = READY;
        end else if (beat_take && beat_last) begin
          closed_next = 1'b1;
        end
      end
      default: begin
        if (view_done) begin
          state_next = FREE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_state <= FREE;
      closed <= 1'b0;
      beat_ready <= 1'b0;
      load_done <= 1'b0;
      load_lost <= 1'b0;
      load_error <= 1'b0;
    end else begin
      table_state <= state_next;
      closed <= closed_next;
      beat_ready <= !load_abort && (state_next == FREE || (state_next == LOADING && !closed_next));
      load_done <= finish;
      load_lost <= abort;
      load_error <= finish && write_error;
    end
  end

  assign table_ready = table_state == READY;

endmodule

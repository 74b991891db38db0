// Chambal-DDP macro testbench

module ddp_tb;

  import ddp_pkg::*;
  import ddp_tb_pkg::*;

  // register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h004;
  localparam bit [11:0] ADDR_TABLE_STATE = 12'h008;
  localparam bit [11:0] ADDR_FLAGS = 12'h00C;
  localparam bit [11:0] ADDR_LOAD_COUNT_LO = 12'h010;
  localparam bit [11:0] ADDR_LOAD_COUNT_HI = 12'h014;
  localparam bit [31:0] ID_VALUE = 32'h4444_5001;

  // field masks of the view registers, in register order
  localparam bit [31:0] VIEW_MASK [8] = '{32'h0000_07FF, 32'h03FF_03FF, 32'h00FF_FFFF, 32'h00FF_FFFF,
                                          32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF};

  // AHB transfer types
  localparam bit [1:0] HTRANS_IDLE = 2'd0;
  localparam bit [1:0] HTRANS_BUSY = 2'd1;
  localparam bit [1:0] HTRANS_NONSEQ = 2'd2;
  localparam bit [1:0] HTRANS_SEQ = 2'd3;

  // The core reset reaches the tiles through two synchronizer edges and three pipeline
  // stages, so the grant may start up to this many cycles later than GRANT_DELAY.
  localparam int GRANT_SLACK = 8;

  localparam int STALL_CYCLES = 20000;
  localparam real RESET_NS = 16.0;

  // input sum kinds
  localparam int INPUT_RANDOM = 0;
  localparam int INPUT_LIMITS = 1;

  typedef struct packed {
    int unsigned slice;
    int unsigned row_number;
    int unsigned beat_number;
    logic        row;
    logic [63:0] data;
  } beat_t;

  typedef struct packed {
    logic [2:0]  feeder;
    logic        last;
    logic [63:0] data;
  } load_beat_t;

  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] address;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit        foreign;
  } ahb_request_t;

  typedef struct {
    bit        done;
    bit        error;
    bit [31:0] rdata;
    int        waits;
    longint    address_edge;
    longint    done_edge;
  } ahb_response_t;

  typedef struct {
    bit [31:0]     value;
    ahb_response_t response;
  } ahb_record_t;

  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  real watchdog_ns = 400000.0;
  bit test_started = 1'b0;
  bit test_done = 1'b0;

  // clocks
  real clk_period = 1.0;
  real fclk_period = 2.0;
  logic clk = 1'b0;
  logic fclk = 1'b0;
  longint cycle = 0;
  longint fcycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  initial begin
    #(0.37ns);
    forever begin
      #(fclk_period / 2.0 * 1ns);
      fclk = ~fclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge fclk) begin
    fcycle <= fcycle + 1;
  end

  // macro pins
  logic rst_n = 1'b0;
  logic frst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic west_valid = 1'b0;
  logic west_row = 1'b0;
  logic [63:0] west_data = '0;
  logic west_credit;
  logic east_valid;
  logic east_row;
  logic [63:0] east_data;
  logic east_credit = 1'b0;
  logic load_valid = 1'b0;
  logic [2:0] load_feeder = '0;
  logic load_last = 1'b0;
  logic [63:0] load_data = '0;
  logic load_ready;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // A second slave on the bus can stretch a data phase that is not addressed to the macro.
  logic foreign_wait = 1'b0;
  assign ahb_hready = ahb_hreadyout & ~foreign_wait;

  ddp dut (.*);

  // report helpers
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns: %s", $realtime / 1ns, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime / 1ns, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // host reset behind its own synchronizer
  logic [1:0] host_sync = '0;
  logic host_reset_n;

  always @(posedge fclk or negedge frst_n) begin
    if (!frst_n) begin
      host_sync <= '0;
    end else begin
      host_sync <= {host_sync[0], 1'b1};
    end
  end

  assign host_reset_n = host_sync[1];

  // Neighbour resets follow rst_n, as abutted macros share it, except in the skew test.
  logic sender_reset_n = 1'b0;
  logic receiver_reset_n = 1'b0;
  bit skew_mode = 1'b0;
  bit checks_on = 1'b0;

  always @(rst_n) begin
    if (!skew_mode) begin
      sender_reset_n = rst_n;
      receiver_reset_n = rst_n;
    end
  end

  // west sender
  beat_t west_queue [$];
  int sender_credits = 0;
  int sender_credit_total = 0;
  int sender_gap_percent = 0;
  bit sender_hold = 1'b0;
  int sender_allow = -1;
  int unsigned west_slice = 0;
  longint west_beats = 0;
  longint slice_first [int unsigned];
  longint slice_last [int unsigned];
  longint slice_first_east [int unsigned];
  longint slice_beats [int unsigned];

  // send and arrival cycles of the beats of one slice
  bit timing_on = 1'b0;
  int unsigned timing_slice = 0;
  longint timing_sent [$];
  bit timing_marked [$];
  longint timing_arrived [$];

  always @(posedge clk) begin : west_sender
    int credits;
    beat_t beat;
    if (!sender_reset_n) begin
      if (checks_on && rst_n === 1'b1 && west_credit === 1'b1) begin
        fail("west credit pulse arrived while the west sender was still in reset");
      end
      sender_credits = 0;
      sender_credit_total = 0;
      west_valid <= 1'b0;
      west_row <= 1'b0;
    end else begin
      credits = sender_credits;
      if (west_credit === 1'b1) begin
        credits++;
        sender_credit_total++;
      end
      if (west_valid) begin
        west_beats++;
        if (!slice_first.exists(west_slice)) begin
          slice_first[west_slice] = cycle;
        end
      end
      if (checks_on && credits > WEST_DEPTH) begin
        fail($sformatf("west sender holds %0d credits, more than WEST_DEPTH", credits));
      end
      if (credits > 0 && west_queue.size() > 0 && !sender_hold && sender_allow != 0
          && $urandom_range(99) >= sender_gap_percent) begin
        beat = west_queue.pop_front();
        if (sender_allow > 0) begin
          sender_allow--;
        end
        west_valid <= 1'b1;
        west_row <= beat.row;
        west_data <= beat.data;
        west_slice = beat.slice;
        credits--;
        if (timing_on && beat.slice == timing_slice) begin
          timing_sent.push_back(cycle);
          timing_marked.push_back(beat.row);
        end
      end else begin
        west_valid <= 1'b0;
        west_row <= 1'b0;
      end
      sender_credits = credits;
    end
  end

  // east receiver and checker
  beat_t expect_queue [$];
  int receiver_buffer = 0;
  int receiver_pending = 0;
  int receiver_age = 0;
  int receiver_grant_delay = GRANT_DELAY + 5;
  int macro_credits = 0;
  int drain_percent = 100;
  bit drain_hold = 1'b0;
  longint east_beats = 0;
  longint beat_mismatches = 0;

  always @(posedge clk) begin : east_receiver
    beat_t expected;
    if (!receiver_reset_n) begin
      if (checks_on && rst_n === 1'b1 && east_valid === 1'b1) begin
        fail("east beat sent while the east receiver was in reset");
      end
      receiver_buffer = 0;
      receiver_pending = 0;
      receiver_age = 0;
      macro_credits = 0;
      east_credit <= 1'b0;
    end else begin
      receiver_age++;
      if (east_valid === 1'b1) begin
        if (macro_credits <= 0) begin
          fail("east beat sent without a credit");
        end
        macro_credits--;
        receiver_buffer++;
        east_beats++;
        if (expect_queue.size() == 0) begin
          fail($sformatf("unexpected east beat, data %h row %b", east_data, east_row));
        end else begin
          expected = expect_queue.pop_front();
          if (!slice_first_east.exists(expected.slice)) begin
            slice_first_east[expected.slice] = cycle;
          end
          slice_last[expected.slice] = cycle;
          if (timing_on && expected.slice == timing_slice) begin
            timing_arrived.push_back(cycle);
          end
          if (slice_beats.exists(expected.slice)) begin
            slice_beats[expected.slice]++;
          end else begin
            slice_beats[expected.slice] = 1;
          end
          if (east_row !== expected.row || east_data !== expected.data) begin
            beat_mismatches++;
            fail($sformatf("slice %0d row %0d beat %0d: east %b %h %h, expected %b %h %h",
                           expected.slice, expected.row_number, expected.beat_number,
                           east_row, east_data[63:32], east_data[31:0],
                           expected.row, expected.data[63:32], expected.data[31:0]));
          end
        end
      end else if (checks_on && rst_n === 1'b1 && east_valid !== 1'b0) begin
        fail("east_valid unknown");
      end
      if (east_credit) begin
        macro_credits++;
      end
      if (receiver_age == receiver_grant_delay) begin
        receiver_pending += WEST_DEPTH;
      end
      if (receiver_buffer > 0 && !drain_hold && $urandom_range(99) < drain_percent) begin
        receiver_buffer--;
        receiver_pending++;
      end
      if (receiver_pending > 0) begin
        east_credit <= 1'b1;
        receiver_pending--;
      end else begin
        east_credit <= 1'b0;
      end
    end
  end

  // credit grant and quiet ports during core reset
  int grant_latency = -1;
  int since_release = 0;
  int grant_pulses = 0;
  int grant_first = 0;
  int core_reset_cycles = 0;
  longint west_beats_since_release = 0;

  always @(posedge clk) begin : grant_monitor
    if (!rst_n) begin
      core_reset_cycles++;
      since_release = 0;
      grant_pulses = 0;
      west_beats_since_release = 0;
      if (checks_on && core_reset_cycles > 8) begin
        if (west_credit !== 1'b0) begin
          fail("west_credit not low while the core is in reset");
        end
        if (east_valid !== 1'b0) begin
          fail("east_valid not low while the core is in reset");
        end
      end
    end else begin
      core_reset_cycles = 0;
      since_release++;
      if (west_valid === 1'b1) begin
        west_beats_since_release++;
      end
      if (west_credit === 1'b1 && grant_pulses < WEST_DEPTH) begin
        if (grant_pulses == 0) begin
          grant_first = since_release;
          if (grant_latency != since_release) begin
            note($sformatf("first west credit %0d cycles after rst_n rose", since_release));
          end
          grant_latency = since_release;
          if (checks_on && (since_release < GRANT_DELAY || since_release > GRANT_DELAY + GRANT_SLACK)) begin
            fail($sformatf("credit grant starts %0d cycles after reset, expected %0d to %0d",
                           since_release, GRANT_DELAY, GRANT_DELAY + GRANT_SLACK));
          end
        end else if (since_release != grant_first + grant_pulses) begin
          fail("credit grant pulses are not on consecutive cycles");
        end
        grant_pulses++;
      end else if (checks_on && west_credit === 1'b1 && west_beats_since_release == 0) begin
        fail("more than WEST_DEPTH credits granted after reset");
      end else if (checks_on && west_credit !== 1'b0 && west_credit !== 1'b1) begin
        fail("west_credit unknown");
      end
    end
  end

  // load driver and load port check
  load_beat_t load_queue [$];
  load_beat_t load_current;
  bit load_presenting = 1'b0;
  bit load_hold = 1'b0;
  bit load_cancel = 1'b0;
  int load_gap_percent = 0;
  int load_beats_accepted = 0;
  bit load_enable_belief = 1'b0;
  int load_close_countdown = 0;
  int core_reset_fedges = 0;
  int fabric_reset_fedges = 0;

  always @(posedge fclk) begin : load_driver
    bit accepted;
    accepted = load_presenting && load_valid === 1'b1 && load_ready === 1'b1;
    if (checks_on && load_ready === 1'b1 && !load_enable_belief) begin
      fail("load_ready high while LOAD_ENABLE is clear or a reset is active");
    end
    if (accepted) begin
      load_beats_accepted++;
      load_presenting = 1'b0;
    end

    // close the port two edges into either reset
    core_reset_fedges = rst_n ? 0 : core_reset_fedges + 1;
    fabric_reset_fedges = frst_n ? 0 : fabric_reset_fedges + 1;
    if (core_reset_fedges >= 2 || fabric_reset_fedges >= 2) begin
      load_enable_belief = 1'b0;
    end
    if (load_close_countdown > 0) begin
      load_close_countdown--;
      if (load_close_countdown == 0) begin
        load_enable_belief = 1'b0;
      end
    end

    if (!host_reset_n || load_cancel) begin
      load_presenting = 1'b0;
      load_cancel = 1'b0;
    end
    if (!host_reset_n) begin
      load_queue.delete();
    end
    if (!load_presenting && host_reset_n && !load_hold && load_queue.size() > 0
        && $urandom_range(99) >= load_gap_percent) begin
      load_current = load_queue.pop_front();
      load_presenting = 1'b1;
    end
    load_valid <= load_presenting;
    load_feeder <= load_current.feeder;
    load_last <= load_current.last;
    load_data <= load_current.data;
  end

  // AHB-Lite master
  bit ahb_busy = 1'b0;
  int ahb_ticket_next = 0;
  int ahb_ticket_serving = 0;

  // take the bus in arrival order, so a background loop cannot starve a test
  task automatic ahb_acquire();
    int ticket;
    ticket = ahb_ticket_next;
    ahb_ticket_next++;
    while (ahb_ticket_serving != ticket) begin
      @(ahb_ticket_serving);
    end
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_busy = 1'b0;
    ahb_ticket_serving++;
  endtask

  task automatic ahb_drive(ahb_request_t request);
    ahb_hsel <= request.sel;
    ahb_htrans <= request.trans;
    ahb_hwrite <= request.write;
    ahb_haddr <= request.address;
    ahb_hsize <= request.size;
  endtask

  task automatic ahb_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
  endtask

  function automatic bit is_access(ahb_request_t request);
    return request.sel && request.trans[1] && !request.foreign;
  endfunction

  ahb_request_t ahb_job_requests [$];
  ahb_response_t ahb_job_responses [$];
  bit ahb_job_pending = 1'b0;
  bit single_write;
  bit [11:0] single_address;
  bit [31:0] single_wdata;
  bit [2:0] single_size;
  bit single_pending = 1'b0;

  // hand a sequence to the master process and wait for its responses
  task automatic ahb_run(input ahb_request_t requests [$], output ahb_response_t responses [$]);
    ahb_acquire();
    ahb_job_requests = requests;
    ahb_job_pending = 1'b1;
    wait (!ahb_job_pending);
    responses = ahb_job_responses;
    ahb_release();
  endtask

  // AHB outputs sampled at the fclk edge, before any register of the macro updates
  bit sampled_ready = 1'b1;
  bit sampled_resp = 1'b0;
  bit sampled_readyout = 1'b1;
  bit [31:0] sampled_rdata = '0;
  bit sampled_host = 1'b0;
  longint sampled_edge = 0;
  realtime fclk_edge_time = 0;

  always @(posedge fclk) begin : ahb_sampler
    sampled_ready = (ahb_hready === 1'b1);
    sampled_resp = (ahb_hresp === 1'b1);
    sampled_readyout = (ahb_hreadyout === 1'b1);
    sampled_rdata = ahb_hrdata;
    sampled_host = host_reset_n;
    sampled_edge = fcycle;
    fclk_edge_time = $realtime;
  end

  // The master drives 0.1 ns after the edge, because a process resumed by the edge
  // could otherwise update the bus before every register of the macro has sampled it.
  task automatic ahb_step();
    @(posedge fclk);
    #(0.1ns);
  endtask

  task automatic ahb_execute();
    ahb_request_t requests [$];
    ahb_response_t responses [$];
    int next;
    int address;
    int data;
    int waits;
    int foreign_cycles;
    bit error_first;
    ahb_response_t blank;
    requests = ahb_job_requests;
    blank = '{default: 0};
    responses = {};
    foreach (requests[i]) begin
      responses.push_back(blank);
    end
    while (!host_reset_n) begin
      ahb_step();
    end
    if ($realtime - fclk_edge_time < 0.1ns) begin
      #(0.1ns);
    end
    ahb_drive(requests[0]);
    address = 0;
    next = 1;
    data = -1;
    waits = 0;
    error_first = 1'b0;
    foreign_cycles = 0;
    forever begin
      ahb_step();
      if (!sampled_host) begin
        ahb_idle();
        foreign_wait <= 1'b0;
        break;
      end
      if (sampled_ready) begin
        if (data >= 0) begin
          responses[data].done = 1'b1;
          responses[data].error = sampled_resp;
          responses[data].rdata = sampled_rdata;
          responses[data].waits = waits;
          responses[data].done_edge = sampled_edge;
          if (sampled_resp && !error_first) begin
            fail($sformatf("one-cycle ERROR response at address %h", requests[data].address));
          end
          if (!sampled_resp && error_first) begin
            fail($sformatf("ERROR response ended with OKAY at address %h", requests[data].address));
          end
          if (!is_access(requests[data]) && (sampled_resp || (waits > 0 && !requests[data].foreign))) begin
            fail($sformatf("IDLE, BUSY or unselected transfer got waits %0d or ERROR", waits));
          end
        end
        data = address;
        address = -1;
        waits = 0;
        error_first = 1'b0;
        if (data >= 0) begin
          responses[data].address_edge = sampled_edge;
          ahb_hwdata <= requests[data].wdata;
          foreign_wait <= requests[data].foreign;
          foreign_cycles = 0;
        end else begin
          foreign_wait <= 1'b0;
        end
        if (next < requests.size()) begin
          ahb_drive(requests[next]);
          address = next;
          next++;
        end else begin
          ahb_idle();
        end
        if (data < 0 && address < 0) begin
          break;
        end
      end else begin
        waits++;
        if (foreign_wait) begin
          foreign_cycles++;
          if (!sampled_readyout) begin
            fail("HREADYOUT low during a data phase addressed to another slave");
          end
          if (foreign_cycles >= 3) begin
            foreign_wait <= 1'b0;
          end
        end else if (sampled_resp) begin
          if (error_first) begin
            fail("ERROR response longer than two cycles");
          end
          error_first = 1'b1;
        end
        if (waits > 2000) begin
          fail($sformatf("AHB transfer to %h never completed", requests[data].address));
          finish_run();
        end
      end
    end
    ahb_job_responses = responses;
  endtask

  initial begin : ahb_master
    forever begin
      wait (ahb_job_pending);
      if (single_pending) begin
        ahb_job_requests = {access(single_write, single_address, single_wdata, single_size)};
        single_pending = 1'b0;
      end
      ahb_execute();
      ahb_job_pending = 1'b0;
    end
  end

  function automatic ahb_request_t access(bit write, bit [11:0] address, bit [31:0] wdata, bit [2:0] size = 3'd2);
    ahb_request_t request;
    request = '{sel: 1'b1, trans: HTRANS_NONSEQ, write: write, address: address, size: size, wdata: wdata, foreign: 1'b0};
    return request;
  endfunction

  // one NONSEQ access through the master process
  task automatic ahb_single(bit write, bit [11:0] address, bit [31:0] wdata, bit [2:0] size,
                            output ahb_response_t response);
    ahb_acquire();
    single_write = write;
    single_address = address;
    single_wdata = wdata;
    single_size = size;
    single_pending = 1'b1;
    ahb_job_pending = 1'b1;
    wait (!ahb_job_pending);
    response = ahb_job_responses[0];
    ahb_release();
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    ahb_response_t response;
    if (address == ADDR_CONTROL && value[0]) begin
      load_enable_belief = 1'b1;
    end
    ahb_single(1'b1, address, value, 3'd2, response);
    if (!response.done || response.error) begin
      fail($sformatf("write of %h to %h: done %b error %b", value, address, response.done, response.error));
    end
    if (address == ADDR_CONTROL && !value[0]) begin
      load_close_countdown = 4;
    end
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    ahb_response_t response;
    ahb_single(1'b0, address, 32'h0, 3'd2, response);
    if (!response.done || response.error) begin
      fail($sformatf("read of %h: done %b error %b", address, response.done, response.error));
    end
    value = response.rdata;
  endtask

  task automatic reg_check(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s at %h reads %h, expected %h", name, address, value, expected));
    end
  endtask

  function automatic bit [11:0] view_address(int feeder, int index);
    return 12'(12'h100 + 32 * feeder + 4 * index);
  endfunction

  // view store
  int view_count = 0;

  function automatic longint coord(real value);
    return longint'(value * 4096.0);
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  longint view_job_args [12];
  int view_job_result;
  bit view_job_pending = 1'b0;

  // hand a view to the reference process, which fills the view store in zero time
  task automatic make_view(output int view, input int n, input int row_total, input int length,
                           input longint origin0, input longint origin_step, input longint scale_num,
                           input longint denom0, input longint denom_step, input int weight0,
                           input int weight_step, input int sample_low, input int sample_high);
    view_job_args = '{n, row_total, length, origin0, origin_step, scale_num, denom0, denom_step,
                      weight0, weight_step, sample_low, sample_high};
    view_job_pending = 1'b1;
    wait (!view_job_pending);
    view = view_job_result;
  endtask

  function automatic int build_view(longint args [12]);
    int view;
    view = view_count % VIEWS;
    view_count++;
    view_reg[view][REG_CHANNELS] = 32'(args[0]) & VIEW_MASK[REG_CHANNELS];
    view_reg[view][REG_GEOMETRY] = {6'd0, 10'(args[2]), 6'd0, 10'(args[1])};
    view_reg[view][REG_ORIGIN0] = {8'd0, 24'(args[3])};
    view_reg[view][REG_ORIGIN_STEP] = {8'd0, 24'(args[4])};
    view_reg[view][REG_SCALE_NUM] = {8'd0, 24'(args[5])};
    view_reg[view][REG_DENOM0] = {8'd0, 24'(args[6])};
    view_reg[view][REG_DENOM_STEP] = {8'd0, 24'(args[7])};
    view_reg[view][REG_WEIGHT] = {16'(args[9]), 16'(args[8])};
    for (int k = 0; k < MAX_CHANNELS; k++) begin
      view_sample[view][k] = 16'(random_between(int'(args[10]), int'(args[11])));
    end
    build_prefix(view);
    return view;
  endfunction

  // a parallel-beam view centred on a channel, with a fixed scale
  task automatic simple_view(output int view, input int n, input int row_total, input int length,
                             input real centre, input real scale, input int weight,
                             input int sample_low = -8000, input int sample_high = 20000);
    make_view(view, n, row_total, length, coord(centre - length * scale), 0, coord(scale), coord(1.0), 0,
              weight, 0, sample_low, sample_high);
  endtask

  task automatic program_view(int feeder, int view);
    for (int i = 0; i < 8; i++) begin
      reg_write(view_address(feeder, i), view_reg[view][i]);
    end
  endtask

  // loads
  int loads_done [TILES];

  function automatic void queue_load(int feeder, int view);
    int beats;
    load_beat_t beat;
    beats = (channels(view) + 3) / 4;
    for (int j = 0; j < beats; j++) begin
      beat.feeder = 3'(feeder);
      beat.last = (j == beats - 1);
      beat.data = {view_sample[view][4 * j + 3], view_sample[view][4 * j + 2],
                   view_sample[view][4 * j + 1], view_sample[view][4 * j]};
      load_queue.push_back(beat);
    end
    loads_done[feeder]++;
  endfunction

  // interleave the beats of several loads, for tables that are all free
  function automatic void queue_loads_interleaved(int views [TILES], int order [TILES]);
    load_beat_t lanes [TILES][$];
    int remaining;
    for (int i = 0; i < TILES; i++) begin
      int beats;
      beats = (channels(views[order[i]]) + 3) / 4;
      for (int j = 0; j < beats; j++) begin
        lanes[i].push_back('{feeder: 3'(order[i]), last: (j == beats - 1),
                             data: {view_sample[views[order[i]]][4 * j + 3], view_sample[views[order[i]]][4 * j + 2],
                                    view_sample[views[order[i]]][4 * j + 1], view_sample[views[order[i]]][4 * j]}});
      end
      loads_done[order[i]]++;
    end
    remaining = 1;
    while (remaining > 0) begin
      remaining = 0;
      for (int i = 0; i < TILES; i++) begin
        if (lanes[i].size() > 0 && $urandom_range(2) != 0) begin
          load_queue.push_back(lanes[i].pop_front());
        end
        remaining += lanes[i].size();
      end
    end
  endfunction

  function automatic bit [63:0] expected_counts();
    bit [63:0] packed_counts;
    for (int f = 0; f < TILES; f++) begin
      packed_counts[8 * f +: 8] = 8'(loads_done[f]);
    end
    return packed_counts;
  endfunction

  task automatic wait_load_counts(real timeout_ns, string what);
    bit [31:0] low;
    bit [31:0] high;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(ADDR_LOAD_COUNT_LO, low);
      reg_read(ADDR_LOAD_COUNT_HI, high);
      if ({high, low} == expected_counts()) begin
        return;
      end
      if (($realtime - start) / 1ns > timeout_ns) begin
        fail($sformatf("%s: LOAD_COUNT %h_%h, expected %h", what, high, low, expected_counts()));
        finish_run();
      end
      repeat (16) @(posedge fclk);
    end
  endtask

  task automatic wait_table_state(bit [31:0] expected, real timeout_ns, string what);
    bit [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(ADDR_TABLE_STATE, value);
      if (value == expected) begin
        return;
      end
      if (($realtime - start) / 1ns > timeout_ns) begin
        fail($sformatf("%s: TABLE_STATE %h, expected %h", what, value, expected));
        finish_run();
      end
      repeat (4) @(posedge fclk);
    end
  endtask

  task automatic load_all(int views [TILES]);
    for (int f = 0; f < TILES; f++) begin
      program_view(f, views[f]);
    end
    for (int f = 0; f < TILES; f++) begin
      queue_load(f, views[f]);
    end
  endtask

  // voxel slices
  int unsigned slice_count = 0;

  function automatic bit [31:0] input_sum(int kind);
    case (kind)
      INPUT_LIMITS: begin
        case ($urandom_range(5))
          0: return 32'h7FFF_FFFF;
          1: return 32'h8000_0000;
          2: return 32'(SUM_MAX - longint'($urandom_range(300000)));
          3: return 32'(SUM_MIN + longint'($urandom_range(300000)));
          default: return $urandom();
        endcase
      end
      default: return 32'(random_between(-(1 << 28), 1 << 28));
    endcase
  endfunction

  int slice_job_views [TILES];
  int slice_job_first;
  int slice_job_count;
  int slice_job_kind;
  int slice_job_lengths [$];
  int unsigned slice_job_result;
  bit slice_job_pending = 1'b0;

  // hand a slice to the reference process, which queues its beats in zero time
  task automatic queue_slice(output int unsigned slice, input int views [TILES], input int row_first,
                             input int row_count, input int kind, input int lengths [$] = {});
    slice_job_views = views;
    slice_job_first = row_first;
    slice_job_count = row_count;
    slice_job_kind = kind;
    slice_job_lengths = lengths;
    slice_job_pending = 1'b1;
    wait (!slice_job_pending);
    slice = slice_job_result;
  endtask

  function automatic int unsigned build_slice(int views [TILES], int row_first, int row_count, int kind,
                                              int lengths [$]);
    int unsigned slice;
    int length;
    beat_t in_beat;
    beat_t out_beat;
    bit [31:0] sums [2];
    slice = slice_count++;
    for (int r = row_first; r < row_first + row_count; r++) begin
      length = (lengths.size() > 0) ? lengths[r - row_first] : row_length(views[0]);
      for (int b = 0; b < length; b++) begin
        sums[0] = input_sum(kind);
        sums[1] = input_sum(kind);
        in_beat = '{slice: slice, row_number: r, beat_number: b, row: (b == 0), data: {sums[1], sums[0]}};
        out_beat = in_beat;
        out_beat.data = {voxel_out(views, r, 2 * b + 1, sums[1]), voxel_out(views, r, 2 * b, sums[0])};
        west_queue.push_back(in_beat);
        expect_queue.push_back(out_beat);
      end
    end
    return slice;
  endfunction

  initial begin : reference
    forever begin
      wait (slice_job_pending || view_job_pending);
      if (view_job_pending) begin
        view_job_result = build_view(view_job_args);
        view_job_pending = 1'b0;
      end
      if (slice_job_pending) begin
        slice_job_result = build_slice(slice_job_views, slice_job_first, slice_job_count, slice_job_kind,
                                       slice_job_lengths);
        slice_job_pending = 1'b0;
      end
    end
  end

  // Beats ahead of the first row since reset carry no marker. The tiles pass
  // them unchanged and flag ROW_ERROR.
  localparam int LOOSE_BEATS = 96;

  function automatic void queue_loose(int count);
    beat_t beat;
    for (int b = 0; b < count; b++) begin
      beat = '{slice: slice_count, row_number: 0, beat_number: b, row: 1'b0,
               data: {input_sum(INPUT_RANDOM), input_sum(INPUT_RANDOM)}};
      west_queue.push_back(beat);
      expect_queue.push_back(beat);
    end
    slice_count++;
  endfunction

  task automatic wait_drained(string what);
    longint seen;
    int idle;
    seen = east_beats;
    idle = 0;
    while (expect_queue.size() > 0) begin
      @(posedge clk);
      if (east_beats != seen) begin
        seen = east_beats;
        idle = 0;
      end else begin
        idle++;
        if (idle > STALL_CYCLES) begin
          fail($sformatf("%s: stream stalled, %0d beats outstanding, %0d still to send",
                         what, expect_queue.size(), west_queue.size()));
          finish_run();
        end
      end
    end
  endtask

  function automatic real slice_rate(int unsigned slice);
    if (!slice_first.exists(slice) || !slice_last.exists(slice)) begin
      return 0.0;
    end
    return 2.0 * real'(slice_beats[slice]) / real'(slice_last[slice] - slice_first[slice] + 1);
  endfunction

  // rate at the east pins alone, without the pipeline fill
  function automatic real slice_east_rate(int unsigned slice);
    if (!slice_first_east.exists(slice) || !slice_last.exists(slice)) begin
      return 0.0;
    end
    return 2.0 * real'(slice_beats[slice]) / real'(slice_last[slice] - slice_first_east[slice] + 1);
  endfunction

  function automatic real required_rate();
    return (LANES >= 2) ? 1.6 : 0.9;
  endfunction

  // record the send and arrival cycles of the next slice
  function automatic void time_next_slice();
    timing_slice = slice_count;
    timing_sent.delete();
    timing_marked.delete();
    timing_arrived.delete();
    timing_on = 1'b1;
  endfunction

  // Without conflicts and with every east credit returned, a tile issues a beat
  // as soon as it reaches the head of its buffer and the step before has gone,
  // and it spends one more step on the marker of a row. Nothing after issue
  // waits, so each tile passes a beat on a fixed number of cycles after its
  // issue. The fixed delays cancel when every arrival is taken relative to the
  // first one.
  function automatic void pass_tiles(input longint entered [$], input bit marked [$], input int first_tile,
                                     output longint left [$]);
    longint issue [TILES];
    longint at;
    int steps;
    steps = (LANES == 2) ? 1 : 2;
    left = {};
    foreach (issue[t]) begin
      issue[t] = (entered.size() > 0) ? entered[0] - 1000 : 0;
    end
    foreach (entered[b]) begin
      at = entered[b];
      for (int t = first_tile; t < TILES; t++) begin
        at = ((at > issue[t] + 1) ? at : issue[t] + 1) + longint'(marked[b]) + longint'(steps - 1);
        issue[t] = at;
      end
      left.push_back(at);
    end
  endfunction

  function automatic void check_stream_timing(string what);
    longint predicted [$];
    int misses;
    timing_on = 1'b0;
    if (timing_sent.size() == 0 || timing_arrived.size() != timing_sent.size()) begin
      fail($sformatf("%s: %0d beats sent and %0d arrived on record", what, timing_sent.size(),
                     timing_arrived.size()));
      return;
    end
    pass_tiles(timing_sent, timing_marked, 0, predicted);
    misses = 0;
    foreach (predicted[b]) begin
      if (timing_arrived[b] - timing_arrived[0] != predicted[b] - predicted[0]) begin
        misses++;
        if (misses <= 5) begin
          fail($sformatf("%s: beat %0d left the east pins %0d cycles after the first, expected %0d",
                         what, b, timing_arrived[b] - timing_arrived[0], predicted[b] - predicted[0]));
        end
      end
    end
    note($sformatf("%s: %0d beats timed at the east pins, %0d off the expected cycle", what, predicted.size(),
                   misses));
  endfunction

  // resets
  longint core_fall_edge = 0;
  longint core_rise_edge = 0;

  task automatic pulse_reset(bit core, bit fabric, real length);
    if (core) begin
      rst_n = 1'b0;
      core_fall_edge = fcycle;
      west_queue.delete();
      expect_queue.delete();
    end
    if (fabric) begin
      frst_n = 1'b0;
    end
    #(length * 1ns);
    if (core) begin
      rst_n = 1'b1;
      core_rise_edge = fcycle;
      for (int f = 0; f < TILES; f++) begin
        loads_done[f] = 0;
      end
    end
    if (fabric) begin
      frst_n = 1'b1;
    end
    checks_on = 1'b1;
  endtask

  task automatic wait_grant();
    repeat (GRANT_DELAY + GRANT_SLACK + WEST_DEPTH + 4) @(posedge clk);
    if (grant_pulses != WEST_DEPTH) begin
      fail($sformatf("%0d credit pulses after reset, expected %0d", grant_pulses, WEST_DEPTH));
    end
  endtask

  task automatic wait_host();
    while (!host_reset_n) begin
      @(posedge fclk);
    end
  endtask

  // power-up: both resets from time 0
  task automatic start_up(real length = RESET_NS, bit enable_loads = 1'b1);
    #(length * 1ns);
    rst_n = 1'b1;
    frst_n = 1'b1;
    core_rise_edge = fcycle;
    checks_on = 1'b1;
    wait_host();
    wait_grant();
    if (enable_loads) begin
      reg_write(ADDR_CONTROL, 32'h1);
    end
  endtask

  task automatic check_reset_values(bit views_too);
    bit [31:0] value;
    reg_check(ADDR_ID, ID_VALUE, "ID");
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL");
    reg_check(ADDR_TABLE_STATE, 32'h0, "TABLE_STATE");
    reg_check(ADDR_FLAGS, 32'h0, "FLAGS");
    reg_check(ADDR_LOAD_COUNT_LO, 32'h0, "LOAD_COUNT_LO");
    reg_check(ADDR_LOAD_COUNT_HI, 32'h0, "LOAD_COUNT_HI");
    if (views_too) begin
      for (int f = 0; f < TILES; f++) begin
        for (int i = 0; i < 8; i++) begin
          reg_check(view_address(f, i), 32'h0, "view register after reset");
        end
      end
    end
  endtask

  task automatic report_slice(int unsigned slice, string name);
    note($sformatf("%s: %0d beats, %0.3f voxels per cycle", name, slice_beats[slice], slice_rate(slice)));
  endtask

  // background register traffic
  bit traffic_on = 1'b0;
  ahb_record_t traffic_log [$];

  bit traffic_running = 1'b0;

  task automatic start_traffic(int feeder);
    traffic_on = 1'b1;
    traffic_running = 1'b1;
    traffic_log.delete();
    fork
      begin
        ahb_response_t response;
        bit [31:0] value;
        while (traffic_on) begin
          value = $urandom() & 32'h00FF_FFFF;
          ahb_single(1'b1, view_address(feeder, REG_ORIGIN0), value, 3'd2, response);
          traffic_log.push_back('{value: value, response: response});
          ahb_single(1'b0, ADDR_TABLE_STATE, 32'h0, 3'd2, response);
        end
        traffic_running = 1'b0;
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_running) begin
      @(posedge fclk);
    end
  endtask

  // accesses that overlap the core reset window must end in ERROR
  task automatic check_error_window(longint fall_edge, longint rise_edge, output bit [31:0] last_value);
    last_value = 0;
    foreach (traffic_log[i]) begin
      if (traffic_log[i].response.done && !traffic_log[i].response.error
          && traffic_log[i].response.done_edge >= fall_edge + 3
          && traffic_log[i].response.address_edge <= rise_edge + 1) begin
        fail($sformatf("write in the core reset window got OKAY (address edge %0d, done edge %0d, reset %0d to %0d)",
                       traffic_log[i].response.address_edge, traffic_log[i].response.done_edge,
                       fall_edge, rise_edge));
      end
      if (traffic_log[i].response.done && !traffic_log[i].response.error
          && traffic_log[i].response.done_edge > rise_edge) begin
        last_value = traffic_log[i].value;
      end
    end
  endtask

  // workload: fan-beam 512x512 slice
  task automatic test_workload();
    int views [TILES];
    int unsigned slice;
    real rate;
    watchdog_ns = 600000.0;

    // build eight fan-beam views
    for (int v = 0; v < TILES; v++) begin
      real first_scale;
      real last_scale;
      real sign;
      real denom_first;
      real denom_last;
      real numerator;
      real centre;
      real origin_first;
      real origin_last;
      first_scale = 0.6 + 0.16 * v;
      last_scale = 1.85 - 0.16 * v;
      sign = (v % 3 == 1) ? -1.0 : 1.0;
      denom_first = 600.0 + 20.0 * v;
      numerator = first_scale * denom_first;
      denom_last = numerator / last_scale;
      centre = 512.0 + 8.0 * (v - 4);
      origin_first = centre - sign * 256.0 * first_scale;
      origin_last = centre - sign * 256.0 * last_scale;
      make_view(views[v], 1024, 512, 256, coord(origin_first), coord((origin_last - origin_first) / 511.0),
                           coord(sign * numerator), coord(denom_first), coord((denom_last - denom_first) / 511.0),
                           20000 + 1000 * v, 8, -3000, 12000);
    end

    // confirm every row scale lies in 0.5 to 1.9
    for (int v = 0; v < TILES; v++) begin
      for (int r = 0; r < 512; r++) begin
        longint magnitude;
        magnitude = row_scale(views[v], r);
        magnitude = (magnitude < 0) ? -magnitude : magnitude;
        if (magnitude < coord(0.5) || magnitude > coord(1.9)) begin
          fail($sformatf("workload view %0d row %0d has scale %0d/4096, outside 0.5 to 1.9", v, r, magnitude));
        end
      end
    end

    note("workload: power-up and eight loads of N = 1024");
    start_up();
    load_all(views);
    wait_load_counts(100000.0, "workload loads");
    wait_table_state(32'h0000_AAAA, 10000.0, "workload tables");
    note("workload: all tables ready, streaming 512 rows of 256 beats");
    queue_slice(slice, views, 0, 512, INPUT_RANDOM);
    wait_drained("workload");
    rate = slice_rate(slice);
    report_slice(slice, "workload");
    $display("FIGURE voxels_per_cycle %0.3f", rate);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE stream_start_ns %0.0f", real'(slice_first[slice]) * clk_period);
    $display("FIGURE stream_end_ns %0.0f", real'(slice_last[slice]) * clk_period);
    if (rate < required_rate()) begin
      fail($sformatf("workload rate %0.3f voxels per cycle is below %0.1f", rate, required_rate()));
    end

    note("workload: tables free after the views");
    wait_table_state(32'h0, 2000.0, "tables after the workload");
    reg_check(ADDR_FLAGS, 32'h0, "FLAGS after the workload");
  endtask

  // reload: three slices back to back
  task automatic test_reload();
    int views [3][TILES];
    int unsigned slices [3];
    watchdog_ns = 200000.0;
    for (int s = 0; s < 3; s++) begin
      for (int f = 0; f < TILES; f++) begin
        real scale;
        scale = 0.6 + 0.01 * real'($urandom_range(130));
        scale = ($urandom_range(1) == 1) ? -scale : scale;
        simple_view(views[s][f], 256, 64, 32, 100.0 + real'($urandom_range(50)), scale,
                                  random_between(8000, 40000));
      end
    end

    note("reload: first slice, loads in tile order, all three slices queued at the west pins");
    start_up();
    load_all(views[0]);
    for (int s = 0; s < 3; s++) begin
      queue_slice(slices[s], views[s], 0, 64, INPUT_RANDOM);
    end
    wait_load_counts(50000.0, "first loads");

    note("reload: second views written while the first run, loads in tile order");
    load_all(views[1]);
    wait_load_counts(100000.0, "second loads");

    note("reload: third views, loads in reverse tile order");
    for (int f = 0; f < TILES; f++) begin
      program_view(f, views[2][f]);
    end
    for (int f = TILES - 1; f >= 0; f--) begin
      queue_load(f, views[2][f]);
    end
    wait_drained("reload");
    for (int s = 0; s < 3; s++) begin
      report_slice(slices[s], $sformatf("reload slice %0d", s + 1));
      $display("FIGURE reload_slice%0d_voxels_per_cycle %0.3f", s + 1, slice_rate(slices[s]));
    end
    wait_load_counts(10000.0, "loads after three slices");
    wait_table_state(32'h0, 2000.0, "tables after three slices");
    reg_check(ADDR_FLAGS, 32'h0, "FLAGS after three slices");

    note("reload: beats past the last row wait for the tables being loaded");
    past_last_row();
  endtask

  // A beat past the last row of a view continues that row's edges. Its reads
  // wait for the next table, so they use the new samples with the old row.
  // Table t holds 128 (t + 1) channels and the row reads above channel 128 t.
  // The beats therefore reach each tile before its load has written those words.
  localparam int PAST_BEATS = 12;

  task automatic past_last_row();
    int old_views [TILES];
    int new_views [TILES];
    int mixed [TILES];
    int order [TILES];
    int unsigned slice;
    for (int f = 0; f < TILES; f++) begin
      simple_view(old_views[f], 128 * (f + 1), 1, 8, 100.0 + 128.0 * f, 0.7 + 0.05 * f, 20000);
      simple_view(new_views[f], 128 * (f + 1), 1, 8, 60.0, 0.9, 25000);
      order[f] = f;
    end
    load_all(old_views);
    queue_slice(slice, old_views, 0, 1, INPUT_RANDOM);
    wait_drained("row of the old views");
    wait_table_state(32'h0, 2000.0, "tables after the old views");

    // interleave the new loads to keep every table loading when the beats arrive
    for (int f = 0; f < TILES; f++) begin
      program_view(f, new_views[f]);
    end
    load_gap_percent = 60;
    queue_loads_interleaved(new_views, order);
    wait_table_state(32'h0000_5555, 4000.0, "tables loading the new views");
    for (int f = 0; f < TILES; f++) begin
      mixed[f] = mixed_view(old_views[f], new_views[f]);
    end
    queue_continuation(old_views, mixed, 0, 8, PAST_BEATS);
    wait_drained("beats past the last row");
    load_gap_percent = 0;
    reg_check(ADDR_TABLE_STATE, 32'h0000_AAAA, "TABLE_STATE after the new loads");
    reg_check(ADDR_FLAGS, 32'h00FF_0000, "FLAGS after beats past the last row");
    reg_write(ADDR_FLAGS, 32'hFFFF_FFFF);
    queue_slice(slice, new_views, 0, 1, INPUT_RANDOM);
    wait_drained("row of the new views");
    wait_table_state(32'h0, 2000.0, "tables after the new views");
  endtask

  // registers of one view with the samples of another
  function automatic int mixed_view(int registers, int samples);
    int view;
    view = view_count % VIEWS;
    view_count++;
    view_reg[view] = view_reg[registers];
    view_sample[view] = view_sample[samples];
    build_prefix(view);
    return view;
  endfunction

  // unmarked beats that continue a row past its length
  // Edge 2b of the first beat was interpolated with the old table, as the
  // last edge of the beat before.
  function automatic bit [31:0] continued_voxel(int old_views [TILES], int views [TILES], int row, longint j,
                                                bit [31:0] partial);
    longint sum;
    sum = longint'($signed(partial));
    for (int t = 0; t < TILES; t++) begin
      longint origin;
      longint scale;
      longint d;
      origin = row_origin(views[t], row);
      scale = row_scale(views[t], row);
      d = edge_sum(views[t], origin, scale, j + 1) - edge_sum(old_views[t], origin, scale, j);
      if (scale < 0) begin
        d = -d;
      end
      sum = sat32(sum + ((d * row_weight(views[t], row) + 16384) >>> 15));
    end
    return sum[31:0];
  endfunction

  function automatic void queue_continuation(int old_views [TILES], int views [TILES], int row, int first_beat,
                                             int count);
    beat_t in_beat;
    beat_t out_beat;
    bit [31:0] sums [2];
    for (int b = first_beat; b < first_beat + count; b++) begin
      sums[0] = input_sum(INPUT_RANDOM);
      sums[1] = input_sum(INPUT_RANDOM);
      in_beat = '{slice: slice_count, row_number: row, beat_number: b, row: 1'b0, data: {sums[1], sums[0]}};
      out_beat = in_beat;
      out_beat.data = {voxel_out(views, row, 2 * b + 1, sums[1]),
                       (b == first_beat) ? continued_voxel(old_views, views, row, 2 * b, sums[0])
                                         : voxel_out(views, row, 2 * b, sums[0])};
      west_queue.push_back(in_beat);
      expect_queue.push_back(out_beat);
    end
    slice_count++;
  endfunction

  // edges: rows past both detector ends, odd and even N, negative and zero scales
  task automatic test_edges();
    int views [TILES];
    int short_views [TILES];
    int unsigned slice;
    int lengths [$];
    watchdog_ns = 200000.0;
    make_view(views[0], 1024, 16, 256, coord(-100.0), coord(20.0), coord(1.9), coord(1.0), 0, 30000, 0, -5000, 30000);
    make_view(views[1], 777, 16, 256, coord(900.0), coord(-20.0), coord(-1.7), coord(1.0), 0, 25000, 100, -20000, 20000);
    make_view(views[2], 500, 16, 256, coord(-200.0), coord(20.0), coord(1.3), coord(1.0), 0, 32768, 0, -32768, 32767);
    make_view(views[3], 1024, 16, 256, coord(300.0), 0, 0, coord(1.0), 0, 40000, 0, -9000, 9000);
    make_view(views[4], 1, 16, 256, coord(-5.0), coord(0.25), coord(0.9), coord(1.0), 0, 32768, 0, 1000, 2000);
    make_view(views[5], 1023, 16, 256, coord(1100.0), coord(-3.0), coord(-1.9), coord(1.0), 0, 16000, 500, -30000, 30000);
    make_view(views[6], 300, 16, 256, coord(10.0), 0, coord(1.0), 0, 0, 20000, 0, -1000, 1000);
    make_view(views[7], 3, 16, 256, coord(-1.0), coord(0.3), coord(0.01), coord(1.0), 0, 65535, 0, -32768, 32767);

    note("edges: sixteen rows, N of 1024, 777, 500, 1023, 300, 3 and 1, scales 0, negative and at the limit");
    start_up();
    load_all(views);
    queue_slice(slice, views, 0, 16, INPUT_RANDOM);
    wait_drained("edges");
    report_slice(slice, "edges");
    reg_check(ADDR_FLAGS, 32'h0, "FLAGS after rows of the right length");

    note("edges: row markers early and late set ROW_ERROR");
    for (int f = 0; f < TILES; f++) begin
      simple_view(short_views[f], 128, 8, 16, 60.0, 1.5 - 0.4 * f, 30000);
    end
    lengths = {16, 16, 12, 16, 20, 16, 16, 16};
    load_all(short_views);
    queue_slice(slice, short_views, 0, 8, INPUT_RANDOM, lengths);
    wait_drained("row errors");
    reg_check(ADDR_FLAGS, 32'h00FF_0000, "FLAGS after a short and a long row");
    reg_write(ADDR_FLAGS, 32'h0000_0000);
    reg_check(ADDR_FLAGS, 32'h00FF_0000, "FLAGS after writing zero");
    reg_write(ADDR_FLAGS, 32'h0001_0000);
    reg_check(ADDR_FLAGS, 32'h00FE_0000, "FLAGS after clearing tile 0");
    reg_write(ADDR_FLAGS, 32'hFFFF_FFFF);
    reg_check(ADDR_FLAGS, 32'h0, "FLAGS after clearing all");

    note("edges: ROW_ERROR events swept across a read and a clearing write of FLAGS");
    flags_race();

    note("edges: scales at the limit and past 16 of either sign, views of 514 rows");
    for (int phase = 0; phase < 2; phase++) begin
      int row_total;
      row_total = (phase == 0) ? 3 : 514;
      for (int f = 0; f < TILES; f++) begin
        limit_view(views[f], row_total, (f % 2 == phase) ? 1.0 : -1.0);
      end
      load_all(views);
      wait_load_counts(20000.0, "limit loads");
      queue_slice(slice, views, 0, 2, INPUT_RANDOM);
      wait_drained("rows 0 and 1 of the limit views");
      reg_check(ADDR_TABLE_STATE, 32'h0000_AAAA, "TABLE_STATE after two rows of the limit views");
      queue_slice(slice, views, 2, 1, INPUT_RANDOM);
      wait_drained("row 2 of the limit views");
    end
    reg_check(ADDR_TABLE_STATE, 32'h0000_AAAA, "TABLE_STATE with 511 rows of each view to go");
    reg_check(ADDR_FLAGS, 32'h0, "FLAGS after the limit views");
  endtask

  // Row 0 has a scale of 20.4, row 1 of 40.5 and row 2 hits the limit of the
  // quotient, with an origin that leaves edge 1 inside the detector.
  task automatic limit_view(output int view, input int row_total, input real sign);
    real origin_first;
    real origin_last;
    origin_first = (sign > 0.0) ? 100.0 : 200.0;
    origin_last = (sign > 0.0) ? -2047.0 : 2047.0;
    make_view(view, 300, row_total, 4, coord(origin_first), coord((origin_last - origin_first) / 2.0),
              coord(sign * 2047.0), coord(100.5), coord(-50.0), 30000, 0, -8000, 20000);
  endtask

  // A clearing write must keep every event that a read in its place would not
  // have returned. At each offset the read or the write must show every tile's
  // event. The offset at which the read first misses a tile's event is the one
  // where the event and the clear meet in one cycle.
  localparam int RACE_LEAD = 60;
  localparam int RACE_WINDOW = 2;
  localparam int RACE_SEARCH = 16;
  localparam int RACE_TILES [2] = '{0, 7};

  // Start each search where the present pipeline puts the crossing. The FLAGS
  // access reaches the core RACE_ACCESS fclk cycles after the lead, while the
  // offset and the marker's path to each tile count clk cycles, so the guess
  // follows the ratio of the two periods (121 and 2 at clk 1 ns, 146 and 27 at
  // 0.833 ns).
  localparam int RACE_ACCESS = 2;
  localparam int RACE_PATH [2] = '{3, 122};

  function automatic int race_guess(int i);
    return int'(real'(RACE_LEAD + RACE_ACCESS) * fclk_period / clk_period) - RACE_PATH[i];
  endfunction

  localparam int RACE_ROWS = 2 + 2 * (RACE_SEARCH + 2 + 2 * (2 * RACE_WINDOW + 1));

  // one marker and one FLAGS access, the marker released offset cycles into the lead
  task automatic race_measure(int offset, bit write, output bit [7:0] result);
    ahb_response_t response;
    bit [31:0] value;
    longint beats_before;
    if (!write) begin
      reg_write(ADDR_FLAGS, 32'hFFFF_FFFF);
    end
    beats_before = east_beats;
    @(posedge fclk);
    #(0.2ns);
    fork
      begin
        repeat (RACE_LEAD) @(posedge fclk);
        #(0.2ns);
        ahb_single(write, ADDR_FLAGS, 32'h00FF_0000, 3'd2, response);
      end
      begin
        repeat (offset + 1) @(negedge clk);
        sender_allow = 1;
      end
    join
    wait (east_beats > beats_before);
    repeat (4) @(posedge clk);
    reg_read(ADDR_FLAGS, value);
    if (write) begin
      result = value[23:16];
    end else begin
      result = response.rdata[23:16];
      if (value[23:16] != 8'hFF) begin
        fail($sformatf("FLAGS %h after an early marker at offset %0d, expected ROW_ERROR of every tile",
                       value, offset));
      end
    end
  endtask

  task automatic flags_race();
    int views [TILES];
    int lengths [$];
    int unsigned slice;
    bit [7:0] seen;
    bit [7:0] kept;
    for (int f = 0; f < TILES; f++) begin
      simple_view(views[f], 128, RACE_ROWS, 2, 40.0, 0.6 + 0.1 * f, 30000);
    end

    // one-beat rows, each marker early, then a last row of the right length
    lengths = {};
    for (int r = 0; r < RACE_ROWS - 1; r++) begin
      lengths.push_back(1);
    end
    lengths.push_back(2);
    load_all(views);
    wait_load_counts(20000.0, "race loads");
    sender_allow = 1;
    queue_slice(slice, views, 0, RACE_ROWS, INPUT_RANDOM, lengths);
    repeat (200) @(posedge clk);

    foreach (RACE_TILES[i]) begin
      int tile;
      int offset;
      int steps;
      tile = RACE_TILES[i];

      // find the first offset at which the read misses the tile's event
      offset = race_guess(i);
      race_measure(offset, 1'b0, seen);
      steps = 0;
      if (seen[tile]) begin
        while (seen[tile] && steps < RACE_SEARCH) begin
          offset++;
          steps++;
          race_measure(offset, 1'b0, seen);
        end
      end else begin
        while (!seen[tile] && steps < RACE_SEARCH) begin
          offset--;
          steps++;
          race_measure(offset, 1'b0, seen);
        end
        offset++;
      end
      if (steps >= RACE_SEARCH) begin
        fail($sformatf("FLAGS race: tile %0d event not crossed within %0d offsets of %0d", tile, RACE_SEARCH,
                       race_guess(i)));
        continue;
      end
      note($sformatf("edges: tile %0d event meets the FLAGS access at offset %0d", tile, offset));

      // sweep the read and the clearing write around that offset
      for (int o = offset - RACE_WINDOW; o <= offset + RACE_WINDOW; o++) begin
        race_measure(o, 1'b0, seen);
        race_measure(o, 1'b1, kept);
        if ((seen | kept) != 8'hFF) begin
          fail($sformatf("ROW_ERROR lost at offset %0d: the read saw %b, the clearing write kept %b", o, seen, kept));
        end
        if (o == offset && (seen[tile] || !kept[tile])) begin
          fail($sformatf("FLAGS race at offset %0d: tile %0d read %b, kept %b, expected a miss and a kept event",
                         o, tile, seen[tile], kept[tile]));
        end
      end
    end
    sender_allow = -1;
    wait_drained("race rows");
    reg_write(ADDR_FLAGS, 32'hFFFF_FFFF);
    reg_check(ADDR_FLAGS, 32'h0, "FLAGS after the race");
  endtask

  // conflicts: footprints over two channels and east back-pressure
  longint pressure_start = 0;
  bit pressure_done = 1'b0;

  task automatic test_conflicts();
    int views [TILES];
    real scales [TILES] = '{8.0, -3.0, 3.9, 2.2, -2.7, 5.0, -8.0, 2.5};
    int unsigned slice;
    longint start;
    watchdog_ns = 200000.0;

    // shift each row's centre a little to meet the detector ends at other phases
    for (int f = 0; f < TILES; f++) begin
      make_view(views[f], 1024, 24, 64, coord(512.0 - 64.0 * scales[f]), coord(0.37 + 0.11 * f),
                coord(scales[f]), coord(1.0), 0, random_between(10000, 40000), 0, -8000, 20000);
    end

    note("conflicts: beats ahead of the first row pass unchanged through stalls");
    start_up();
    load_all(views);
    wait_load_counts(50000.0, "conflict loads");
    start = east_beats;
    drain_percent = 15;
    queue_loose(LOOSE_BEATS);
    queue_slice(slice, views, 0, 2, INPUT_RANDOM);
    wait (east_beats >= start + LOOSE_BEATS);
    reg_check(ADDR_FLAGS, 32'h00FF_0000, "FLAGS after beats ahead of the first row");
    reg_write(ADDR_FLAGS, 32'hFFFF_FFFF);
    wait_drained("first rows under stalls");
    drain_percent = 100;

    note("conflicts: scales 2.2 to 8.0, 22 rows of 64 beats");
    pressure_start = east_beats;
    queue_slice(slice, views, 2, 22, INPUT_RANDOM);
    pressure_done = 1'b0;
    fork
      begin
        wait (east_beats >= pressure_start + 512);
        note("conflicts: east credit starvation");
        for (int i = 0; i < 6; i++) begin
          drain_hold = 1'b1;
          repeat (300) @(posedge clk);
          drain_hold = 1'b0;
          repeat (40) @(posedge clk);
        end
        wait (east_beats >= pressure_start + 1024);
        note("conflicts: random credit return and gaps at the west pins");
        drain_percent = 35;
        sender_gap_percent = 25;
        pressure_done = 1'b1;
      end
    join_none
    wait_drained("conflicts");
    wait (pressure_done);
    drain_percent = 100;
    sender_gap_percent = 0;
    report_slice(slice, "conflicts");
    if (slice_beats[slice] != 22 * 64) begin
      fail($sformatf("conflicts: %0d beats out, expected %0d", slice_beats[slice], 22 * 64));
    end
    reg_check(ADDR_FLAGS, 32'h0, "FLAGS after conflicts");

    foreach (ONE_BANK_TILES[i]) begin
      note($sformatf("conflicts: every read of tile %0d on one SRAM", ONE_BANK_TILES[i]));
      one_bank_rows(ONE_BANK_TILES[i]);
    end

    note("conflicts: core reset, then beats ahead of a short first row through stalls");
    rows_after_reset();
  endtask

  // The beats ahead of the row keep the tiles after it backed up, so each tile
  // stalls while the row is in its pipeline. The row is shorter than the sum
  // queue, whose entries behind the row's items then still hold beats from
  // ahead of it. The replies and sums of the traffic before the reset are still
  // in the tiles.
  localparam int AHEAD_BEATS = 200;
  localparam int SHORT_ROW = 4;

  task automatic rows_after_reset();
    int views [TILES];
    int unsigned slice;
    longint start;
    pulse_reset(1'b1, 1'b0, RESET_NS);
    wait_host();
    wait_grant();

    // load views of short rows
    reg_write(ADDR_CONTROL, 32'h1);
    for (int f = 0; f < TILES; f++) begin
      simple_view(views[f], 64, 2, SHORT_ROW, 20.0 + 4.0 * f, 0.6 + 0.1 * f, 30000);
    end
    load_all(views);
    wait_load_counts(20000.0, "loads after the core reset");

    // send the beats ahead and the first row against a slow east side
    start = east_beats;
    drain_percent = 15;
    queue_loose(AHEAD_BEATS);
    queue_slice(slice, views, 0, 1, INPUT_RANDOM);
    wait_drained("short row after the beats ahead of it");
    drain_percent = 100;
    if (east_beats - start != AHEAD_BEATS + SHORT_ROW) begin
      fail($sformatf("%0d beats after the core reset, expected %0d", east_beats - start, AHEAD_BEATS + SHORT_ROW));
    end
    reg_check(ADDR_FLAGS, 32'h00FF_0000, "FLAGS after beats ahead of the first row");
    reg_write(ADDR_FLAGS, 32'hFFFF_FFFF);

    // finish the views
    queue_slice(slice, views, 1, 1, INPUT_RANDOM);
    wait_drained("second short row");
    wait_table_state(32'h0, 2000.0, "tables after the short rows");
    reg_check(ADDR_FLAGS, 32'h0, "FLAGS after the short rows");
  endtask

  // The busy tile reads every edge four channels after the one before, so all
  // of its reads go to SRAM A and no two share a word. Its feeder serves them
  // oldest first and port 0 first between equals, which is the order of the
  // edges, one read a cycle. Each beat's pair is then read two cycles after the
  // pair before, and the busy tile passes the beats of a row on two cycles
  // apart. The tiles after it have no conflicts and only shift the beats near
  // each marker, as pass_tiles gives.
  localparam int ONE_BANK_BEATS = 48;
  localparam int ONE_BANK_TILES [2] = '{7, 0};

  task automatic one_bank_rows(int busy);
    int views [TILES];
    int unsigned slice;
    int misses;
    for (int f = 0; f < TILES; f++) begin
      if (f == busy) begin
        simple_view(views[f], 1024, 2, ONE_BANK_BEATS, 512.3, 4.0, 30000);
      end else begin
        simple_view(views[f], 64, 2, ONE_BANK_BEATS, 30.0, 0.3 + 0.05 * f, 20000);
      end
    end
    load_all(views);
    wait_load_counts(20000.0, "loads of the one-bank views");
    time_next_slice();
    queue_slice(slice, views, 0, 2, INPUT_RANDOM);
    wait_drained("one-bank rows");
    timing_on = 1'b0;
    if (timing_arrived.size() != 2 * ONE_BANK_BEATS) begin
      fail($sformatf("one-bank rows: %0d beats on record, expected %0d", timing_arrived.size(),
                     2 * ONE_BANK_BEATS));
    end

    // predict each row from its marked beat
    misses = 0;
    for (int row = 0; row < 2 && timing_arrived.size() == 2 * ONE_BANK_BEATS; row++) begin
      longint paced [$];
      bit marked [$];
      longint predicted [$];
      int first;
      first = row * ONE_BANK_BEATS;
      for (int b = 0; b < ONE_BANK_BEATS; b++) begin
        paced.push_back(2 * b);
        marked.push_back(timing_marked[first + b]);
      end
      pass_tiles(paced, marked, busy + 1, predicted);
      for (int b = 1; b < ONE_BANK_BEATS; b++) begin
        if (timing_arrived[first + b] - timing_arrived[first] != predicted[b] - predicted[0]) begin
          misses++;
          if (misses <= 5) begin
            fail($sformatf("one-bank rows of tile %0d: row %0d beat %0d left %0d cycles after the first, expected %0d",
                           busy, row, b, timing_arrived[first + b] - timing_arrived[first],
                           predicted[b] - predicted[0]));
          end
        end
      end
    end
    note($sformatf("conflicts: %0d beats of tile %0d's one-bank rows, %0d off the expected cycle",
                   timing_arrived.size(), busy, misses));
  endtask

  // saturate: partial sums driven to both 32-bit limits
  task automatic test_saturate();
    int views [TILES];
    int unsigned slice;
    int at_max;
    int at_min;
    int clamp_matters;
    watchdog_ns = 200000.0;
    for (int f = 0; f < TILES; f++) begin
      if (f % 2 == 0) begin
        simple_view(views[f], 1024, 8, 64, 512.0, (f == 4) ? -1.9 : 1.9, 65535, 30000, 32767);
      end else begin
        simple_view(views[f], 1024, 8, 64, 512.0, 1.9, 65535, -32768, -30000);
      end
    end

    // make the last tile add on one half of the row and subtract on the other
    for (int k = 512; k < MAX_CHANNELS; k++) begin
      view_sample[views[7]][k] = -view_sample[views[7]][k];
    end
    build_prefix(views[7]);
    queue_slice(slice, views, 0, 8, INPUT_LIMITS);

    // count voxels that end at a limit or depend on a clamp inside the chain
    at_max = 0;
    at_min = 0;
    clamp_matters = 0;
    foreach (expect_queue[i]) begin
      for (int h = 0; h < 2; h++) begin
        bit [31:0] result;
        longint plain;
        result = expect_queue[i].data[32 * h +: 32];
        at_max += (result == 32'h7FFF_FFFF);
        at_min += (result == 32'h8000_0000);
        plain = longint'($signed(west_queue[i].data[32 * h +: 32]));
        for (int t = 0; t < TILES; t++) begin
          plain += contribution(views[t], int'(west_queue[i].row_number), 2 * west_queue[i].beat_number + h);
        end
        clamp_matters += (sat32(plain) != longint'($signed(result)));
      end
    end
    note($sformatf("saturate: %0d voxels end at the maximum, %0d at the minimum, %0d depend on an inner clamp",
                   at_max, at_min, clamp_matters));
    if (at_max == 0 || at_min == 0 || clamp_matters == 0) begin
      fail("saturate: the stimulus does not reach both limits and an inner clamp");
    end

    start_up();
    load_all(views);
    wait_drained("saturate");
    report_slice(slice, "saturate");
  endtask

  // skew: west sender and east receiver leave reset before and after the macro
  task automatic test_skew();
    int skews [5][2] = '{'{12, -12}, '{-12, 12}, '{-12, -12}, '{12, 12}, '{5, -7}};
    int views [TILES];
    int unsigned slice;
    longint start;
    watchdog_ns = 200000.0;
    note("skew: power-up with the neighbours in step");
    start_up();
    receiver_grant_delay = grant_latency;
    skew_mode = 1'b1;
    for (int i = 0; i < 5; i++) begin
      note($sformatf("skew: sender %0d cycles, receiver %0d cycles after the macro", skews[i][0], skews[i][1]));

      // assert every reset
      rst_n = 1'b0;
      frst_n = 1'b0;
      sender_reset_n = 1'b0;
      receiver_reset_n = 1'b0;
      west_queue.delete();
      expect_queue.delete();
      #(RESET_NS * 1ns);

      // release in cycle order
      for (int k = -12; k <= 12; k++) begin
        @(negedge clk);
        if (k == 0) begin
          rst_n = 1'b1;
          frst_n = 1'b1;
          for (int f = 0; f < TILES; f++) begin
            loads_done[f] = 0;
          end
        end
        if (k == skews[i][0]) begin
          sender_reset_n = 1'b1;
        end
        if (k == skews[i][1]) begin
          receiver_reset_n = 1'b1;
        end
      end
      repeat (GRANT_DELAY + GRANT_SLACK + WEST_DEPTH) @(posedge clk);
      if (sender_credit_total != WEST_DEPTH) begin
        fail($sformatf("west sender received %0d credits, expected %0d", sender_credit_total, WEST_DEPTH));
      end

      // eight beats leave against the receiver's grant alone
      for (int f = 0; f < TILES; f++) begin
        simple_view(views[f], 64, 5, 128, 30.0, 0.2 + 0.02 * f, 20000);
      end
      wait_host();
      load_all(views);
      reg_write(ADDR_CONTROL, 32'h1);
      wait_load_counts(20000.0, "skew loads");
      drain_hold = 1'b1;
      start = east_beats;
      queue_slice(slice, views, 0, 1, INPUT_RANDOM);
      repeat (600) @(posedge clk);
      if (east_beats - start != WEST_DEPTH) begin
        fail($sformatf("%0d beats left against the east grant, expected %0d", east_beats - start, WEST_DEPTH));
      end
      drain_hold = 1'b0;
      wait_drained("skew first row");

      // full rate afterwards
      time_next_slice();
      queue_slice(slice, views, 1, 4, INPUT_RANDOM);
      wait_drained("skew rows");
      check_stream_timing("skew rows");
      note($sformatf("skew: %0.3f voxels per cycle at the east pins", slice_east_rate(slice)));
      if (slice_east_rate(slice) < required_rate()) begin
        fail($sformatf("skew: %0.3f voxels per cycle at the east pins, below %0.1f", slice_east_rate(slice),
                       required_rate()));
      end
    end
    skew_mode = 1'b0;

    // time rows whose random gaps at the west pins leave tiles idle between bursts
    note("skew: rows with random gaps at the west pins");
    for (int f = 0; f < TILES; f++) begin
      simple_view(views[f], 64, 6, 24, 30.0, 0.2 + 0.02 * f, 20000);
    end
    load_all(views);
    wait_load_counts(20000.0, "loads of the rows with gaps");
    sender_gap_percent = 30;
    time_next_slice();
    queue_slice(slice, views, 0, 6, INPUT_RANDOM);
    wait_drained("skew rows with gaps");
    sender_gap_percent = 0;
    check_stream_timing("skew rows with gaps");
  endtask

  // ahb: registers, responses and transfer types
  task automatic test_ahb();
    bit [31:0] values [TILES][8];
    bit [31:0] value;
    ahb_request_t requests [$];
    ahb_response_t responses [$];
    ahb_response_t response;
    int min_waits;
    int max_waits;
    bit [11:0] unmapped [9] = '{12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h200, 12'h204, 12'h400, 12'h7FC, 12'hFFC};
    watchdog_ns = 200000.0;

    note("ahb: reset values");
    start_up(RESET_NS, 1'b0);
    check_reset_values(1'b1);

    note("ahb: write and read every view register");
    for (int f = 0; f < TILES; f++) begin
      for (int i = 0; i < 8; i++) begin
        values[f][i] = $urandom();
        reg_write(view_address(f, i), values[f][i]);
      end
    end
    for (int f = 0; f < TILES; f++) begin
      for (int i = 0; i < 8; i++) begin
        reg_check(view_address(f, i), values[f][i] & VIEW_MASK[i], "view register");
      end
    end
    for (int f = 0; f < TILES; f++) begin
      for (int i = 0; i < 8; i++) begin
        reg_write(view_address(f, i), 32'hFFFF_FFFF);
        reg_check(view_address(f, i), VIEW_MASK[i], "view register after all ones");
        reg_write(view_address(f, i), 32'h0);
        reg_check(view_address(f, i), 32'h0, "view register after zero");
      end
    end
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_check(ADDR_CONTROL, 32'h1, "CONTROL after all ones");
    reg_write(ADDR_CONTROL, 32'h0);
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL after zero");

    note("ahb: read-only registers ignore writes");
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_TABLE_STATE, 32'hFFFF_FFFF);
    reg_write(ADDR_LOAD_COUNT_LO, 32'hFFFF_FFFF);
    reg_write(ADDR_LOAD_COUNT_HI, 32'hFFFF_FFFF);
    reg_check(ADDR_ID, ID_VALUE, "ID after a write");
    reg_check(ADDR_TABLE_STATE, 32'h0, "TABLE_STATE after a write");
    reg_check(ADDR_LOAD_COUNT_LO, 32'h0, "LOAD_COUNT_LO after a write");
    reg_check(ADDR_LOAD_COUNT_HI, 32'h0, "LOAD_COUNT_HI after a write");

    note("ahb: LOAD_ERROR from loads of the wrong length, cleared by writing ones");
    reg_write(view_address(3, REG_CHANNELS), 32'd8);
    reg_write(view_address(3, REG_GEOMETRY), 32'h0001_0001);
    reg_write(view_address(6, REG_CHANNELS), 32'd4);
    reg_write(view_address(6, REG_GEOMETRY), 32'h0001_0001);
    reg_write(ADDR_CONTROL, 32'h1);
    load_queue.push_back('{feeder: 3'd3, last: 1'b1, data: 64'h0001_0002_0003_0004});
    load_queue.push_back('{feeder: 3'd6, last: 1'b0, data: 64'h0001_0002_0003_0004});
    load_queue.push_back('{feeder: 3'd6, last: 1'b1, data: 64'h0005_0006_0007_0008});
    loads_done[3]++;
    loads_done[6]++;
    repeat (60) @(posedge fclk);
    reg_check(ADDR_FLAGS, 32'h0000_4800, "FLAGS after two bad loads");

    // A load of the wrong length still ends at load_last and counts as completed.
    reg_check(ADDR_LOAD_COUNT_LO, 32'h0100_0000, "LOAD_COUNT_LO after two bad loads");
    reg_check(ADDR_LOAD_COUNT_HI, 32'h0001_0000, "LOAD_COUNT_HI after two bad loads");
    reg_check(ADDR_TABLE_STATE, 32'h0000_2080, "TABLE_STATE after two bad loads");
    reg_write(ADDR_FLAGS, 32'h0);
    reg_check(ADDR_FLAGS, 32'h0000_4800, "FLAGS after writing zero");
    reg_write(ADDR_FLAGS, 32'h0000_0800);
    reg_check(ADDR_FLAGS, 32'h0000_4000, "FLAGS after clearing feeder 3");
    reg_write(ADDR_FLAGS, 32'hFFFF_FFFF);
    reg_check(ADDR_FLAGS, 32'h0, "FLAGS after clearing all");

    note("ahb: ERROR for size, alignment and unmapped addresses");
    reg_write(view_address(0, REG_ORIGIN0), 32'h0012_3456);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb_single(1'b1, view_address(0, REG_ORIGIN0), 32'h00AB_CDEF, 3'(size), response);
      if (!response.error) begin
        fail($sformatf("write of size %0d answered OKAY", size));
      end
      ahb_single(1'b0, ADDR_ID, 32'h0, 3'(size), response);
      if (!response.error) begin
        fail($sformatf("read of size %0d answered OKAY", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_single(1'b1, view_address(0, REG_ORIGIN0) + 12'(offset), 32'h00AB_CDEF, 3'd2, response);
      if (!response.error) begin
        fail($sformatf("misaligned write at offset %0d answered OKAY", offset));
      end
      ahb_single(1'b0, 12'(offset), 32'h0, 3'd2, response);
      if (!response.error) begin
        fail($sformatf("misaligned read at offset %0d answered OKAY", offset));
      end
    end
    foreach (unmapped[i]) begin
      ahb_single(1'b1, unmapped[i], 32'hFFFF_FFFF, 3'd2, response);
      if (!response.error) begin
        fail($sformatf("write to unmapped %h answered OKAY", unmapped[i]));
      end
      ahb_single(1'b0, unmapped[i], 32'h0, 3'd2, response);
      if (!response.error) begin
        fail($sformatf("read of unmapped %h answered OKAY", unmapped[i]));
      end
    end
    reg_check(view_address(0, REG_ORIGIN0), 32'h0012_3456, "ORIGIN0 after refused writes");
    reg_check(view_address(0, REG_CHANNELS), 32'h0, "CHANNELS after refused writes");
    reg_check(ADDR_CONTROL, 32'h1, "CONTROL after refused writes");

    note("ahb: wait states, back-to-back, SEQ, IDLE, BUSY, unselected and foreign transfers");
    requests = {};
    for (int i = 0; i < 4; i++) begin
      requests.push_back(access(1'b1, view_address(1, i), 32'h0000_0100 * (i + 1) + 32'(i)));
      if (i > 0) begin
        requests[$].trans = HTRANS_SEQ;
      end
    end
    requests.push_back('{sel: 1'b1, trans: HTRANS_IDLE, write: 1'b1, address: view_address(1, 0), size: 3'd2,
                         wdata: 32'hFFFF_FFFF, foreign: 1'b0});
    requests.push_back(access(1'b0, view_address(1, 0), 32'h0));
    requests.push_back('{sel: 1'b1, trans: HTRANS_BUSY, write: 1'b0, address: view_address(1, 1), size: 3'd2,
                         wdata: 32'h0, foreign: 1'b0});
    requests.push_back(access(1'b0, view_address(1, 1), 32'h0));
    requests[$].trans = HTRANS_SEQ;
    requests.push_back('{sel: 1'b0, trans: HTRANS_NONSEQ, write: 1'b1, address: view_address(1, 2), size: 3'd2,
                         wdata: 32'hFFFF_FFFF, foreign: 1'b0});
    requests.push_back(access(1'b0, view_address(1, 2), 32'h0));
    requests.push_back('{sel: 1'b0, trans: HTRANS_NONSEQ, write: 1'b1, address: view_address(1, 3), size: 3'd2,
                         wdata: 32'hFFFF_FFFF, foreign: 1'b1});
    requests.push_back(access(1'b0, view_address(1, 3), 32'h0));
    requests.push_back(access(1'b1, view_address(1, 4), 32'h0000_0555));
    requests.push_back(access(1'b0, view_address(1, 4), 32'h0));
    requests.push_back(access(1'b1, 12'h300, 32'h0));
    requests.push_back(access(1'b0, view_address(1, 4), 32'h0));
    ahb_run(requests, responses);
    min_waits = 1000;
    max_waits = 0;
    foreach (requests[i]) begin
      if (!responses[i].done) begin
        fail($sformatf("transfer %0d of the sequence never completed", i));
      end else if (is_access(requests[i])) begin
        bit expect_error;
        expect_error = (requests[i].address == 12'h300);
        if (responses[i].error != expect_error) begin
          fail($sformatf("transfer %0d of the sequence: ERROR %b, expected %b", i, responses[i].error, expect_error));
        end
        if (!expect_error) begin
          min_waits = (responses[i].waits < min_waits) ? responses[i].waits : min_waits;
          max_waits = (responses[i].waits > max_waits) ? responses[i].waits : max_waits;
        end
      end
    end
    note($sformatf("ahb: OKAY accesses took %0d to %0d wait states", min_waits, max_waits));
    if (min_waits < 1) begin
      fail("an access completed without wait states");
    end
    if (responses[5].rdata !== 32'h0000_0100) begin
      fail($sformatf("back-to-back read of ORIGIN0 got %h", responses[5].rdata));
    end
    if (responses[7].rdata !== 32'h0000_0201) begin
      fail($sformatf("SEQ read after BUSY got %h", responses[7].rdata));
    end
    if (responses[9].rdata !== 32'h0000_0302) begin
      fail($sformatf("read after an unselected write got %h", responses[9].rdata));
    end
    if (responses[11].rdata !== 32'h0000_0403) begin
      fail($sformatf("read after a foreign data phase got %h", responses[11].rdata));
    end
    if (responses[13].rdata !== 32'h0000_0555 || responses[15].rdata !== 32'h0000_0555) begin
      fail($sformatf("read back of SCALE_NUM got %h and %h", responses[13].rdata, responses[15].rdata));
    end

    note("ahb: ERROR while the core is in reset");
    reg_write(view_address(2, REG_WEIGHT), 32'h1234_5678);
    fork
      pulse_reset(1'b1, 1'b0, 200.0);
    join_none
    repeat (4) @(posedge fclk);
    for (int i = 0; i < 6; i++) begin
      ahb_single(1'b1, view_address(2, REG_WEIGHT), 32'h5555_AAAA, 3'd2, response);
      if (!response.error && rst_n === 1'b0) begin
        fail("write during core reset answered OKAY");
      end
      ahb_single(1'b0, ADDR_ID, 32'h0, 3'd2, response);
      if (!response.error && rst_n === 1'b0) begin
        fail("read during core reset answered OKAY");
      end
    end
    wait (rst_n === 1'b1);
    repeat (8) @(posedge fclk);
    check_reset_values(1'b0);
    reg_check(view_address(2, REG_WEIGHT), 32'h0, "WEIGHT after core reset");

    note("ahb: LOAD_COUNT wraps after 256 loads of every feeder");
    wait_grant();
    count_wrap();
  endtask

  // one-beat views loaded 256 times, each freed by a one-beat row
  task automatic count_wrap();
    int views [TILES];
    int unsigned slice;
    realtime start;
    for (int f = 0; f < TILES; f++) begin
      simple_view(views[f], 4, 1, 1, 1.5, 0.25 + 0.1 * f, 20000 + 1000 * f);
      program_view(f, views[f]);
    end
    reg_write(ADDR_CONTROL, 32'h1);
    start = $realtime;
    for (int round = 0; round < 255; round++) begin
      for (int f = 0; f < TILES; f++) begin
        queue_load(f, views[f]);
      end
    end

    // queue all rows as one slice, because the rows of these views are identical
    queue_slice(slice, views, 0, 255, INPUT_RANDOM);
    wait_load_counts(200000.0, "255 loads of every feeder");
    wait_drained("rows of the 255 loads");
    reg_check(ADDR_LOAD_COUNT_LO, 32'hFFFF_FFFF, "LOAD_COUNT_LO after 255 loads");
    reg_check(ADDR_LOAD_COUNT_HI, 32'hFFFF_FFFF, "LOAD_COUNT_HI after 255 loads");
    for (int f = 0; f < TILES; f++) begin
      queue_load(f, views[f]);
    end
    queue_slice(slice, views, 0, 1, INPUT_RANDOM);
    wait_drained("row of the 256th loads");
    wait_table_state(32'h0, 2000.0, "tables after the 256th loads");
    reg_check(ADDR_LOAD_COUNT_LO, 32'h0, "LOAD_COUNT_LO after 256 loads");
    reg_check(ADDR_LOAD_COUNT_HI, 32'h0, "LOAD_COUNT_HI after 256 loads");
    note($sformatf("ahb: 2048 loads and 256 rows took %0.0f ns", ($realtime - start) / 1ns));
  endtask

  // resets: each reset alone and both together, in mid-traffic
  task automatic resets_setup(int rows_total, int length, output int views [TILES]);
    for (int f = 0; f < TILES; f++) begin
      simple_view(views[f], 64, rows_total, length, 32.0 + 2.0 * f, 0.9 + 0.1 * f, random_between(10000, 40000));
    end
  endtask

  task automatic test_resets();
    int views [TILES];
    int big;
    int unsigned slice;
    bit [31:0] value;
    bit [31:0] last_value;
    longint start;
    ahb_response_t first_response;
    bit [63:0] counts;
    watchdog_ns = 300000.0;

    note("resets: power-up, both resets for 16 ns");
    start_up(RESET_NS, 1'b0);
    check_reset_values(1'b1);
    reg_write(ADDR_CONTROL, 32'h1);

    note("resets: core reset alone during voxel traffic, a waiting load and register accesses");
    resets_setup(16, 32, views);
    load_all(views);
    wait_load_counts(20000.0, "loads before the core reset");
    queue_slice(slice, views, 0, 16, INPUT_RANDOM);
    simple_view(big, 1024, 16, 32, 32.0, 1.0, 20000);
    queue_load(0, big);
    start = east_beats;
    start_traffic(5);
    wait (east_beats >= start + 100);
    fork
      pulse_reset(1'b1, 1'b0, RESET_NS);
    join_none
    #(8ns);
    stop_traffic();
    wait (rst_n === 1'b1);

    // first cycle after the reset: a register access and a load beat
    load_queue.delete();
    load_cancel = 1'b1;
    resets_setup(8, 32, views);
    queue_load(0, views[0]);
    @(posedge fclk);
    ahb_single(1'b1, view_address(2, REG_WEIGHT), 32'h1234_5678, 3'd2, first_response);
    note($sformatf("resets: access in the first cycle after the core reset: ERROR %b", first_response.error));
    for (int i = 0; i < 40; i++) begin
      ahb_single(1'b0, ADDR_ID, 32'h0, 3'd2, first_response);
      if (!first_response.error) begin
        break;
      end
    end
    check_error_window(core_fall_edge, core_rise_edge, last_value);
    check_reset_values(1'b0);
    reg_check(view_address(5, REG_ORIGIN0), 32'h0, "ORIGIN0 written only inside the core reset");
    reg_read(view_address(2, REG_WEIGHT), value);
    if (value != 32'h0 && value != 32'h1234_5678) begin
      fail($sformatf("WEIGHT after the first access reads %h", value));
    end
    if (grant_pulses != WEST_DEPTH) begin
      fail($sformatf("%0d credit pulses after the core reset", grant_pulses));
    end

    note("resets: loads sent again after the core reset");
    for (int f = 0; f < TILES; f++) begin
      program_view(f, views[f]);
    end
    reg_write(ADDR_CONTROL, 32'h1);
    for (int f = 1; f < TILES; f++) begin
      queue_load(f, views[f]);
    end
    wait_load_counts(20000.0, "loads after the core reset");
    queue_slice(slice, views, 0, 8, INPUT_RANDOM);
    wait_drained("after the core reset");

    note("resets: fabric reset alone during voxel traffic, a waiting load and register accesses");
    resets_setup(24, 32, views);
    load_all(views);
    wait_load_counts(20000.0, "loads before the fabric reset");
    queue_slice(slice, views, 0, 24, INPUT_RANDOM);
    queue_load(2, big);
    start = east_beats;
    start_traffic(5);
    wait (east_beats >= start + 100);
    pulse_reset(1'b0, 1'b1, RESET_NS);
    loads_done[2]--;
    counts = expected_counts();

    // first cycle after the reset: the dropped load waits for LOAD_ENABLE
    wait_host();
    queue_load(2, big);
    stop_traffic();
    begin
      bit [31:0] allowed [$];
      bit [31:0] origin;
      foreach (traffic_log[i]) begin
        if (traffic_log[i].response.done && !traffic_log[i].response.error) begin
          allowed = {traffic_log[i].value};
        end else if (!traffic_log[i].response.done) begin
          allowed.push_back(traffic_log[i].value);
        end else begin
          fail("register write answered ERROR around the fabric reset");
        end
      end
      reg_read(view_address(5, REG_ORIGIN0), origin);
      if (allowed.size() > 0 && !(origin inside {allowed})) begin
        fail($sformatf("ORIGIN0 reads %h after the fabric reset, not a value that was written", origin));
      end
    end
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL after the fabric reset");
    reg_check(ADDR_FLAGS, 32'h0, "FLAGS after the fabric reset with no load running");
    reg_check(ADDR_TABLE_STATE, 32'h0000_AAAA, "TABLE_STATE after the fabric reset");
    reg_check(ADDR_LOAD_COUNT_LO, counts[31:0], "LOAD_COUNT_LO after the fabric reset");
    reg_check(ADDR_LOAD_COUNT_HI, counts[63:32], "LOAD_COUNT_HI after the fabric reset");
    wait_drained("through the fabric reset");
    note("resets: the dropped load sent again");
    reg_write(ADDR_CONTROL, 32'h1);
    wait_load_counts(20000.0, "load after the fabric reset");
    reg_check(ADDR_TABLE_STATE, 32'h0000_0020, "TABLE_STATE with table 2 loaded");

    note("resets: both resets together during voxel traffic and register accesses");
    pulse_reset(1'b1, 1'b1, RESET_NS);
    wait_host();
    wait_grant();
    check_reset_values(1'b0);
    reg_write(ADDR_CONTROL, 32'h1);
    resets_setup(16, 32, views);
    load_all(views);
    wait_load_counts(20000.0, "loads before both resets");
    queue_slice(slice, views, 0, 16, INPUT_RANDOM);
    start = east_beats;
    start_traffic(5);
    wait (east_beats >= start + 100);
    fork
      pulse_reset(1'b1, 1'b1, RESET_NS);
    join_none
    #(1ns);
    wait (frst_n === 1'b1);
    resets_setup(8, 32, views);
    wait_host();
    queue_load(0, views[0]);
    ahb_single(1'b1, view_address(2, REG_WEIGHT), 32'h1234_5678, 3'd2, first_response);
    note($sformatf("resets: access in the first cycle after both resets: ERROR %b", first_response.error));
    stop_traffic();
    for (int i = 0; i < 40; i++) begin
      ahb_single(1'b0, ADDR_ID, 32'h0, 3'd2, first_response);
      if (!first_response.error) begin
        break;
      end
    end
    check_reset_values(1'b0);
    reg_read(view_address(5, REG_ORIGIN0), value);
    check_error_window(core_fall_edge, core_rise_edge, last_value);
    if (value != last_value) begin
      fail($sformatf("ORIGIN0 reads %h after both resets, expected %h", value, last_value));
    end
    for (int f = 0; f < TILES; f++) begin
      program_view(f, views[f]);
    end
    reg_write(ADDR_CONTROL, 32'h1);
    for (int f = 1; f < TILES; f++) begin
      queue_load(f, views[f]);
    end
    wait_load_counts(20000.0, "loads after both resets");
    queue_slice(slice, views, 0, 8, INPUT_RANDOM);
    wait_drained("after both resets");

    note("resets: fabric reset while feeder 7 is loading");
    resets_setup(8, 32, views);
    simple_view(views[7], 1024, 8, 32, 100.0, 1.2, 20000);
    for (int f = 0; f < TILES; f++) begin
      program_view(f, views[f]);
    end
    for (int f = 0; f < TILES - 1; f++) begin
      queue_load(f, views[f]);
    end
    wait_load_counts(20000.0, "loads of feeders 0 to 6");
    queue_slice(slice, views, 0, 8, INPUT_RANDOM);
    load_gap_percent = 70;
    queue_load(7, views[7]);
    loads_done[7]--;
    wait_table_state(32'h0000_6AAA, 20000.0, "feeder 7 loading");
    pulse_reset(1'b0, 1'b1, RESET_NS);
    load_gap_percent = 0;
    wait_host();
    reg_check(ADDR_FLAGS, 32'h0000_0080, "FLAGS with LOST of feeder 7");
    reg_check(ADDR_TABLE_STATE, 32'h0000_2AAA, "TABLE_STATE after the lost load");
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL after the lost load");
    counts = expected_counts();
    reg_check(ADDR_LOAD_COUNT_LO, counts[31:0], "LOAD_COUNT_LO after the lost load");
    reg_check(ADDR_LOAD_COUNT_HI, counts[63:32], "LOAD_COUNT_HI after the lost load");
    reg_write(ADDR_FLAGS, 32'h0000_0080);
    reg_check(ADDR_FLAGS, 32'h0, "FLAGS after clearing LOST");
    note("resets: the lost load sent again");
    reg_write(ADDR_CONTROL, 32'h1);
    queue_load(7, views[7]);
    wait_drained("after the lost load");
    wait_load_counts(20000.0, "loads after the lost load");

    // Test mode hands both reset pins straight to the logic and bypasses the synchronizers.
    note("resets: both resets in test mode");
    test_mode = 1'b1;
    pulse_reset(1'b1, 1'b1, RESET_NS);
    repeat (4) @(posedge fclk);
    test_mode = 1'b0;
    wait_host();
    wait_grant();
    check_reset_values(1'b1);
  endtask

  // crossings: resets swept across a register write and a load beat
  // Start the sweep before the access. A core reset can then reach the fabric
  // side in the cycle after the address phase.
  localparam real RESET_LEAD = -5.0;

  task automatic reset_across(bit write, bit [11:0] address, bit [31:0] value, real offset, bit core,
                              output ahb_response_t response);
    @(posedge fclk);
    #(0.123ns);
    fork
      begin
        if (offset < 0.0) begin
          #(-offset * 1ns);
        end
        ahb_single(write, address, value, 3'd2, response);
      end
      begin
        if (offset > 0.0) begin
          #(offset * 1ns);
        end
        pulse_reset(core, !core, RESET_NS);
      end
    join
  endtask

  task automatic crossing_views(output int views [TILES]);
    for (int f = 0; f < TILES; f++) begin
      make_view(views[f], (f == 5) ? 12 : 4, 1, 8, coord(0.5), 0, coord(0.3 + 0.05 * f), coord(1.0), 0,
                           20000, 0, -20000, 20000);
    end
  endtask

  task automatic program_crossing_views(int views [TILES]);
    for (int f = 0; f < TILES; f++) begin
      for (int i = 0; i < 8; i++) begin
        if (view_reg[views[f]][i] != 0) begin
          reg_write(view_address(f, i), view_reg[views[f]][i]);
        end
      end
    end
  endtask

  task automatic test_crossings();
    string domain_name [2] = '{"core", "fabric"};
    int views [TILES];
    ahb_response_t response;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] step_value;
    bit [31:0] neighbour_value;
    bit [31:0] value;
    bit [63:0] counts;
    real span;
    int count;
    int unsigned slice;
    fclk_period = 2.013;
    watchdog_ns = 400000.0;
    start_up();

    // measure a write
    ahb_single(1'b1, view_address(2, REG_ORIGIN0), 32'h1, 3'd2, response);
    span = real'(response.waits + 3) * fclk_period;
    note($sformatf("crossings: a write takes %0d wait states, offsets swept over %0.1f ns", response.waits, span));

    for (int domain = 0; domain < 2; domain++) begin
      count = 0;
      note($sformatf("crossings: %s reset across a register write", domain_name[domain]));
      for (int step = 0; RESET_LEAD + 0.5 * step < span; step++) begin
        real offset;
        offset = RESET_LEAD + 0.5 * step;
        old_value = $urandom() & 32'h00FF_FFFF;
        new_value = $urandom() & 32'h00FF_FFFF;
        step_value = $urandom() & 32'h00FF_FFFF;
        neighbour_value = $urandom() & 32'h00FF_FFFF;
        reg_write(view_address(2, REG_ORIGIN0), old_value);
        reg_write(view_address(2, REG_ORIGIN_STEP), step_value);
        reg_write(view_address(1, REG_ORIGIN0), neighbour_value);
        reset_across(1'b1, view_address(2, REG_ORIGIN0), new_value, offset, domain == 0, response);
        wait_host();
        repeat (8) @(posedge fclk);
        if (domain == 0) begin
          if (response.done && !response.error && response.done_edge >= core_fall_edge + 3) begin
            fail($sformatf("write finished after the core reset with OKAY, offset %0.3f ns", offset));
          end
          reg_check(view_address(2, REG_ORIGIN0), 32'h0, "ORIGIN0 after a core reset across its write");
          reg_check(view_address(2, REG_ORIGIN_STEP), 32'h0, "ORIGIN_STEP after a core reset");
          reg_check(view_address(1, REG_ORIGIN0), 32'h0, "neighbouring ORIGIN0 after a core reset");
        end else begin
          reg_read(view_address(2, REG_ORIGIN0), value);
          if (value != old_value && value != new_value) begin
            fail($sformatf("ORIGIN0 reads %h after a fabric reset at offset %0.3f ns, written %h then %h",
                           value, offset, old_value, new_value));
          end
          reg_check(view_address(2, REG_ORIGIN_STEP), step_value, "ORIGIN_STEP after a fabric reset");
          reg_check(view_address(1, REG_ORIGIN0), neighbour_value, "neighbouring ORIGIN0 after a fabric reset");
        end
        reg_check(ADDR_CONTROL, 32'h0, "CONTROL after a reset");
        reg_check(ADDR_FLAGS, 32'h0, "FLAGS after a reset across a write");
        count++;
      end
      note($sformatf("crossings: %0d offsets", count));
    end

    // A read cut by a reset must not hand its data to the next access. The
    // first read after the reset therefore goes to another register.
    for (int domain = 0; domain < 2; domain++) begin
      count = 0;
      note($sformatf("crossings: %s reset across a register read", domain_name[domain]));
      for (int step = 0; RESET_LEAD + 0.6 * step < span; step++) begin
        real offset;
        offset = RESET_LEAD + 0.6 * step;
        old_value = $urandom() & 32'h00FF_FFFF;
        neighbour_value = $urandom() & 32'h00FF_FFFF;
        reg_write(view_address(2, REG_ORIGIN0), old_value);
        reg_write(view_address(1, REG_ORIGIN0), neighbour_value);
        reset_across(1'b0, view_address(2, REG_ORIGIN0), 32'h0, offset, domain == 0, response);
        wait_host();
        repeat (8) @(posedge fclk);
        if (response.done && !response.error && response.rdata !== old_value) begin
          fail($sformatf("read across a %s reset at offset %0.3f ns returned %h, register held %h",
                         domain_name[domain], offset, response.rdata, old_value));
        end
        if (domain == 0 && response.done && !response.error && response.done_edge >= core_fall_edge + 3) begin
          fail($sformatf("read finished after the core reset with OKAY, offset %0.3f ns", offset));
        end
        if (domain == 0) begin
          reg_check(view_address(1, REG_ORIGIN0), 32'h0, "neighbouring ORIGIN0 after a core reset across a read");
          reg_check(view_address(2, REG_ORIGIN0), 32'h0, "ORIGIN0 after a core reset across its read");
        end else begin
          reg_check(view_address(1, REG_ORIGIN0), neighbour_value,
                    "neighbouring ORIGIN0 after a fabric reset across a read");
          reg_check(view_address(2, REG_ORIGIN0), old_value, "ORIGIN0 after a fabric reset across its read");
        end
        reg_check(ADDR_ID, ID_VALUE, "ID after a reset across a read");
        count++;
      end
      note($sformatf("crossings: %0d offsets", count));
    end

    crossing_views(views);
    pulse_reset(1'b1, 1'b1, RESET_NS);
    wait_host();
    program_crossing_views(views);
    for (int domain = 0; domain < 2; domain++) begin
      count = 0;
      note($sformatf("crossings: %s reset across the first beat of a load", domain_name[domain]));
      for (int step = 0; 0.123 + 0.7 * step < 24.0; step++) begin
        load_beat_t beat;
        real offset;
        offset = 0.123 + 0.7 * step;
        reg_write(ADDR_CONTROL, 32'h1);
        beat = '{feeder: 3'd5, last: 1'b0, data: {view_sample[views[5]][3], view_sample[views[5]][2],
                                                 view_sample[views[5]][1], view_sample[views[5]][0]}};
        load_queue.push_back(beat);
        fork
          begin
            #(offset * 1ns);
            pulse_reset(domain == 0, domain == 1, RESET_NS);
          end
        join
        wait_host();
        repeat (8) @(posedge fclk);
        reg_check(ADDR_TABLE_STATE, 32'h0, "TABLE_STATE after a reset across a load beat");
        reg_check(ADDR_CONTROL, 32'h0, "CONTROL after a reset across a load beat");
        counts = expected_counts();
        reg_check(ADDR_LOAD_COUNT_LO, counts[31:0], "LOAD_COUNT_LO after a reset across a load beat");
        reg_check(ADDR_LOAD_COUNT_HI, counts[63:32], "LOAD_COUNT_HI after a reset across a load beat");
        reg_read(ADDR_FLAGS, value);
        if (domain == 0 && value != 0) begin
          fail($sformatf("FLAGS %h after a core reset across a load beat", value));
        end
        if (domain == 1 && value != 0 && value != 32'h20) begin
          fail($sformatf("FLAGS %h after a fabric reset across a load beat, offset %0.3f ns", value, offset));
        end
        reg_write(ADDR_FLAGS, 32'hFFFF_FFFF);
        load_queue.delete();
        load_cancel = 1'b1;
        if (domain == 0) begin
          program_crossing_views(views);
        end

        // whole loads again, then one row through every table
        reg_write(ADDR_CONTROL, 32'h1);
        for (int f = 0; f < TILES; f++) begin
          queue_load(f, views[f]);
        end
        wait_load_counts(5000.0, "loads after a reset across a load beat");
        reg_check(ADDR_FLAGS, 32'h0, "FLAGS after loads sent again");
        queue_slice(slice, views, 0, 1, INPUT_RANDOM);
        wait_drained("row after a reset across a load beat");
        count++;
      end
      note($sformatf("crossings: %0d offsets", count));
    end
  endtask

  // model: expected words from the reference model's case file
  logic [31:0] model_words [0:(1 << 20) - 1];

  task automatic test_model();
    int views [TILES];
    int rows_total;
    int length;
    int inputs;
    int outputs;
    int disagreements;
    beat_t in_beat;
    beat_t out_beat;
    watchdog_ns = 600000.0;
    model_words[0] = 32'h0;
    $readmemh("tests/cases/model_case.hex", model_words);
    if (model_words[0] !== 32'hDD9C_0001) begin
      fail("tests/cases/model_case.hex is missing or does not begin with DD9C0001");
      finish_run();
    end
    rows_total = int'(model_words[1]);
    length = int'(model_words[2]);
    inputs = 3 + 64 + TILES * 512;
    outputs = inputs + rows_total * length * 2;
    if (outputs + rows_total * length * 2 > (1 << 20) || rows_total < 1 || length < 1) begin
      fail($sformatf("model case of %0d rows of %0d beats does not fit", rows_total, length));
      finish_run();
    end
    note($sformatf("model: %0d rows of %0d beats from the reference model", rows_total, length));
    for (int f = 0; f < TILES; f++) begin
      views[f] = view_count % VIEWS;
      view_count++;
      for (int i = 0; i < 8; i++) begin
        view_reg[views[f]][i] = model_words[3 + 8 * f + i];
      end
      for (int k = 0; k < MAX_CHANNELS; k++) begin
        view_sample[views[f]][k] = model_words[67 + 512 * f + k / 2][16 * (k % 2) +: 16];
      end
      build_prefix(views[f]);
    end

    // expected words from the file, checked against the bench's own reference
    disagreements = 0;
    for (int r = 0; r < rows_total; r++) begin
      for (int b = 0; b < length; b++) begin
        int word;
        word = 2 * (r * length + b);
        in_beat = '{slice: slice_count, row_number: r, beat_number: b, row: (b == 0),
                    data: {model_words[inputs + word + 1], model_words[inputs + word]}};
        out_beat = in_beat;
        out_beat.data = {model_words[outputs + word + 1], model_words[outputs + word]};
        if (out_beat.data[31:0] !== voxel_out(views, r, 2 * b, in_beat.data[31:0])
            || out_beat.data[63:32] !== voxel_out(views, r, 2 * b + 1, in_beat.data[63:32])) begin
          disagreements++;
          if (disagreements <= 5) begin
            fail($sformatf("model case and bench reference disagree at row %0d beat %0d", r, b));
          end
        end
      end
    end
    if (disagreements > 0) begin
      fail($sformatf("model case and bench reference disagree on %0d beats", disagreements));
    end

    start_up();
    load_all(views);
    wait_load_counts(100000.0, "model loads");
    for (int r = 0; r < rows_total; r++) begin
      for (int b = 0; b < length; b++) begin
        int word;
        word = 2 * (r * length + b);
        in_beat = '{slice: slice_count, row_number: r, beat_number: b, row: (b == 0),
                    data: {model_words[inputs + word + 1], model_words[inputs + word]}};
        out_beat = in_beat;
        out_beat.data = {model_words[outputs + word + 1], model_words[outputs + word]};
        west_queue.push_back(in_beat);
        expect_queue.push_back(out_beat);
      end
    end
    slice_count++;
    wait_drained("model");
    report_slice(slice_count - 1, "model");
  endtask

  // random: random views, loads interleaved and in random order, random flow control
  task automatic random_view(output int view, input int row_total, input int length);
    real scale;
    real denom;
    int n;
    n = random_between(1, 1024);
    scale = 0.01 * real'(random_between(-350, 350));
    denom = 0.5 + 0.01 * real'($urandom_range(300));
    make_view(view, n, row_total, length, coord(0.1 * real'(random_between(-2000, 10000))),
                     coord(0.01 * real'(random_between(-500, 500))), coord(scale * denom), coord(denom),
                     coord(0.001 * real'(random_between(-20, 20))), random_between(0, 65535),
                     random_between(-40, 40), random_between(-32768, 0), random_between(0, 32767));
  endtask

  task automatic test_random();
    int views [2][TILES];
    int order [TILES];
    int unsigned slices [2];
    int length;
    watchdog_ns = 300000.0;
    length = random_between(8, 64);
    for (int s = 0; s < 2; s++) begin
      for (int f = 0; f < TILES; f++) begin
        random_view(views[s][f], 12, length);
      end
    end
    for (int f = 0; f < TILES; f++) begin
      order[f] = f;
    end
    order.shuffle();
    sender_gap_percent = random_between(0, 30);
    drain_percent = random_between(40, 100);
    load_gap_percent = random_between(0, 50);
    note($sformatf("random: rows of %0d beats, west gaps %0d%%, east drain %0d%%, load gaps %0d%%",
                   length, sender_gap_percent, drain_percent, load_gap_percent));
    start_up();
    for (int f = 0; f < TILES; f++) begin
      program_view(f, views[0][f]);
    end
    queue_loads_interleaved(views[0], order);
    for (int s = 0; s < 2; s++) begin
      queue_slice(slices[s], views[s], 0, 12, ($urandom_range(3) == 0) ? INPUT_LIMITS : INPUT_RANDOM);
    end
    wait_load_counts(100000.0, "random first loads");
    note("random: second views, loads in random order");
    order.shuffle();
    for (int f = 0; f < TILES; f++) begin
      program_view(f, views[1][f]);
    end
    for (int f = 0; f < TILES; f++) begin
      queue_load(order[f], views[1][order[f]]);
    end
    wait_drained("random");
    for (int s = 0; s < 2; s++) begin
      report_slice(slices[s], $sformatf("random slice %0d", s + 1));
    end
    sender_gap_percent = 0;
    drain_percent = 100;
    load_gap_percent = 0;
    wait_load_counts(100000.0, "random second loads");
    wait_table_state(32'h0, 2000.0, "tables after the random slices");
    reg_check(ADDR_FLAGS, 32'h0, "FLAGS after the random slices");
  endtask

  // one process per test
  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin : run_reload
    wait (test_started);
    if (test_name == "reload") begin
      test_reload();
      test_done = 1'b1;
    end
  end

  initial begin : run_edges
    wait (test_started);
    if (test_name == "edges") begin
      test_edges();
      test_done = 1'b1;
    end
  end

  initial begin : run_conflicts
    wait (test_started);
    if (test_name == "conflicts") begin
      test_conflicts();
      test_done = 1'b1;
    end
  end

  initial begin : run_resets
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin : run_crossings
    wait (test_started);
    if (test_name == "crossings") begin
      test_crossings();
      test_done = 1'b1;
    end
  end

  initial begin : run_ahb
    wait (test_started);
    if (test_name == "ahb") begin
      test_ahb();
      test_done = 1'b1;
    end
  end

  initial begin : run_saturate
    wait (test_started);
    if (test_name == "saturate") begin
      test_saturate();
      test_done = 1'b1;
    end
  end

  initial begin : run_skew
    wait (test_started);
    if (test_name == "skew") begin
      test_skew();
      test_done = 1'b1;
    end
  end

  initial begin : run_model
    wait (test_started);
    if (test_name == "model") begin
      test_model();
      test_done = 1'b1;
    end
  end

  initial begin : run_random
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_done = 1'b1;
    end
  end

  // watchdog
  initial begin
    #(1ns);
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int f = 0; f < TILES; f++) begin
      loads_done[f] = 0;
    end
    note($sformatf("test %s, seed %0d, clk period %0.3f ns, fclk period %0.3f ns, LANES %0d",
                   test_name, seed, clk_period, fclk_period, LANES));
    if (!(test_name inside {"workload", "reload", "edges", "conflicts", "resets", "crossings", "ahb", "saturate",
                            "skew", "model", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    test_started = 1'b1;
    wait (test_done);
    repeat (10) @(posedge clk);
    if (expect_queue.size() > 0) begin
      fail($sformatf("%0d expected beats never arrived", expect_queue.size()));
    end
    finish_run();
  end

endmodule

--- a/tb/ddp_tb.sv
+++ b/tb/ddp_tb.sv
@@ -12,7 +12,7 @@
   localparam bit [11:0] ADDR_FLAGS = 12'h00C;
   localparam bit [11:0] ADDR_LOAD_COUNT_LO = 12'h010;
   localparam bit [11:0] ADDR_LOAD_COUNT_HI = 12'h014;
-  localparam bit [31:0] ID_VALUE = 32'h4444_5001;
+  localparam bit [31:0] ID_VALUE = 32'h4444_5002;
 
   // field masks of the view registers, in register order
   localparam bit [31:0] VIEW_MASK [8] = '{32'h0000_07FF, 32'h03FF_03FF, 32'h00FF_FFFF, 32'h00FF_FFFF,
@@ -66,6 +66,8 @@
     int        waits;
     longint    address_edge;
     longint    done_edge;
+    bit [15:0] ready_trace;
+    bit [15:0] resp_trace;
   } ahb_response_t;
 
   typedef struct {
@@ -572,6 +574,10 @@
         foreign_wait <= 1'b0;
         break;
       end
+      if (data >= 0) begin
+        responses[data].ready_trace = {responses[data].ready_trace[14:0], sampled_readyout};
+        responses[data].resp_trace = {responses[data].resp_trace[14:0], sampled_resp};
+      end
       if (sampled_ready) begin
         if (data >= 0) begin
           responses[data].done = 1'b1;
@@ -1909,6 +1915,386 @@
     check_stream_timing("skew rows with gaps");
   endtask
 
+  // Revision 2 refuses a write of N = 0 or N above 1,024 to CHANNELS and of
+  // ROWS = 0 or ROW_LENGTH = 0 to GEOMETRY. The register keeps its value and
+  // the access gets one wait state and then the two-cycle ERROR.
+  localparam int ECO_FEEDERS [2] = '{0, 7};
+
+  bit [31:0] eco_held [TILES][8];
+
+  function automatic bit view_refused(int index, bit [31:0] value);
+    case (index)
+      REG_CHANNELS: return value[10:0] == 11'd0 || value[10:0] > 11'd1024;
+      REG_GEOMETRY: return value[9:0] == 10'd0 || value[25:16] == 10'd0;
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  function automatic string view_name(int feeder, int index);
+    string names [8] = '{"CHANNELS", "GEOMETRY", "ORIGIN0", "ORIGIN_STEP", "SCALE_NUM", "DENOM0", "DENOM_STEP",
+                         "WEIGHT"};
+    return $sformatf("%s of feeder %0d", names[index], feeder);
+  endfunction
+
+  // Print every failure of these checks, because the bench's cap of 40 lines
+  // would hide the later ones when a run on revision 1 lists them.
+  function automatic void eco_fail(string message);
+    errors++;
+    $display("ERROR %0.3f ns: ECO 1: %s", $realtime / 1ns, message);
+  endfunction
+
+  // HREADYOUT or HRESP in each cycle of a data phase, oldest first
+  function automatic string trace_text(bit [15:0] trace, int waits);
+    string text;
+    text = "";
+    for (int c = ((waits < 15) ? waits : 15); c >= 0; c--) begin
+      text = {text, trace[c] ? "1" : "0"};
+    end
+    return text;
+  endfunction
+
+  // describe how a response differs from OKAY or from the refusal, or return ""
+  function automatic string response_mismatch(ahb_response_t response, bit refused);
+    string seen;
+    if (!response.done) begin
+      return "never completed";
+    end
+    seen = $sformatf("HREADYOUT %s, HRESP %s", trace_text(response.ready_trace, response.waits),
+                     trace_text(response.resp_trace, response.waits));
+    if (refused && (response.waits != 2 || response.ready_trace != 16'b001 || response.resp_trace != 16'b011)) begin
+      return {seen, ", expected 001 and 011 (one wait state, then ERROR twice)"};
+    end
+    if (!refused && (response.error || response.waits < 1 || response.resp_trace != 16'b0)) begin
+      return {seen, ", expected OKAY after wait states"};
+    end
+    return "";
+  endfunction
+
+  // write a view register, judge the response, and follow the value in held
+  task automatic view_store(int feeder, int index, bit [31:0] value, inout bit [31:0] held);
+    ahb_response_t response;
+    string problem;
+    ahb_single(1'b1, view_address(feeder, index), value, 3'd2, response);
+    problem = response_mismatch(response, view_refused(index, value));
+    if (problem != "") begin
+      eco_fail($sformatf("write of %h to %s: %s", value, view_name(feeder, index), problem));
+    end
+    if (!view_refused(index, value)) begin
+      held = value;
+    end
+  endtask
+
+  // the same, and read the register back
+  task automatic view_judge(int feeder, int index, bit [31:0] value);
+    ahb_response_t response;
+    bit [31:0] readback;
+    bit refused;
+    string problem;
+    refused = view_refused(index, value);
+    ahb_single(1'b1, view_address(feeder, index), value, 3'd2, response);
+    if (!refused) begin
+      eco_held[feeder][index] = value & VIEW_MASK[index];
+    end
+    reg_read(view_address(feeder, index), readback);
+    problem = response_mismatch(response, refused);
+    if (readback !== eco_held[feeder][index]) begin
+      problem = {problem, (problem != "") ? ", and " : "",
+                 $sformatf("reads %h, expected %h", readback, eco_held[feeder][index])};
+    end
+    if (problem != "") begin
+      eco_fail($sformatf("%s write of %h to %s: %s", refused ? "refused" : "accepted", value,
+                         view_name(feeder, index), problem));
+    end
+  endtask
+
+  task automatic eco_boundaries();
+    bit [31:0] channels_values [8] = '{32'd1, 32'd0, 32'd1024, 32'd1025, 32'd2047, 32'hFFFF_F800, 32'hFFFF_FC00,
+                                       32'hFFFF_F801};
+    bit [31:0] geometry_values [10] = '{32'h0001_0001, 32'h03FF_0000, 32'h0001_03FF, 32'h0000_0001, 32'h0001_0000,
+                                        32'h03FF_03FF, 32'h0000_03FF, 32'h0, 32'hFC00_FC00, 32'hFC01_FC01};
+    foreach (ECO_FEEDERS[k]) begin
+      int feeder;
+      feeder = ECO_FEEDERS[k];
+      note($sformatf("ahb: CHANNELS and GEOMETRY of feeder %0d at and past their limits", feeder));
+      foreach (channels_values[i]) begin
+        view_judge(feeder, REG_CHANNELS, channels_values[i]);
+      end
+      foreach (geometry_values[i]) begin
+        view_judge(feeder, REG_GEOMETRY, geometry_values[i]);
+      end
+
+      // Walk a one through each field, so that every bit counts in the judgement
+      for (int b = 0; b <= 10; b++) begin
+        view_judge(feeder, REG_CHANNELS, 32'd1 << b);
+      end
+      for (int b = 0; b < 10; b++) begin
+        view_judge(feeder, REG_CHANNELS, 32'd1024 + (32'd1 << b));
+      end
+      for (int b = 0; b < 10; b++) begin
+        view_judge(feeder, REG_GEOMETRY, 32'h03FF_0000 | (32'd1 << b));
+        view_judge(feeder, REG_GEOMETRY, 32'h0000_03FF | (32'd1 << (b + 16)));
+      end
+
+      // Other view registers take values that CHANNELS and GEOMETRY refuse
+      for (int index = REG_ORIGIN0; index < 8; index++) begin
+        view_judge(feeder, index, 32'h00FF_F800);
+        view_judge(feeder, index, 32'h0);
+      end
+    end
+  endtask
+
+  // refused writes inside a SEQ burst, each followed by another transfer
+  task automatic eco_burst();
+    ahb_request_t requests [$];
+    ahb_response_t responses [$];
+    bit refused [$];
+    bit [31:0] expected [$];
+    bit [31:0] geometry;
+    bit [31:0] channels;
+    geometry = eco_held[7][REG_GEOMETRY];
+    channels = eco_held[0][REG_CHANNELS];
+    note("ahb: refused writes inside a SEQ burst");
+    requests = {};
+    requests.push_back(access(1'b1, view_address(7, REG_CHANNELS), 32'h0000_0123));
+    requests.push_back(access(1'b1, view_address(7, REG_GEOMETRY), 32'h0007_0000));
+    requests.push_back(access(1'b1, view_address(7, REG_ORIGIN0), 32'h00AB_CDEF));
+    requests.push_back(access(1'b0, view_address(7, REG_GEOMETRY), 32'h0));
+    requests.push_back(access(1'b1, view_address(7, REG_CHANNELS), 32'h0));
+    requests.push_back(access(1'b0, view_address(7, REG_CHANNELS), 32'h0));
+    requests.push_back(access(1'b1, view_address(7, REG_GEOMETRY), 32'h0009_0011));
+    requests.push_back(access(1'b1, view_address(0, REG_CHANNELS), 32'h0000_0401));
+    requests.push_back('{sel: 1'b1, trans: HTRANS_IDLE, write: 1'b0, address: view_address(0, REG_CHANNELS),
+                         size: 3'd2, wdata: 32'h0, foreign: 1'b0});
+    requests.push_back(access(1'b0, view_address(0, REG_CHANNELS), 32'h0));
+    requests.push_back(access(1'b0, view_address(7, REG_GEOMETRY), 32'h0));
+    requests.push_back(access(1'b0, view_address(7, REG_ORIGIN0), 32'h0));
+    refused = {1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
+    expected = {32'h0, 32'h0, 32'h0, geometry, 32'h0, 32'h0000_0123, 32'h0, 32'h0, 32'h0, channels, 32'h0009_0011,
+                32'h00AB_CDEF};
+
+    // continue the burst with SEQ, but start again with NONSEQ after the IDLE
+    for (int i = 1; i < requests.size(); i++) begin
+      if (requests[i].trans == HTRANS_NONSEQ && i != 9) begin
+        requests[i].trans = HTRANS_SEQ;
+      end
+    end
+    ahb_run(requests, responses);
+    foreach (requests[i]) begin
+      string problem;
+      if (!is_access(requests[i])) begin
+        continue;
+      end
+      problem = response_mismatch(responses[i], refused[i]);
+      if (!requests[i].write && responses[i].rdata !== expected[i]) begin
+        problem = {problem, (problem != "") ? ", and " : "",
+                   $sformatf("read %h, expected %h", responses[i].rdata, expected[i])};
+      end
+      if (problem != "") begin
+        eco_fail($sformatf("transfer %0d of the burst, %s of %s: %s", i, requests[i].write ? "write" : "read",
+                           view_name(requests[i].address[7:5], requests[i].address[4:2]), problem));
+      end
+    end
+    eco_held[7][REG_CHANNELS] = 32'h0000_0123;
+    eco_held[7][REG_GEOMETRY] = 32'h0009_0011;
+    eco_held[7][REG_ORIGIN0] = 32'h00AB_CDEF;
+  endtask
+
+  // refused writes while feeders 0 and 7 load the views that then run
+  task automatic eco_loading();
+    int views [TILES];
+    int order [TILES];
+    int unsigned slice;
+    bit [31:0] state;
+    realtime start;
+    note("ahb: refused writes to feeders 0 and 7 while they load");
+    for (int f = 0; f < TILES; f++) begin
+      if (f == 0 || f == 7) begin
+        simple_view(views[f], 1024, 2, 8, 500.0, 0.9 + 0.1 * f, 25000);
+      end else begin
+        simple_view(views[f], 64, 2, 8, 30.0, 0.5 + 0.05 * f, 20000);
+      end
+      program_view(f, views[f]);
+      for (int i = 0; i < 8; i++) begin
+        eco_held[f][i] = view_reg[views[f]][i] & VIEW_MASK[i];
+      end
+      order[f] = f;
+    end
+    reg_write(ADDR_CONTROL, 32'h1);
+    load_gap_percent = 50;
+    queue_loads_interleaved(views, order);
+
+    // wait until both tables load
+    start = $realtime;
+    forever begin
+      reg_read(ADDR_TABLE_STATE, state);
+      if (state[1:0] == 2'd1 && state[15:14] == 2'd1) begin
+        break;
+      end
+      if (($realtime - start) / 1ns > 4000.0) begin
+        eco_fail($sformatf("tables 0 and 7 never loading together, TABLE_STATE %h", state));
+        break;
+      end
+      repeat (2) @(posedge fclk);
+    end
+
+    foreach (ECO_FEEDERS[k]) begin
+      view_judge(ECO_FEEDERS[k], REG_CHANNELS, 32'd0);
+      view_judge(ECO_FEEDERS[k], REG_CHANNELS, 32'd1025);
+      view_judge(ECO_FEEDERS[k], REG_GEOMETRY, 32'h0005_0000);
+      view_judge(ECO_FEEDERS[k], REG_GEOMETRY, 32'h0000_0005);
+    end
+    reg_read(ADDR_TABLE_STATE, state);
+    if (state[1:0] != 2'd1 || state[15:14] != 2'd1) begin
+      eco_fail($sformatf("a load ended before the refused writes did, TABLE_STATE %h", state));
+    end
+
+    // run the loaded views
+    queue_slice(slice, views, 0, 2, INPUT_RANDOM);
+    wait_load_counts(20000.0, "ECO 1: loads under refused writes");
+    load_gap_percent = 0;
+    wait_drained("ECO 1: rows of the views loaded under refused writes");
+    wait_table_state(32'h0, 2000.0, "ECO 1: tables after the rows");
+    reg_check(ADDR_FLAGS, 32'h0, "ECO 1: FLAGS after loads under refused writes");
+  endtask
+
+  // refused write on the first address phase allowed after frst_n rises, the third fclk edge
+  task automatic eco_fabric_reset();
+    foreach (ECO_FEEDERS[k]) begin
+      ahb_response_t response;
+      longint rise_edge;
+      bit [31:0] readback;
+      bit [31:0] value;
+      int feeder;
+      int index;
+      string problem;
+      feeder = ECO_FEEDERS[k];
+      index = (k == 0) ? REG_CHANNELS : REG_GEOMETRY;
+      value = (k == 0) ? 32'h0000_07FF : 32'h03FF_0000;
+      note($sformatf("ahb: refused write to %s in the first access after a fabric reset", view_name(feeder, index)));
+      @(posedge fclk);
+      #(0.5ns);
+      fork
+        pulse_reset(1'b0, 1'b1, RESET_NS);
+      join_none
+
+      // hand the write over while the host side is still in reset
+      wait (frst_n === 1'b0);
+      wait (frst_n === 1'b1);
+      rise_edge = fcycle;
+      ahb_single(1'b1, view_address(feeder, index), value, 3'd2, response);
+      reg_read(view_address(feeder, index), readback);
+      problem = response_mismatch(response, 1'b1);
+      if (readback !== eco_held[feeder][index]) begin
+        problem = {problem, (problem != "") ? ", and " : "",
+                   $sformatf("reads %h, expected %h", readback, eco_held[feeder][index])};
+      end
+      if (response.address_edge != rise_edge + 2) begin
+        problem = {problem, (problem != "") ? ", and " : "",
+                   $sformatf("address phase on edge %0d after frst_n rose, expected 3",
+                             response.address_edge - rise_edge + 1)};
+      end
+      if (problem != "") begin
+        eco_fail($sformatf("write of %h to %s after a fabric reset: %s", value, view_name(feeder, index), problem));
+      end
+    end
+  endtask
+
+  // Back-to-back refused writes from the release of rst_n on. Those answered
+  // at once (ERROR without a wait state) find the core domain in reset. The
+  // first that does not is the first access allowed, and it must be refused.
+  // The second pass starts one fclk edge later, so one of the two passes puts
+  // an address phase on every edge.
+  task automatic eco_core_reset();
+    for (int pass = 0; pass < 2; pass++) begin
+      ahb_request_t requests [$];
+      ahb_response_t responses [$];
+      longint rise_edge;
+      bit [31:0] readback;
+      bit [31:0] value;
+      int feeder;
+      int index;
+      int first;
+      int misses;
+      string problem;
+      feeder = ECO_FEEDERS[pass];
+      index = (pass == 0) ? REG_CHANNELS : REG_GEOMETRY;
+      value = (pass == 0) ? 32'h0000_0401 : 32'h0000_0123;
+      note($sformatf("ahb: refused writes to %s from the release of the core reset, pass %0d",
+                     view_name(feeder, index), pass + 1));
+      requests = {};
+      for (int i = 0; i < 8; i++) begin
+        requests.push_back(access(1'b1, view_address(feeder, index), value));
+      end
+      @(posedge fclk);
+      #(0.5ns);
+      fork
+        pulse_reset(1'b1, 1'b0, RESET_NS);
+      join_none
+      wait (rst_n === 1'b0);
+      wait (rst_n === 1'b1);
+      rise_edge = fcycle;
+      for (int i = 0; i < pass; i++) begin
+        @(posedge fclk);
+        #(0.5ns);
+      end
+      ahb_run(requests, responses);
+
+      // skip the answers of the reset, then every write must be refused
+      first = -1;
+      misses = 0;
+      problem = "";
+      foreach (responses[i]) begin
+        string mismatch;
+        if (first < 0 && responses[i].done && responses[i].waits == 1 && responses[i].ready_trace == 16'b01
+            && responses[i].resp_trace == 16'b11) begin
+          continue;
+        end
+        if (first < 0) begin
+          first = i;
+        end
+        mismatch = response_mismatch(responses[i], 1'b1);
+        if (mismatch != "") begin
+          misses++;
+          if (misses == 1) begin
+            problem = $sformatf("write %0d, address phase on edge %0d after rst_n rose: %s", i,
+                                responses[i].address_edge - rise_edge + 1, mismatch);
+          end
+        end
+      end
+      if (first <= 0) begin
+        eco_fail($sformatf("pass %0d: the writes did not start in the core reset and end after it (first allowed %0d)",
+                           pass + 1, first));
+      end else begin
+        note($sformatf("ahb: first access allowed on fclk edge %0d after rst_n rose",
+                       responses[first].address_edge - rise_edge + 1));
+      end
+      if (misses > 0) begin
+        eco_fail($sformatf("pass %0d, %0d writes not refused, first %s", pass + 1, misses, problem));
+      end
+      reg_read(view_address(feeder, index), readback);
+      if (readback !== 32'h0) begin
+        eco_fail($sformatf("%s reads %h after refused writes at the end of the core reset, expected 0",
+                           view_name(feeder, index), readback));
+      end
+    end
+    wait_grant();
+    for (int f = 0; f < TILES; f++) begin
+      for (int i = 0; i < 8; i++) begin
+        eco_held[f][i] = 32'h0;
+      end
+    end
+  endtask
+
+  task automatic eco_refusals();
+    note("ahb: ID of revision 2");
+    reg_check(ADDR_ID, ID_VALUE, "ECO 1: ID");
+    eco_boundaries();
+    eco_burst();
+    eco_loading();
+    eco_fabric_reset();
+    eco_core_reset();
+  endtask
+
   // ahb: registers, responses and transfer types
   task automatic test_ahb();
     bit [31:0] values [TILES][8];
@@ -1924,12 +2310,13 @@
     note("ahb: reset values");
     start_up(RESET_NS, 1'b0);
     check_reset_values(1'b1);
+    eco_refusals();
 
     note("ahb: write and read every view register");
     for (int f = 0; f < TILES; f++) begin
       for (int i = 0; i < 8; i++) begin
-        values[f][i] = $urandom();
-        reg_write(view_address(f, i), values[f][i]);
+        value = $urandom();
+        view_store(f, i, value, values[f][i]);
       end
     end
     for (int f = 0; f < TILES; f++) begin
@@ -1939,10 +2326,10 @@
     end
     for (int f = 0; f < TILES; f++) begin
       for (int i = 0; i < 8; i++) begin
-        reg_write(view_address(f, i), 32'hFFFF_FFFF);
-        reg_check(view_address(f, i), VIEW_MASK[i], "view register after all ones");
-        reg_write(view_address(f, i), 32'h0);
-        reg_check(view_address(f, i), 32'h0, "view register after zero");
+        view_store(f, i, 32'hFFFF_FFFF, values[f][i]);
+        reg_check(view_address(f, i), values[f][i] & VIEW_MASK[i], "view register after all ones");
+        view_store(f, i, 32'h0, values[f][i]);
+        reg_check(view_address(f, i), values[f][i] & VIEW_MASK[i], "view register after zero");
       end
     end
     reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
@@ -2021,13 +2408,15 @@
       end
     end
     reg_check(view_address(0, REG_ORIGIN0), 32'h0012_3456, "ORIGIN0 after refused writes");
-    reg_check(view_address(0, REG_CHANNELS), 32'h0, "CHANNELS after refused writes");
+    reg_check(view_address(0, REG_CHANNELS), values[0][REG_CHANNELS] & VIEW_MASK[REG_CHANNELS],
+              "CHANNELS after refused writes");
     reg_check(ADDR_CONTROL, 32'h1, "CONTROL after refused writes");
 
     note("ahb: wait states, back-to-back, SEQ, IDLE, BUSY, unselected and foreign transfers");
     requests = {};
     for (int i = 0; i < 4; i++) begin
-      requests.push_back(access(1'b1, view_address(1, i), 32'h0000_0100 * (i + 1) + 32'(i)));
+      requests.push_back(access(1'b1, view_address(1, i), 32'h0000_0100 * (i + 1) + 32'(i)
+                                + ((i == REG_GEOMETRY) ? 32'h0001_0000 : 32'h0)));
       if (i > 0) begin
         requests[$].trans = HTRANS_SEQ;
       end
@@ -2074,7 +2463,7 @@
     if (responses[5].rdata !== 32'h0000_0100) begin
       fail($sformatf("back-to-back read of ORIGIN0 got %h", responses[5].rdata));
     end
-    if (responses[7].rdata !== 32'h0000_0201) begin
+    if (responses[7].rdata !== 32'h0001_0201) begin
       fail($sformatf("SEQ read after BUSY got %h", responses[7].rdata));
     end
     if (responses[9].rdata !== 32'h0000_0302) begin

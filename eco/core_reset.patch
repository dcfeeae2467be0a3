Release 1.2 core-reset ECO: the RTL and testbench change, as a patch on release 1.1's RTL and testbench
(rtl/ and tb/ with eco/idle_power.patch applied). Apply both in order to a copy of the project's rtl/
and tb/ folders with 'patch -p1 -d COPY'; make does this in build/eco2/.

Change: the APB side completes an access only while the core is out of reset. A second reset
synchronizer of rst_n, clocked by pclk (core_reset_apb), is low at once when rst_n falls, released two
pclk edges after rst_n rises, and forced high in test mode like the other two. While it is low, the
handshake's source side takes no acknowledge, so the request stays raised and the core serves it again
after its reset, on its reset state. By the release the acknowledge synchronizer holds only samples
taken after the core reset had cleared the acknowledge. The ports are unchanged, and the two new flops
are off the scan chains like the other reset synchronizers.

The testbench's reset_core run checks the rule: every APB access whose apb_pready rose before rst_n
fell is undone by the core reset, and every other is carried out once after it.

--- a/rtl/lib/cdc_handshake.sv
+++ b/rtl/lib/cdc_handshake.sv
@@ -6,6 +6,7 @@ module cdc_handshake #(
   // SOURCE SIDE
   input  logic                      source_clk,
   input  logic                      source_rst_n,
+  input  logic                      source_hold_n,
   input  logic                      source_start,
   input  logic [REQUEST_WIDTH-1:0]  source_request,
   output logic                      source_idle,
@@ -47,7 +48,15 @@ module cdc_handshake #(
   end
 
   assign source_idle = !request && !acknowledge_seen && settle_count == 2'd2;
-  assign source_done = request && acknowledge_seen;
+
+  // A destination reset clears the acknowledge, but one already in its
+  // synchronizer would still reach this side. source_hold_n is the
+  // destination's raw reset, low at once and released two source clocks
+  // after it ends. While it is low no acknowledge completes the request, so
+  // the request stays raised and the destination serves it again after its
+  // reset. By the release the synchronizer holds only samples taken after
+  // the reset had cleared the acknowledge.
+  assign source_done = request && acknowledge_seen && source_hold_n;
 
   always_ff @(posedge source_clk) begin
     if (!source_rst_n) request <= 1'b0;
@@ -88,9 +97,8 @@ module cdc_handshake #(
     else if (!request_seen) acknowledge <= 1'b0;
   end
 
-  // The response word is left out of the reset. A destination reset can
-  // cut an acknowledge that the source has already caught, and the word
-  // must still be the reply when the source samples it.
+  // The response word is left out of the reset. The source reads it only
+  // in the clock that completes a request, while the acknowledge is high.
   always_ff @(posedge destination_clk) begin
     if (destination_reply) response_word <= destination_response;
   end
--- a/rtl/top/apb_regs.sv
+++ b/rtl/top/apb_regs.sv
@@ -3,6 +3,7 @@ module apb_regs (
   // APB SIDE
   input  logic             pclk,
   input  logic             apb_rst_n,
+  input  logic             core_in_reset_n,   // core reset, released on pclk
   input  logic             apb_psel,
   input  logic             apb_penable,
   input  logic             apb_pwrite,
@@ -126,6 +127,7 @@ module apb_regs (
   ) crossing (
     .source_clk           (pclk),
     .source_rst_n         (apb_rst_n),
+    .source_hold_n        (core_in_reset_n),
     .source_start         (start),
     .source_request       ({bus_write, bus_address, bus_data}),
     .source_idle          (source_idle),
--- a/rtl/top/pdec_top.sv
+++ b/rtl/top/pdec_top.sv
@@ -43,6 +43,7 @@ module pdec_top (
   logic                 core_rst_n;
   logic [TILES-1:0]     tile_rst_n;
   logic                 apb_rst_n;
+  logic                 core_in_reset_n;
 
   // LOOKUP AND ADVANCE
   logic [6:0]           lookup_patch;
@@ -164,6 +165,16 @@ module pdec_top (
     .reset_out_n (apb_rst_n)
   );
 
+  // The core reset as the APB side sees it: low at once with rst_n and
+  // released on pclk, so that an APB access that the core reset meets is
+  // held until the core can serve it again
+  reset_sync core_reset_apb (
+    .clk         (pclk),
+    .reset_in_n  (rst_n),
+    .test_mode   (test_mode),
+    .reset_out_n (core_in_reset_n)
+  );
+
   // UNIT CLOCK GATES
   // One gate for each unit of the top stands at the root of the tree beside
   // the tile gates, so that an idle unit stops its whole branch.
@@ -440,6 +451,7 @@ module pdec_top (
   apb_regs registers (
     .pclk            (pclk),
     .apb_rst_n       (apb_rst_n),
+    .core_in_reset_n (core_in_reset_n),
     .apb_psel        (apb_psel),
     .apb_penable     (apb_penable),
     .apb_pwrite      (apb_pwrite),
--- a/tb/pdec_tb.sv
+++ b/tb/pdec_tb.sv
@@ -509,6 +509,13 @@ module pdec_tb;
   int apb_reset_epoch = 0;
   real apb_setup_time = 0.0;
   real apb_complete_time = 0.0;
+  real pready_rise_time = 0.0;
+  int pready_rises = 0;
+
+  always @(posedge apb_pready) begin
+    pready_rise_time = $realtime;
+    pready_rises++;
+  end
 
   function automatic void apb_release();
     apb_psel = 1'b0;
@@ -649,8 +656,11 @@ module pdec_tb;
 
   // RESETS
 
+  real core_reset_time = 0.0;
+
   task automatic core_reset(int cycles);
     rst_n = 1'b0;
+    core_reset_time = $realtime;
     core_reset_epoch++;
     #(clk_period / 10.0);
     if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
@@ -959,81 +969,156 @@ module pdec_tb;
     $display("apb: counter clear");
   endtask
 
-  // A write that the core has served may be cleared by the reset, since the core cannot tell.
-  // One it cannot have served yet must be carried out after the reset, and one that completed must be gone.
-  task automatic sweep_core_reset();
-    logic [31:0] value;
-    logic [31:0] seen;
-    logic [31:0] rdata;
+  // CORE RESET IN AN APB ACCESS
+  // An access has completed when apb_pready rose before rst_n fell, and the reset then undoes it
+  // with the rest of the core. Any other access is carried out once after the reset, on the core's
+  // reset state.
+
+  localparam real CORE_RESET_PHASE = 0.3;      // ns after a pclk edge, clear of both clocks' edges
+  localparam int AFTER_RESET_CYCLES = 30;
+  localparam int QUIET_PCLK_CYCLES = 10;
+  localparam int SWEEP_COMPLETED_POINTS = 12;  // points with the reset after apb_pready
+  localparam int SWEEP_POINTS_LIMIT = 200;
+  localparam int BIST_POLL_LIMIT = 200;
+
+  // rst_n falls offset ns after the pclk edge that opens the setup cycle. The access and the reset
+  // run side by side, and the task returns once both are over, 30 clk cycles after rst_n rises.
+  // The quiet pclk cycles that follow catch a second apb_pready for the same access.
+  task automatic access_in_core_reset(bit write, logic [11:0] address, logic [31:0] data, real offset, int quiet,
+                                      output logic [31:0] rdata, output bit completed);
     bit slverr;
     bit done;
-    real span;
-    real setup_time;
-    real reset_time;
-    real complete_time;
+    int rises;
+    string access;
+    @(posedge pclk);
+    rises = pready_rises;
+    fork
+      apb_access(write, address, data, rdata, slverr, done);
+      begin
+        #(offset);
+        core_reset(CORE_RESET_CYCLES);
+        #(AFTER_RESET_CYCLES * clk_period);
+      end
+    join
+    repeat (quiet) @(posedge pclk);
+    if (write) access = "write";
+    else access = "read";
+    if (!done || slverr || pready_rises - rises != 1)
+      fail($sformatf("APB %s at %03h with a core reset %0.1f ns after its setup edge: done %b, apb_pslverr %b, apb_pready rose %0d times",
+                     access, address, offset, done, slverr, pready_rises - rises));
+    completed = pready_rise_time < core_reset_time;
+  endtask
+
+  // The core has served the write and its acknowledge is crossing to pclk when rst_n falls.
+  task automatic core_reset_before_pready();
+    logic [31:0] rdata;
+    logic [31:0] seen;
+    bit completed;
+    access_in_core_reset(1'b1, ADDRESS_PATCH_EN, 32'h00FF_00FF, 55.3, 0, rdata, completed);
+    if (completed) fail("apb_pready rose before a core reset 55.3 ns after the setup edge of a write");
+    apb_read(ADDRESS_PATCH_EN, seen);
+    if (seen !== 32'h00FF_00FF)
+      fail($sformatf("PATCH_EN0 reads %h after a core reset 55.3 ns into a write of 00ff00ff, before its apb_pready", seen));
+    $display("reset: core reset 55.3 ns into a PATCH_EN0 write, before its apb_pready, write carried out after the reset");
+  endtask
+
+  // One point per clk cycle from the setup edge until the reset has come after apb_pready for
+  // SWEEP_COMPLETED_POINTS points. A read is swept over a loaded PATCH_EN0, so that the value
+  // served and the reset value differ.
+  task automatic sweep_core_reset(string kind);
+    logic [31:0] value;
+    logic [31:0] rdata;
+    logic [31:0] seen;
+    bit completed;
+    real offset;
+    real last_carried;
+    real first_completed;
     int points;
     int carried;
-    int served;
-    real last_carried;
-    real first_served;
+    int undone;
+    int polls;
+    string access;
+    string order;
+    string where;
 
-    apb_write(ADDRESS_PATCH_EN, 32'h0000_0001);
-    span = apb_complete_time - apb_setup_time;
-    points = $rtoi(span / clk_period) + 4;
+    points = 0;
     carried = 0;
-    served = 0;
+    undone = 0;
     last_carried = 0.0;
-    first_served = 0.0;
-    for (int k = 0; k < points; k++) begin
-      value = 32'h1000_0001 | (k << 8);
-      fork
-        apb_access(1'b1, ADDRESS_PATCH_EN, value, rdata, slverr, done);
-        begin
-          @(negedge pclk);
-          setup_time = $realtime;
-          repeat (k + 1) @(posedge clk);
-          #(0.85 * clk_period);
-          reset_time = $realtime;
-          core_reset(CORE_RESET_CYCLES);
+    first_completed = 0.0;
+    while (undone < SWEEP_COMPLETED_POINTS) begin
+      if (points == SWEEP_POINTS_LIMIT)
+        fail($sformatf("%s sweep: no apb_pready before the core reset in %0d points", kind, SWEEP_POINTS_LIMIT));
+      offset = points * clk_period + CORE_RESET_PHASE;
+
+      // access
+      case (kind)
+        "write": begin
+          value = 32'h00FF_00FF ^ (32'(points) << 8);
+          access_in_core_reset(1'b1, ADDRESS_PATCH_EN, value, offset, QUIET_PCLK_CYCLES, rdata, completed);
         end
-      join
-      if (!done || slverr) fail($sformatf("write with a core reset %0.2f ns into it did not complete cleanly", reset_time - setup_time));
-      complete_time = apb_complete_time;
-      apb_read(ADDRESS_PATCH_EN, seen);
-      if (seen !== value && seen !== 32'h0)
-        fail($sformatf("PATCH_EN0 reads %h after a core reset %0.2f ns into a write of %h", seen, reset_time - setup_time, value));
-      if (seen !== value && reset_time < setup_time + pclk_period / 2.0 + 2.0 * clk_period)
-        fail($sformatf("write lost: core reset %0.2f ns into it, before the core could serve it", reset_time - setup_time));
-      if (seen !== 32'h0 && reset_time > complete_time)
-        fail($sformatf("write of %h survived a core reset after it completed", value));
-      if (seen === value) begin
-        carried++;
-        last_carried = reset_time - setup_time;
+        "read": begin
+          value = 32'hA5A5_5A5A ^ (32'(points) << 8);
+          apb_write(ADDRESS_PATCH_EN, value);
+          access_in_core_reset(1'b0, ADDRESS_PATCH_EN, '0, offset, QUIET_PCLK_CYCLES, rdata, completed);
+        end
+        "bist": access_in_core_reset(1'b1, ADDRESS_BIST_CTRL, 32'h1, offset, QUIET_PCLK_CYCLES, rdata, completed);
+        default: fail($sformatf("unknown core reset sweep %s", kind));
+      endcase
+      if (kind == "bist") access = "BIST start";
+      else access = {"PATCH_EN0 ", kind};
+      if (completed) order = "before";
+      else order = "after";
+      where = $sformatf("core reset %0.1f ns after the setup edge of a %s, apb_pready %s it", offset, access, order);
+
+      // outcome
+      case (kind)
+        "write": begin
+          apb_read(ADDRESS_PATCH_EN, seen);
+          if (seen !== (completed ? 32'h0 : value))
+            fail($sformatf("%s: PATCH_EN0 reads %h, expected %h", where, seen, completed ? 32'h0 : value));
+        end
+        "read": begin
+          if (rdata !== (completed ? value : 32'h0))
+            fail($sformatf("%s: the read returned %h, expected %h", where, rdata, completed ? value : 32'h0));
+          apb_read(ADDRESS_PATCH_EN, seen);
+          if (seen !== 32'h0) fail($sformatf("%s: PATCH_EN0 reads %h afterwards, expected the reset value 0", where, seen));
+        end
+        "bist": begin
+          apb_read(ADDRESS_BIST_STATUS, seen);
+          if (completed && seen !== 32'h0) fail($sformatf("%s: BIST_STATUS reads %h, expected 0", where, seen));
+          if (!completed) begin
+            if (seen !== 32'h1) fail($sformatf("%s: BIST_STATUS reads %h, expected busy and not done", where, seen));
+            polls = 0;
+            while (seen[1] !== 1'b1) begin
+              apb_read(ADDRESS_BIST_STATUS, seen);
+              polls++;
+              if (polls > BIST_POLL_LIMIT) fail($sformatf("%s: BIST not done after %0d polls, BIST_STATUS %h", where, polls, seen));
+            end
+            if (seen !== 32'h6) fail($sformatf("%s: BIST_STATUS %h at the end, expected done and pass", where, seen));
+          end
+        end
+      endcase
+
+      if (completed) begin
+        if (undone == 0) first_completed = offset;
+        undone++;
       end else begin
-        if (served == 0) first_served = reset_time - setup_time;
-        served++;
+        last_carried = offset;
+        carried++;
       end
+      points++;
     end
-    $display("reset: core reset swept over %0d cycles of a %0.0f ns write, carried out after the reset %0d times (last at %0.1f ns), cleared with it %0d times (first at %0.1f ns)",
-             points, span, carried, last_carried, served, first_served);
-
-    for (int k = 0; k < points; k++) begin
-      fork
-        apb_access(1'b0, ADDRESS_ID, '0, rdata, slverr, done);
-        begin
-          @(negedge pclk);
-          setup_time = $realtime;
-          repeat (k + 1) @(posedge clk);
-          #(0.85 * clk_period);
-          reset_time = $realtime;
-          core_reset(CORE_RESET_CYCLES);
-        end
-      join
-      if (!done || slverr || rdata !== ID_VALUE)
-        fail($sformatf("read of ID with a core reset %0.2f ns into it: done %b, apb_pslverr %b, data %h", reset_time - setup_time, done, slverr, rdata));
-    end
-    check_enables('0, "after the sweep");
-    $display("reset: core reset swept over %0d cycles of a read, every read returned ID", points);
+    if (carried == 0) fail($sformatf("%s sweep: apb_pready rose before every core reset", kind));
+
+    case (kind)
+      "write": $display("reset: core reset swept over %0d clk cycles of a PATCH_EN0 write, carried out after the reset %0d times (up to %0.1f ns), completed before it and cleared %0d times (from %0.1f ns), apb_pready once each",
+                        points, carried, last_carried, undone, first_completed);
+      "read": $display("reset: core reset swept over %0d clk cycles of a PATCH_EN0 read, reset value 0 returned %0d times (up to %0.1f ns), value served returned %0d times (from %0.1f ns), apb_pready once each",
+                       points, carried, last_carried, undone, first_completed);
+      "bist": $display("reset: core reset swept over %0d clk cycles of a BIST start, BIST run after the reset to done and pass %0d times (up to %0.1f ns), cleared with the core %0d times (from %0.1f ns), apb_pready once each",
+                       points, carried, last_carried, undone, first_completed);
+    endcase
   endtask
 
   // Nothing may change when the APB reset comes before the setup edge, and a request raised by
@@ -1191,7 +1276,11 @@ module pdec_tb;
     $display("reset: core reset mid-traffic after %0d beats and %0d results, ports low at once, enables and counters cleared",
              sent, results_checked);
     clean_review("a core reset");
-    sweep_core_reset();
+    core_reset_before_pready();
+    sweep_core_reset("write");
+    sweep_core_reset("read");
+    sweep_core_reset("bist");
+    check_enables('0, "after the core reset sweeps");
   endtask
 
   task automatic test_reset_apb();

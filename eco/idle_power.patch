Release 1.1 idle-power ECO: the RTL change, as a patch on release 1.0's RTL (rtl/ as released).
Apply it to a copy of the project's rtl/ folder with 'patch -p1 -d COPY'; make does this in build/eco/.

Reason. Release 1.0 meets the idle ratio at 14.9% against 15% (2.402 of 16.071 mW, run 13), with a
margin of 0.1 points. Run 13's power by unit puts 0.239 mW of the idle power in the fan-out of the
ingress word's body over the spine to the eight write buffers, which changes with every dropped beat,
and 0.16 mW in the counters' gated branch, which each dropped beat opens for the drop counter alone.
In idle no patch is enabled, so every beat is dropped.

Change 1: the write word's 241-bit body is zero in reset, in a drain's advance and whenever nothing
advances, and carries the body only in an accepted beat's advance. BIST still drives its pattern onto
the whole word, and a write buffer still loads in an accepted beat's or a drain's advance.
Change 2: the drop, repeat and gap counters move to a root unit gate of their own (event_clock),
opened by a drop, a repeat, a gap or a counter clear, open in reset and under scan_en. It keeps no
tail: each event is a one-clock flop pulse counted at the edge that ends its clock. The counters'
gate then opens only for the tiles' statistics and clears. pdec_assertions checks the new gate with
the other unit gates, and checks that it passes the edge after every ingress event.

--- a/rtl/top/axis_ingress.sv
+++ b/rtl/top/axis_ingress.sv
@@ -199,9 +199,11 @@
   assign active = head_valid || candidate_valid || advance || dropped || repeated || gapped;
 
   // WRITE WORD
-  // One word feeds all eight write buffers. It is zero in reset, so the
-  // buffers clear through it, and carries the BIST pattern while BIST runs.
-  assign body_kept = rst_n && !advance_drain;
+  // One word feeds all eight write buffers. Its body is zero outside the
+  // advance of an accepted beat, so that dropped beats leave the spine wires
+  // still, and in reset, so that the buffers clear through it. It carries
+  // the BIST pattern while BIST runs.
+  assign body_kept = rst_n && advance && !advance_drain;
 
   always_comb begin
     if (bist_active) write_word = {256{bist_pattern}};
--- a/rtl/top/event_counters.sv
+++ b/rtl/top/event_counters.sv
@@ -1,6 +1,7 @@
 // Wrapping 32-bit event counters for the tiles and the ingress.
 module event_counters (
   input  logic            clk,
+  input  logic            event_clk,         // gated apart, for the ingress counters
   input  logic            free_clk,          // free running, for the event flags and the APB reads
   input  logic            rst_n,
   input  logic            clear,
@@ -23,7 +24,8 @@
   input  logic [2:0]      read_tile,
   input  logic [2:0]      read_field,
   output logic [31:0]     read_data,
-  output logic            active
+  output logic            active,
+  output logic            event_active
 );
 
   localparam int FIELDS = 5;
@@ -92,12 +94,15 @@
   end
 
   // INGRESS COUNTERS
+  // These have a gate of their own, since a dropped beat would otherwise open
+  // the branch of all the tile counters. Each event is a one-clock pulse from
+  // a flop, counted at the edge that ends its clock.
   for (genvar field = 0; field < 3; field++) begin : ingress_counter
     logic seen;
 
     assign seen = field == 0 ? dropped : field == 1 ? repeated : gapped;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge event_clk) begin
       if (!rst_n || clear) ingress_count[field] <= '0;
       else if (seen) ingress_count[field] <= ingress_count[field] + 32'd1;
     end
@@ -115,6 +120,7 @@
   end
 
   // ACTIVITY
-  assign active = clear || pending != '0 || dropped || repeated || gapped;
+  assign active       = clear || pending != '0;
+  assign event_active = clear || dropped || repeated || gapped;
 
 endmodule
--- a/rtl/top/pdec_assertions.sv
+++ b/rtl/top/pdec_assertions.sv
@@ -1,7 +1,7 @@
 // Assertions on the top's clock gates and on the counts that each tile holds.
 module pdec_assertions #(
   parameter int TILES = 8,
-  parameter int UNITS = 5
+  parameter int UNITS = 6
 ) (
   input  logic                    clk,
   input  logic                    core_rst_n,
@@ -9,7 +9,7 @@
   input  logic                    scan_en,
 
   // UNIT GATES
-  input  logic [UNITS-1:0]        unit_active,    // 0 to 4: ingress, scheduler, egress, counters, BIST
+  input  logic [UNITS-1:0]        unit_active,    // 0 to 5: ingress, scheduler, egress, counters, BIST, ingress counters
   input  logic [UNITS-1:0]        unit_clk,
   input  logic [TILES-1:0]        port_load,
   input  logic [TILES-1:0]        buffer_full,
@@ -62,6 +62,7 @@
   // GATED EDGES
   // Each gated clock turns a flag over on its edges, and the free clock sees the flag change.
   localparam int GATES = UNITS + 2 * TILES;
+  localparam int EVENT_UNIT = 5;         // the ingress counters' gate
 
   logic [GATES-1:0] gated_clk;
   logic [GATES-1:0] wake;
@@ -101,6 +102,20 @@
         else $error("%s %0d ran with no event in the %0d clocks around its edge", NAME, INDEX, WINDOW);
   end
 
+  // EVENT GATE
+  // The ingress counters' gate keeps no tail, so it must pass the edge that
+  // ends every clock with a drop, a repeat, a gap or a clear: the flag of
+  // its branch has then turned over by the next clock.
+  logic event_seen;
+
+  always_ff @(posedge clk)
+    event_seen <= core_rst_n && !scan_en && unit_active[EVENT_UNIT];
+
+  always_ff @(posedge clk)
+    assert (armed !== 1'b1 || $isunknown({event_seen, gate_check[EVENT_UNIT].turned, gate_check[EVENT_UNIT].turned_seen})
+            || !event_seen || gate_check[EVENT_UNIT].turned != gate_check[EVENT_UNIT].turned_seen)
+      else $error("the event gate kept back the edge after an ingress event");
+
   // HELD COUNTS
   // The counters take a tile's counts a clock after its stat_valid, so the
   // tile must change them only at a commit, which starts its write-back.
--- a/rtl/top/pdec_top.sv
+++ b/rtl/top/pdec_top.sv
@@ -99,12 +99,14 @@
   logic                    scheduler_clk;
   logic                    egress_clk;
   logic                    counter_clk;
+  logic                    event_clk;
   logic                    bist_clk;
   logic [TILES-1:0]        port_clk;
   logic                    ingress_active;
   logic                    scheduler_active;
   logic                    egress_active;
   logic                    counter_active;
+  logic                    event_active;
   logic                    bist_unit_active;
   logic [TILES-1:0]        port_load;
 
@@ -205,6 +207,20 @@
     .gated_clk (counter_clk)
   );
 
+  // The ingress counters have a gate of their own, opened by a drop, a
+  // repeat, a gap or a clear. Each event is a one-clock flop pulse and is
+  // counted at the edge that ends its clock, so nothing behind the gate
+  // settles later and it keeps no tail.
+  unit_clock_gate #(
+    .TAIL (0)
+  ) event_clock (
+    .clk       (clk),
+    .rst_n     (core_rst_n),
+    .scan_en   (scan_en),
+    .active    (event_active),
+    .gated_clk (event_clk)
+  );
+
   unit_clock_gate #(
     .TAIL (1)
   ) bist_clock (
@@ -399,6 +415,7 @@
   // COUNTERS
   event_counters counters (
     .clk           (counter_clk),
+    .event_clk     (event_clk),
     .free_clk      (clk),
     .rst_n         (core_rst_n),
     .clear         (counter_clear),
@@ -415,7 +432,8 @@
     .read_tile     (counter_tile),
     .read_field    (counter_field),
     .read_data     (counter_data),
-    .active        (counter_active)
+    .active        (counter_active),
+    .event_active  (event_active)
   );
 
   // REGISTERS
@@ -478,8 +496,9 @@
     .core_rst_n    (core_rst_n),
     .tile_rst_n    (tile_rst_n),
     .scan_en       (scan_en),
-    .unit_active   ({bist_unit_active, counter_active, egress_active, scheduler_active, ingress_active || drain_pick_valid}),
-    .unit_clk      ({bist_clk, counter_clk, egress_clk, scheduler_clk, ingress_clk}),
+    .unit_active   ({event_active, bist_unit_active, counter_active, egress_active, scheduler_active,
+                     ingress_active || drain_pick_valid}),
+    .unit_clk      ({event_clk, bist_clk, counter_clk, egress_clk, scheduler_clk, ingress_clk}),
     .port_load     (port_load),
     .buffer_full   (buffer_full),
     .bist_active   (bist_active),

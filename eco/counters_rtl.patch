--- a/rtl/dmc_capture_regs.sv
+++ b/rtl/dmc_capture_regs.sv
@@ -33,7 +33,7 @@
   logic             write_strobe;
   logic             line_access;
   logic [3:0]       line_index;
-  logic [9:0]       counter_clear;
+  logic [9:0]       counter_load;
   logic [9:0]       counter_increment;
   logic [9:0][31:0] counter_count;
   logic [9:0]       counter_pending;
@@ -92,19 +92,20 @@
   assign counter_increment = {downscaled, accepted, inhibited, lost};
 
   for (genvar c = 0; c < 10; c++) begin : g_counter
-    assign counter_clear[c] = write_strobe && request_word == counter_word(c);
+    assign counter_load[c] = write_strobe && request_word == counter_word(c);
 
     dmc_event_counter u_counter (
-      .clk      (clk),
-      .rst_n    (rst_n),
-      .clear    (counter_clear[c]),
-      .increment(counter_increment[c]),
-      .count    (counter_count[c]),
-      .pending  (counter_pending[c])
+      .clk       (clk),
+      .rst_n     (rst_n),
+      .load      (counter_load[c]),
+      .load_value(request_data),
+      .increment (counter_increment[c]),
+      .count     (counter_count[c]),
+      .pending   (counter_pending[c])
     );
   end
 
-  // Read mux, then the pending increment of a counter
+  // Read mux, then the pending increment of a counter below its limit
   always_comb begin
     read_value = '0;
     read_pending = 1'b0;
@@ -115,7 +116,7 @@
     for (int c = 0; c < 10; c++) begin
       if (request_word == counter_word(c)) begin
         read_value = counter_count[c];
-        read_pending = counter_pending[c];
+        read_pending = counter_pending[c] && counter_count[c] != 32'hFFFF_FFFF;
       end
     end
     if (line_access && !request_word[0])
--- a/rtl/dmc_event_counter.sv
+++ b/rtl/dmc_event_counter.sv
@@ -1,25 +1,26 @@
-// 32-bit event counter, cleared by a register write
+// 32-bit event counter that stops at its limit, loaded by a register write
 module dmc_event_counter (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        clear,
+  input  logic        load,
+  input  logic [31:0] load_value,
   input  logic        increment,
   output logic [31:0] count,
   output logic        pending
 );
 
   // We register the increment before adding it, to keep the drop pins' paths short. The value of the
-  // counter is count + pending (added on a read), so a clear drops the increment of the cycle before it
-  // but keeps the one of its own cycle, and a clear with an increment leaves the value at 1.
+  // counter is count + pending, held at the limit (added on a read), so a load drops the increment of
+  // the cycle before it but keeps the one of its own cycle, which then counts on the loaded value.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       count <= '0;
       pending <= 1'b0;
     end else begin
       pending <= increment;
-      if (clear)
-        count <= '0;
-      else if (pending)
+      if (load)
+        count <= load_value;
+      else if (pending && count != 32'hFFFF_FFFF)
         count <= count + 32'd1;
     end
   end
--- a/rtl/dmc_table_registers.sv
+++ b/rtl/dmc_table_registers.sv
@@ -6,8 +6,8 @@
   input  logic        cfg_write,
   // verilator lint_off UNUSEDSIGNAL
   input  logic [15:0] cfg_addr,
-  input  logic [31:0] cfg_wdata,
   // verilator lint_on UNUSEDSIGNAL
+  input  logic [31:0] cfg_wdata,
   output logic [31:0] cfg_rdata,
   input  logic        clear_done,
   input  logic        lookup_done,
@@ -25,9 +25,10 @@
   logic        access_valid;
   logic        access_write;
   logic [13:0] access_word;
-  logic [7:0]  access_data;
+  logic [31:0] access_data;
   logic [4:0]  counter_event;
-  logic [4:0]  counter_clear;
+  logic [4:0]  counter_load;
+  logic [31:0] counter_base [5];
   logic [31:0] counter [5];
   logic [31:0] read_value;
 
@@ -40,7 +41,7 @@
     end
     access_write <= cfg_write;
     access_word  <= cfg_addr[15:2];
-    access_data  <= cfg_wdata[7:0];
+    access_data  <= cfg_wdata;
   end
 
   // Lifetime
@@ -48,7 +49,7 @@
     if (!rst_n) begin
       lifetime <= 8'd16;
     end else if (access_valid && access_write && access_word == LIFETIME_WORD) begin
-      lifetime <= access_data;
+      lifetime <= access_data[7:0];
     end
   end
 
@@ -57,19 +58,21 @@
 
   always_comb begin
     for (int index = 0; index < 5; index++) begin
-      counter_clear[index] = access_valid && access_write && access_word == COUNTER_WORD + 14'(index);
+      counter_load[index] = access_valid && access_write && access_word == COUNTER_WORD + 14'(index);
+      counter_base[index] = counter_load[index] ? access_data : counter[index];
     end
   end
 
-  // A write clears the counter, and an event of the same cycle still counts after the clear.
+  // A write loads the counter, and an event of the same cycle still counts on the loaded value. A counter
+  // stops at its limit.
   always_ff @(posedge clk) begin
     for (int index = 0; index < 5; index++) begin
       if (!rst_n) begin
         counter[index] <= '0;
-      end else if (counter_clear[index]) begin
-        counter[index] <= {31'd0, counter_event[index]};
-      end else if (counter_event[index]) begin
-        counter[index] <= counter[index] + 32'd1;
+      end else if (counter_event[index] && counter_base[index] != 32'hFFFF_FFFF) begin
+        counter[index] <= counter_base[index] + 32'd1;
+      end else begin
+        counter[index] <= counter_base[index];
       end
     end
   end

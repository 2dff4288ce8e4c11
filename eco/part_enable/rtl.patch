Partition enable (PART_EN at 0x024) on the released top; make applies it with patch -p1 to a copy of rtl/ under build/part_enable
--- a/rtl/evc_inter.sv
+++ b/rtl/evc_inter.sv
@@ -118,12 +118,16 @@
   logic        descriptor_error;
   logic [7:0]  stat_et;
   logic [7:0]  stat_busy;
+  logic        axi_reset_n;
+  logic [7:0]  part_en;
+  logic [7:0]  part_quiet;
 
   evc_inter_axi u_axi (
     .aclk              (aclk),
     .aresetn           (aresetn),
     .core_reset_n      (rst_n),
     .core_up           (core_up),
+    .axi_reset_n       (axi_reset_n),
     .axi_awvalid       (axi_awvalid),
     .axi_awready       (axi_awready),
     .axi_awaddr        (axi_awaddr),
@@ -155,6 +159,7 @@
     .clk               (clk),
     .rst_n             (reset_top_q),
     .port_rst_n        (port_rst_n),
+    .axi_reset_n       (axi_reset_n),
     .request           (request),
     .request_write     (request_write),
     .request_address   (request_address),
@@ -168,7 +173,7 @@
     .unit_accepted     (unit_accepted),
     .job_accepted      (job_accepted),
     .tile_delivered    (tile_delivered),
-    .stat_et           (stat_et),
+    .stat_et           (stat_et & ~part_quiet),
     .fill_error        (fill_error),
     .fill_error_job    (fill_error_job),
     .descriptor_error  (descriptor_error),
@@ -176,7 +181,8 @@
     .ctrl_refine       (ctrl_refine),
     .ctrl_et           (ctrl_et),
     .picture_width     (picture_width),
-    .picture_height    (picture_height)
+    .picture_height    (picture_height),
+    .part_en           (part_en)
   );
 
   // descriptor intake
@@ -286,6 +292,8 @@
     .job_taken           (job_taken),
     .job_valid           (job_j0_valid),
     .buf_free            (buf_free),
+    .part_en             (part_en),
+    .part_quiet          (part_quiet),
     .order_full          (order_full),
     .order_push          (order_push),
     .order_data          (order_data),
@@ -534,6 +542,7 @@
   );
 
   // idle: nothing held anywhere, every partition quiet
+  // A partition left out by PART_EN counts only until its credits are back.
   logic [7:0] stat_busy_q;
 
   always_ff @(posedge clk) begin
@@ -541,7 +550,7 @@
       stat_busy_q <= '0;
       idle_q      <= 1'b1;
     end else begin
-      stat_busy_q <= stat_busy;
+      stat_busy_q <= stat_busy & ~part_quiet;
       idle_q      <= intake_empty && expand_idle && dispatch_idle && order_empty && collect_empty
                      && (stat_busy_q == 8'd0);
     end
--- a/rtl/evc_inter_axi.sv
+++ b/rtl/evc_inter_axi.sv
@@ -27,6 +27,7 @@
   input  logic        axi_rready,
   output logic [31:0] axi_rdata,
   output logic [1:0]  axi_rresp,
+  output logic        axi_reset_n,
   output logic        request,
   output logic        request_write,
   output logic [9:0]  request_address,
@@ -211,6 +212,15 @@
     end
   end
 
+  // aresetn for the core clock domain, where PART_EN is cleared only while both resets are low. The port leaves
+  // half of aclk for its input delay, so it is registered here first.
+  logic reset_q;
+
+  always_ff @(posedge aclk) begin
+    reset_q <= aresetn;
+  end
+
+  assign axi_reset_n   = reset_q;
   assign axi_awready   = aw_ready_q;
   assign axi_wready    = w_ready_q;
   assign axi_arready   = ar_ready_q;
--- a/rtl/evc_inter_dispatch.sv
+++ b/rtl/evc_inter_dispatch.sv
@@ -1,5 +1,7 @@
 // Dispatcher: partition choice, job bus and fill steering
-// A finished job goes to a partition holding a buffer credit, preferably one with both buffers free. It is sent for
+// A finished job goes to an enabled partition holding a buffer credit, preferably one with both buffers free. A
+// partition left out by PART_EN finishes the jobs it holds, and once its credits are back at two its buf_free is
+// ignored and it is marked quiet, so that the top also ignores its status. A job is sent for
 // one cycle from the job register J0 and counted as taken there, because a credit guarantees the partition a queue
 // entry, and it enters the fill queue with its beat count. The fill head owns fill_ready, counts its job's beats and
 // marks the last one itself. A port fill_last that disagrees with the count sets the fill error with the job number,
@@ -14,6 +16,8 @@
   output logic        job_taken,
   output logic [7:0]  job_valid,
   input  logic [7:0]  buf_free,
+  input  logic [7:0]  part_en,
+  output logic [7:0]  part_quiet,
   input  logic        order_full,
   output logic        order_push,
   output logic [3:0]  order_data,
@@ -51,11 +55,11 @@
     for (int offset = 1; offset <= 8; offset++) begin
       logic [2:0] candidate;
       candidate = previous_q + offset[2:0];
-      if (!free_found && (credit_q[candidate] == 2'd2)) begin
+      if (!free_found && part_en[candidate] && (credit_q[candidate] == 2'd2)) begin
         free_found     = 1'b1;
         free_partition = candidate;
       end
-      if (!any_found && (credit_q[candidate] != 2'd0)) begin
+      if (!any_found && part_en[candidate] && (credit_q[candidate] != 2'd0)) begin
         any_found     = 1'b1;
         any_partition = candidate;
       end
@@ -94,17 +98,19 @@
   end
 
   for (genvar p = 0; p < 8; p++) begin : g_credit
+    assign part_quiet[p] = !part_en[p] && (credit_q[p] == 2'd2);
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         credit_q[p] <= 2'd2;
       end else begin
-        credit_q[p] <= credit_q[p] + {1'b0, buf_free_q[p]} - {1'b0, assign_job && (choice == 3'(p))};
+        credit_q[p] <= credit_q[p] + {1'b0, buf_free_q[p] && !part_quiet[p]} - {1'b0, assign_job && (choice == 3'(p))};
       end
     end
 
     always_ff @(posedge clk) begin
       if (port_rst_n) begin
-        assert (!(buf_free_q[p] && (credit_q[p] == 2'd2)));
+        assert (!(buf_free_q[p] && !part_quiet[p] && (credit_q[p] == 2'd2)));
       end
     end
   end
--- a/rtl/evc_inter_regs.sv
+++ b/rtl/evc_inter_regs.sv
@@ -2,11 +2,12 @@
 // The AXI4-Lite slave holds request, address and data steady until acknowledge rises, and drops request only after
 // it has taken the result, so every access is performed exactly once on the core clock. Writes to read-only and
 // unmapped addresses are refused with an error, and so are configuration writes that would change CTRL.refine_en,
-// CTRL.et_en or PIC_SIZE while the unit is not idle.
+// CTRL.et_en or PIC_SIZE while the unit is not idle, and PART_EN writes that would leave no partition enabled.
 module evc_inter_regs (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        port_rst_n,
+  input  logic        axi_reset_n,
   input  logic        request,
   input  logic        request_write,
   input  logic [9:0]  request_address,
@@ -28,7 +29,8 @@
   output logic        ctrl_refine,
   output logic        ctrl_et,
   output logic [12:0] picture_width,
-  output logic [12:0] picture_height
+  output logic [12:0] picture_height,
+  output logic [7:0]  part_en
 );
 
   localparam logic [9:0] ID_INDEX         = 10'h000;
@@ -40,10 +42,12 @@
   localparam logic [9:0] JOB_COUNT_INDEX  = 10'h006;
   localparam logic [9:0] TILE_COUNT_INDEX = 10'h007;
   localparam logic [9:0] ET_COUNT_INDEX   = 10'h008;
+  localparam logic [9:0] PART_EN_INDEX    = 10'h009;
 
   logic [2:0]  ctrl_q;
   logic [12:0] width_q;
   logic [12:0] height_q;
+  logic [7:0]  part_en_q;
   logic        fill_err_q;
   logic        desc_err_q;
   logic [31:0] err_job_q;
@@ -64,8 +68,10 @@
   logic [2:0]  ctrl_written;
   logic [12:0] width_written;
   logic [12:0] height_written;
+  logic [7:0]  part_en_written;
   logic        ctrl_refused;
   logic        size_refused;
+  logic        part_en_refused;
   logic        writable;
   logic        clear_fill_err;
   logic        clear_desc_err;
@@ -80,10 +86,12 @@
                            request_strobe[0] ? request_data[7:0] : width_q[7:0]};
   assign height_written = {request_strobe[3] ? request_data[28:24] : height_q[12:8],
                            request_strobe[2] ? request_data[23:16] : height_q[7:0]};
-  assign ctrl_refused   = !idle && (ctrl_written[2:1] != ctrl_q[2:1]);
-  assign size_refused   = !idle;
-  assign writable       = (request_address == CTRL_INDEX) || (request_address == STATUS_INDEX)
-                          || (request_address == PIC_SIZE_INDEX);
+  assign part_en_written = request_strobe[0] ? request_data[7:0] : part_en_q;
+  assign ctrl_refused    = !idle && (ctrl_written[2:1] != ctrl_q[2:1]);
+  assign size_refused    = !idle;
+  assign part_en_refused = (part_en_written == 8'd0);
+  assign writable        = (request_address == CTRL_INDEX) || (request_address == STATUS_INDEX)
+                           || (request_address == PIC_SIZE_INDEX) || (request_address == PART_EN_INDEX);
 
   assign clear_fill_err = write && (request_address == STATUS_INDEX) && request_strobe[0] && request_data[1];
   assign clear_desc_err = write && (request_address == STATUS_INDEX) && request_strobe[0] && request_data[2];
@@ -105,6 +113,19 @@
     end
   end
 
+  // partition enable
+  // Only both resets together enable every partition again, so a partition mapped out by software stays out through
+  // rst_n alone or aresetn alone. The slave starts no access while either reset is low. No write leaves 0, so 0 can
+  // only be a power-up value. It is replaced by 0xFF at the next edge, because with no partition enabled no job is
+  // ever dispatched.
+  always_ff @(posedge clk) begin
+    if ((!rst_n && !axi_reset_n) || (part_en_q == 8'd0)) begin
+      part_en_q <= 8'hff;
+    end else if (write && (request_address == PART_EN_INDEX) && !part_en_refused) begin
+      part_en_q <= part_en_written;
+    end
+  end
+
   // events are registered here first, away from the ports and the partitions
   // Tiles are delivered at the north end, so tile_event_q sits beside the
   // prediction port and tile_step_q carries the event to the counter.
@@ -196,6 +217,7 @@
       JOB_COUNT_INDEX:  read_data = job_count_q;
       TILE_COUNT_INDEX: read_data = tile_count_q;
       ET_COUNT_INDEX:   read_data = et_count_q;
+      PART_EN_INDEX:    read_data = {24'd0, part_en_q};
       default:          read_data = 32'd0;
     endcase
   end
@@ -212,7 +234,8 @@
       acknowledge_q       <= 1'b1;
       acknowledge_error_q <= write && (!writable
                              || ((request_address == CTRL_INDEX) && ctrl_refused)
-                             || ((request_address == PIC_SIZE_INDEX) && size_refused));
+                             || ((request_address == PIC_SIZE_INDEX) && size_refused)
+                             || ((request_address == PART_EN_INDEX) && part_en_refused));
       acknowledge_data_q  <= read ? read_data : 32'd0;
     end
   end
@@ -231,5 +254,6 @@
   assign ctrl_et           = ctrl_q[2];
   assign picture_width     = width_q;
   assign picture_height    = height_q;
+  assign part_en           = part_en_q;
 
 endmodule

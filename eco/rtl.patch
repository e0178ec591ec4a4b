# ============================================================================
# rtl.patch
# Walker change of the ECO revision: unprotected drops
# ============================================================================

diff -ruN a/rtl/walker/copy_build.sv b/rtl/walker/copy_build.sv
--- a/rtl/walker/copy_build.sv
+++ b/rtl/walker/copy_build.sv
@@ -15,10 +15,7 @@
   input  logic                bypass_consume,
   input  logic                miss_consume,
   input  logic [63:0]         node_word,
-  // Carried for a later revision that drops unprotected copies, unused here
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                node_failed,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic                node_take_bypass,
   input  logic                node_last,
   input  logic                at_limit,
@@ -31,6 +28,7 @@
   // Output register
   output logic                copy_valid,
   output logic [COPY_W-1:0]   copy_desc,
+  output logic                node_dropped,
 
   // Errors of the walk
   output logic                parity_error,
@@ -43,15 +41,19 @@
   logic                node_read;
   logic                produce;
   logic                copy_last;
+  logic                drop;
   logic [LINK_W-1:0]   node_link;
   logic [LABEL_W-1:0]  node_label;
   logic [COPY_W-1:0]   descriptor;
 
   assign consume   = list_consume | bypass_consume | miss_consume;
   assign node_read = list_consume | bypass_consume;
-  assign produce   = miss_consume | bypass_consume | (list_consume & !node_take_bypass);
+  assign drop      = node_read & node_failed & !node_take_bypass;
+  assign produce   = (miss_consume | bypass_consume | (list_consume & !node_take_bypass)) &
+                     !(drop & !copy_last);
 
-  assign copy_last = bypass_consume ? kept_last : node_last;
+  assign copy_last    = bypass_consume ? kept_last : node_last;
+  assign node_dropped = drop;
 
   assign node_link  = node_word[NODE_LINK +: LINK_W];
   assign node_label = node_word[NODE_LABEL +: LABEL_W];
@@ -60,7 +62,7 @@
   always_comb begin
     descriptor                              = '0;
     descriptor[COPY_HANDLE +: HANDLE_W]     = walk_handle;
-    if (miss_consume) begin
+    if (miss_consume | drop) begin
       descriptor[COPY_LAST]                 = 1'b1;
     end else if (bypass_consume) begin
       descriptor[COPY_LINK +: LINK_W]       = node_link;
diff -ruN a/rtl/walker/error_log.sv b/rtl/walker/error_log.sv
--- a/rtl/walker/error_log.sv
+++ b/rtl/walker/error_log.sv
@@ -16,16 +16,19 @@
   input  logic [SUBLSP_W-1:0] node_sublsp,
   input  logic                table_parity_error,
   input  logic [PTR_W-1:0]    table_pointer,
+  input  logic                node_dropped,
 
   // Register writes
   input  logic                clear_parity,
   input  logic                clear_limit,
   input  logic                clear_first,
+  input  logic                clear_status,
 
   // Register values
   output logic [15:0]         parity_errors,
   output logic [15:0]         limit_errors,
   output logic [31:0]         first_error,
+  output logic                unprotected_drop,
   output logic                err_event
 );
 
@@ -71,6 +74,15 @@
     end
   end
 
+  // Sticky drop status, a drop ahead of a clear in the same cycle
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      unprotected_drop <= 1'b0;
+    end else begin
+      unprotected_drop <= node_dropped | (unprotected_drop & !clear_status);
+    end
+  end
+
   // Error event
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff -ruN a/rtl/walker/repl_walker.sv b/rtl/walker/repl_walker.sv
--- a/rtl/walker/repl_walker.sv
+++ b/rtl/walker/repl_walker.sv
@@ -155,6 +155,7 @@
 
   logic                node_parity_error;
   logic                limit_error;
+  logic                node_dropped;
   logic [PTR_W-1:0]    error_pointer;
   logic [SUBLSP_W-1:0] error_sublsp;
 
@@ -177,6 +178,7 @@
     .kept_last        (kept_last),
     .copy_valid       (copy_valid),
     .copy_desc        (copy_desc),
+    .node_dropped     (node_dropped),
     .parity_error     (node_parity_error),
     .limit_error      (limit_error),
     .error_pointer    (error_pointer),
@@ -193,6 +195,8 @@
   logic             clear_parity;
   logic             clear_limit;
   logic             clear_first;
+  logic             clear_status;
+  logic             unprotected_drop;
   logic             table_parity_error;
   logic [PTR_W-1:0] table_pointer;
 
@@ -217,9 +221,11 @@
     .parity_errors      (parity_errors),
     .limit_errors       (limit_errors),
     .first_error        (first_error),
+    .unprotected_drop   (unprotected_drop),
     .clear_parity       (clear_parity),
     .clear_limit        (clear_limit),
     .clear_first        (clear_first),
+    .clear_status       (clear_status),
     .table_parity_error (table_parity_error),
     .table_pointer      (table_pointer)
   );
@@ -233,12 +239,15 @@
     .node_sublsp        (error_sublsp),
     .table_parity_error (table_parity_error),
     .table_pointer      (table_pointer),
+    .node_dropped       (node_dropped),
     .clear_parity       (clear_parity),
     .clear_limit        (clear_limit),
     .clear_first        (clear_first),
+    .clear_status       (clear_status),
     .parity_errors      (parity_errors),
     .limit_errors       (limit_errors),
     .first_error        (first_error),
+    .unprotected_drop   (unprotected_drop),
     .err_event          (err_event)
   );
 
diff -ruN a/rtl/walker/walk_loop.sv b/rtl/walker/walk_loop.sv
--- a/rtl/walker/walk_loop.sv
+++ b/rtl/walker/walk_loop.sv
@@ -191,6 +191,8 @@
   logic             pop_hit;
   logic             advance_list;
   logic             produce;
+  logic             drop;
+  logic             drop_last;
 
   assign node_word        = bank_rdata[current_bank];
   assign node_failed      = candidate_failed[current_bank];
@@ -206,7 +208,12 @@
   assign pop          = want_root & head_valid;
   assign pop_hit      = pop & head_hit;
   assign advance_list = list_consume & !selected_end;
-  assign produce      = miss_consume | bypass_consume | (list_consume & !node_take_bypass);
+
+  // A dropped copy uses no credit unless a release notice replaces it
+  assign drop         = (list_consume | bypass_consume) & node_failed & !node_take_bypass;
+  assign drop_last    = bypass_consume ? kept_last : node_last;
+  assign produce      = (miss_consume | bypass_consume | (list_consume & !node_take_bypass)) &
+                        !(drop & !drop_last);
 
   // --------------------------------------------------------------------------
   // Slot of the read in flight
diff -ruN a/rtl/walker/walker_cfg.sv b/rtl/walker/walker_cfg.sv
--- a/rtl/walker/walker_cfg.sv
+++ b/rtl/walker/walker_cfg.sv
@@ -32,9 +32,11 @@
   input  logic [15:0]           parity_errors,
   input  logic [15:0]           limit_errors,
   input  logic [31:0]           first_error,
+  input  logic                  unprotected_drop,
   output logic                  clear_parity,
   output logic                  clear_limit,
   output logic                  clear_first,
+  output logic                  clear_status,
   output logic                  table_parity_error,
   output logic [PTR_W-1:0]      table_pointer
 );
@@ -93,6 +95,7 @@
   assign clear_parity = register_write & (register_index == 4'd1);
   assign clear_limit  = register_write & (register_index == 4'd2);
   assign clear_first  = register_write & (register_index == 4'd3);
+  assign clear_status = register_write & (register_index == 4'd0) & request_data[0];
 
   // --------------------------------------------------------------------------
   // Table access, one SRAM cycle
@@ -183,6 +186,7 @@
 
   always_comb begin
     case (register_index)
+      4'd0:    register_value = {31'h0000_0000, unprotected_drop};
       4'd1:    register_value = {16'h0000, parity_errors};
       4'd2:    register_value = {16'h0000, limit_errors};
       4'd3:    register_value = first_error;

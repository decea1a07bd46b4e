--- a/rtl/hpe.sv
+++ b/rtl/hpe.sv
@@ -131,6 +131,8 @@
   logic         hdr_start;
   logic         hdr_out;
 
+  logic         skip_parse_err;
+
   hpe_config #(.NUM_CORES(NC)) u_config (
     .clk         (clk),
     .rst         (bridge_clk_rst),
@@ -143,6 +145,7 @@
     .bus_rdata   (bus_rdata),
     .engine_rst  (rst),
     .run         (run),
+    .skip_parse_err (skip_parse_err),
     .drained     (drained),
     .hdr_in      (hdr_start),
     .hdr_out     (hdr_out),
@@ -494,6 +497,7 @@
     .clk          (clk),
     .rst          (rst),
     .scan_en      (scan_en),
+    .skip_parse_err (skip_parse_err),
     .res_valid    (bus_res_valid),
     .res_pkt      (bus_res_pkt),
     .res_beats    (bus_res_beats),
--- a/rtl/hpe_config.sv
+++ b/rtl/hpe_config.sv
@@ -17,6 +17,7 @@
 
   input  logic         engine_rst,
   output logic         run,
+  output logic         skip_parse_err,
   input  logic         drained,
   input  logic         hdr_in,
   input  logic         hdr_out,
@@ -29,7 +30,7 @@
   input  logic [31:0]  cfg_rdata
 );
 
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
 
   logic bus_rst;
 
@@ -95,7 +96,7 @@
 
   always_comb begin
     case (cmd_addr[4:2])
-      3'd0:    reg_rdata = {31'd0, run};
+      3'd0:    reg_rdata = {30'd0, skip_parse_err, run};
       3'd1:    reg_rdata = {30'd0, run, drained};
       3'd2:    reg_rdata = {16'd0, VERSION, 8'(NUM_CORES)};
       3'd3:    reg_rdata = hdr_in_count;
@@ -165,11 +166,13 @@
   always_ff @(posedge clk) begin
     if (engine_rst) begin
       run           <= 1'b0;
+      skip_parse_err <= 1'b0;
       hdr_in_count  <= 32'd0;
       hdr_out_count <= 32'd0;
     end else begin
       if (!bus_rst && state == ACT && cmd_reg && cmd_we && cmd_addr[4:2] == CFG_CTRL[4:2]) begin
-        run <= cmd_wdata[0];
+        run            <= cmd_wdata[0];
+        skip_parse_err <= cmd_wdata[1];
       end
       if (hdr_in) begin
         hdr_in_count <= hdr_in_count + 32'd1;
--- a/rtl/hpe_modifier.sv
+++ b/rtl/hpe_modifier.sv
@@ -3,6 +3,7 @@
   input  logic         clk,
   input  logic         rst,
   input  logic         scan_en,
+  input  logic         skip_parse_err,
 
   input  logic         res_valid,
   input  logic [7:0]   res_pkt,
@@ -54,10 +55,22 @@
     end
   end
 
-  // Timeout (bit 4) or fault (bit 5) of the core skips the edit.
+  // A header takes SKIP_PARSE_ERR once, as its results enter the buffer,
+  // and its entry keeps the bit's decision to the last beat, so that a write
+  // while the header is in flight changes neither its edit nor its flags.
+  logic [1:0] entry_parse_skip;
+
+  always_ff @(posedge clk) begin
+    if (res_valid) begin
+      entry_parse_skip[res_pkt[0]] <= skip_parse_err && (res_flags[2] || res_flags[3]);
+    end
+  end
+
+  // Timeout (bit 4) or fault (bit 5) of the core skips the edit, and so does
+  // a short or cut parse taken with SKIP_PARSE_ERR.
   logic edit_skip;
 
-  assign edit_skip = entry_flags[edit_pkt[0]][4] || entry_flags[edit_pkt[0]][5];
+  assign edit_skip = entry_flags[edit_pkt[0]][4] || entry_flags[edit_pkt[0]][5] || entry_parse_skip[edit_pkt[0]];
 
   // CONFIGURATION PORT
   logic        config_req;
@@ -257,7 +270,7 @@
 
   assign out_entry  = out_pkt[0];
   assign core_stop  = entry_flags[out_entry][4] || entry_flags[out_entry][5];
-  assign out_status = {core_stop || edit_cut[out_entry], edit_cut[out_entry],
+  assign out_status = {core_stop || edit_cut[out_entry] || entry_parse_skip[out_entry], edit_cut[out_entry],
                        entry_flags[out_entry],
                        core_stop ? 56'd0 : entry_ometa[out_entry]};
 

--- a/rtl/glu.sv
+++ b/rtl/glu.sv
@@ -162,10 +162,10 @@
   logic                                smem_gate_enable;
   logic                                smem_clk;
 
-  // Inputs that no logic reads (HSIZE, byte address, chains of the top level)
+  // Inputs that no logic reads (byte address, chains of the top level)
   logic                                unused_inputs;
 
-  assign unused_inputs = ^{scan_in[22:20], ahb_size, ahb_addr[1:0]};
+  assign unused_inputs = ^{scan_in[22:20], ahb_addr[1:0]};
 
   // Map the numbered ports
   assign idx_valid[0]     = idx0_valid;
@@ -242,6 +242,7 @@
     .ahb_write    (ahb_write),
     .ahb_word     (ahb_addr[11:2]),
     .ahb_trans    (ahb_trans),
+    .ahb_size     (ahb_size),
     .ahb_wdata    (ahb_wdata),
     .ahb_ready    (ahb_ready),
     .ahb_readyout (ahb_readyout),
--- a/rtl/glu_ahb_csr.sv
+++ b/rtl/glu_ahb_csr.sv
@@ -11,6 +11,7 @@
   input  logic        ahb_write,
   input  logic [9:0]  ahb_word,
   input  logic [1:0]  ahb_trans,
+  input  logic [2:0]  ahb_size,
   input  logic [31:0] ahb_wdata,
   input  logic        ahb_ready,
   output logic        ahb_readyout,
@@ -30,9 +31,17 @@
   localparam logic [9:0]  WORD_TILES  = 10'h002;
   localparam logic [9:0]  WORD_FILLS  = 10'h003;
   localparam logic [9:0]  WORD_ID     = 10'h004;
-  localparam logic [31:0] ID_VALUE    = 32'h474C_0000 + 32'(LANES);
+  localparam logic [7:0]  REVISION    = 8'd1;
+  localparam logic [31:0] ID_VALUE    = {16'h474C, REVISION, 8'(LANES)};
+  localparam logic [2:0]  SIZE_WORD   = 3'b010;
 
   logic        transfer;
+  logic        unmapped;
+  logic        read_only;
+  logic        bad_size;
+  logic        error;
+  logic        error_first;
+  logic        error_second;
   logic        write_q;
   logic        read_q;
   logic [9:0]  word_q;
@@ -44,19 +53,38 @@
 
   assign unused_bits = ^{ahb_trans[0], ahb_wdata[31:4]};
 
+  // Decode the ERROR cases in the address phase
+  assign unmapped  = ahb_word > WORD_ID;
+  assign read_only = ahb_write && (ahb_word != WORD_CTRL);
+  assign bad_size  = ahb_size != SIZE_WORD;
+  assign error     = transfer && (unmapped || read_only || bad_size);
+
   // Register the address phase
+  // An answered transfer neither writes nor reads, so its data phase is the ERROR response alone.
   always_ff @(posedge hclk) begin
     if (!ahb_reset_n) begin
       write_q <= 1'b0;
       read_q  <= 1'b0;
       word_q  <= '0;
     end else if (ahb_ready) begin
-      write_q <= transfer && ahb_write;
-      read_q  <= transfer && !ahb_write;
+      write_q <= transfer && ahb_write && !error;
+      read_q  <= transfer && !ahb_write && !error;
       word_q  <= ahb_word;
     end
   end
 
+  // Two-cycle ERROR response
+  // The first cycle holds HREADYOUT low, so no address phase is sampled in it.
+  always_ff @(posedge hclk) begin
+    if (!ahb_reset_n) begin
+      error_first  <= 1'b0;
+      error_second <= 1'b0;
+    end else begin
+      error_first  <= error;
+      error_second <= error_first;
+    end
+  end
+
   // Write CTRL at the end of the data phase
   always_ff @(posedge hclk) begin
     if (!ahb_reset_n) begin
@@ -79,7 +107,7 @@
   end
 
   assign ahb_rdata    = read_q ? read_value : '0;
-  assign ahb_readyout = 1'b1;
-  assign ahb_resp     = 1'b0;
+  assign ahb_readyout = !error_first;
+  assign ahb_resp     = error_first || error_second;
 
 endmodule

--- a/rtl/pdec_regs.sv
+++ b/rtl/pdec_regs.sv
@@ -84,6 +84,7 @@
   logic picture_write;
   logic commit_write;
   logic status_write;
+  logic id_write;
 
   always_comb begin
     write = access && reg_write;
@@ -96,6 +97,7 @@
     picture_write = write && picture_address && !bank_committed;
     commit_write = write && (reg_addr == ADDR_COMMIT);
     status_write = write && (reg_addr == ADDR_STATUS);
+    id_write = write && (reg_addr == ADDR_ID);
   end
 
   // tables, cleared through the write bus during reset
@@ -277,12 +279,24 @@
     end
   end
 
+  // Write data bit 6 does not cross the register port, so any write to
+  // STATUS clears the flag of a write to ID.
+  logic id_write_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      id_write_q <= 1'b0;
+    end else begin
+      id_write_q <= id_write || (id_write_q && !status_write);
+    end
+  end
+
   // Metal revision
   // Each bit comes from a tie cell of its own, which keeps its name through
   // synthesis and layout, so that a later revision can find the bit's net.
   logic [3:0] metal_revision;
 
-  pdec_tie #(.VALUE(1'b0)) u_metal_revision_0 (
+  pdec_tie #(.VALUE(1'b1)) u_metal_revision_0 (
     .value(metal_revision[0])
   );
 
@@ -322,6 +336,7 @@
       read_data[1:0] = commit_q;
     end else if (reg_addr == ADDR_STATUS) begin
       read_data[9:8] = ~commit_q;
+      read_data[6] = id_write_q;
       read_data[5:0] = flags_q;
     end else if (reg_addr == ADDR_ID) begin
       read_data = {ID_BLOCK, ID_RELEASE, 4'h0, metal_revision};
--- a/model/pdec_model.sv
+++ b/model/pdec_model.sv
@@ -42,11 +42,12 @@
   localparam int STATUS_SYNTAX = 3;
   localparam int STATUS_COL_MAP = 4;
   localparam int STATUS_STREAM = 5;
+  localparam int STATUS_ID_WRITE = 6;
 
-  // ID register: block code, release 1.5 and metal revision 0
+  // ID register: block code, release 1.5 and metal revision 1
   localparam logic [15:0] ID_BLOCK = 16'h5044;
   localparam logic [7:0] ID_RELEASE = 8'h15;
-  localparam logic [3:0] ID_METAL_REVISION = 4'h0;
+  localparam logic [3:0] ID_METAL_REVISION = 4'h1;
 
   // co-located stream decoder results
   localparam int CODE_MORE = 0;
@@ -358,6 +359,7 @@
     fab_item_t wr_expected[$];
     bit write_cut;
     logic [5:0] status_flags;
+    bit id_write_flag;
 
     // table banks
     bit [4:0] l0_pic_id[2][32];
@@ -454,6 +456,7 @@
       constrained_intra = '{0, 0};
       commit = 0;
       status_flags = 0;
+      id_write_flag = 0;
       picture_active = 0;
       mb_open = 0;
       headers_taken = 0;
@@ -543,6 +546,9 @@
         commit |= data[1:0];
       end else if (address == 8'h89) begin
         status_flags &= ~data[5:0];
+        id_write_flag = 0;
+      end else if (address == 8'h8A) begin
+        id_write_flag = 1;
       end
     endfunction
 
@@ -564,6 +570,7 @@
         data[1:0] = commit;
       end else if (address == 8'h89) begin
         data[5:0] = status_flags;
+        data[STATUS_ID_WRITE] = id_write_flag;
         data[9:8] = ~commit;
       end else if (address == 8'h8A) begin
         data = {ID_BLOCK, ID_RELEASE, 4'h0, ID_METAL_REVISION};
--- a/tb/pdec_tb.sv
+++ b/tb/pdec_tb.sv
@@ -3431,14 +3431,22 @@
     reg_write(ADDR_STATUS, 32'h4);
     reg_read(ADDR_STATUS, value, 32'hFFFF_FCFF);
 
-    // ID reads the same while a picture decodes, and a write to it changes nothing. The address
-    // above it holds no register and reads 0.
+    // ID reads the same while a picture decodes, and a write to it only sets STATUS.id_write,
+    // which the next write to STATUS clears. The address above it holds no register and reads 0.
     reg_read(ADDR_ID, value);
+    if (value[3:0] != 4'h1)
+      fail($sformatf("ID reads metal revision %h, not 1", value[3:0]));
     reg_write(ADDR_ID, ~value);
     reg_read(ADDR_ID, value);
     reg_write(ADDR_ID + 8'h1, 32'hFFFF_FFFF);
     reg_read(ADDR_ID + 8'h1, value);
     reg_read(ADDR_STATUS, value, 32'hFFFF_FCFF);
+    if (!value[6])
+      fail("STATUS.id_write is clear after a write to ID");
+    reg_write(ADDR_STATUS, 32'h0);
+    reg_read(ADDR_STATUS, value, 32'hFFFF_FCFF);
+    if (value[6])
+      fail("STATUS.id_write stays set after a write to STATUS");
 
     wait_idle(400000);
     for (int k = 0; k < 3; k++) begin

ORDER_CTRL lock and metal revision change of release 1.3 (ORDER_CTRL bit 31,
ID bits 11:8). Written with git diff against the RTL of release 1.2. The flow
takes it back out of a copy of rtl/ to rebuild the release 1.2 layout
(flow/base_rtl.sh).

diff --git a/rtl/ord_config.sv b/rtl/ord_config.sv
index 852c13c..ff482a0 100644
--- a/rtl/ord_config.sv
+++ b/rtl/ord_config.sv
@@ -119,6 +119,7 @@ module ord_config
   logic [15:0] underflow_count;
   logic [31:0] ahead_cycles;
   logic [1:0]  order_ctrl;
+  logic        order_lock;
 
   // merged write data
   logic [31:0] limit_merged;
@@ -172,16 +173,20 @@ module ord_config
       underflow_count  <= '0;
       ahead_cycles     <= '0;
       order_ctrl       <= '0;
+      order_lock       <= 1'b0;
     end else begin
       // window limit
       if (write_hit[REG_WINDOW_LIM]) begin
         limit <= limit_clamped;
       end
 
-      // ordering control
-      if (write_hit[REG_ORDER_CTRL]) begin
+      // ordering control, frozen once locked
+      if (write_hit[REG_ORDER_CTRL] && !order_lock) begin
         order_ctrl <= order_merged;
       end
+      if (write_hit[REG_ORDER_CTRL] && byte_mask[ORDER_LOCK_BIT] && write_value[ORDER_LOCK_BIT]) begin
+        order_lock <= 1'b1;
+      end
 
       // group map, applied after its completion is picked
       if (map_write) begin
@@ -247,13 +252,16 @@ module ord_config
   // the commit path.
   logic       lane0_order_write;
   logic [1:0] lane0_order_merged;
+  logic       lane1_lock_seen;
 
   assign lane0_order_write  = request_word[0][LOCAL_BIT] & is_write[0] & has_data[0] & register_exists[0]
                             & (register_number[0][3:0] == REG_ORDER_CTRL);
   assign lane0_order_merged = request_word[0][32] ? request_word[0][DW3_LSB +: 2] : order_ctrl;
+  assign lane1_lock_seen    = order_lock | (lane0_order_write & request_word[0][35]
+                                            & request_word[0][DW3_LSB + ORDER_LOCK_BIT]);
 
   assign order_strict[0] = order_ctrl;
-  assign order_strict[1] = lane0_order_write ? lane0_order_merged : order_ctrl;
+  assign order_strict[1] = (lane0_order_write && !order_lock) ? lane0_order_merged : order_ctrl;
 
   always_comb begin
     for (int l = 0; l < LANES; l++) begin
@@ -270,7 +278,8 @@ module ord_config
           REG_FLAG_WAITS:  read_value[l] = flag_wait_cycles;
           REG_UNDERFLOWS:  read_value[l] = {16'd0, underflow_count};
           REG_AHEAD_HOLDS: read_value[l] = ahead_cycles;
-          REG_ORDER_CTRL:  read_value[l] = {30'd0, (l == 0) ? order_ctrl : order_strict[1]};
+          REG_ORDER_CTRL:  read_value[l] = {(l == 0) ? order_lock : lane1_lock_seen, 29'd0,
+                                            (l == 0) ? order_ctrl : order_strict[1]};
           default:         read_value[l] = '0;
         endcase
       end
diff --git a/rtl/ord_pkg.sv b/rtl/ord_pkg.sv
index e121879..d91d6ba 100644
--- a/rtl/ord_pkg.sv
+++ b/rtl/ord_pkg.sv
@@ -76,8 +76,10 @@ package ord_pkg;
   localparam logic [3:0] REG_UNDERFLOWS  = 4'd8;
   localparam logic [3:0] REG_AHEAD_HOLDS = 4'd9;
   localparam logic [3:0] REG_ORDER_CTRL  = 4'd10;
+  localparam int         ORDER_LOCK_BIT  = 31;
 
-  localparam logic [31:0] ID_VALUE = 32'h4F52_0001;
+  // ID: block code, metal revision in bits 11:8, base revision
+  localparam logic [31:0] ID_VALUE = 32'h4F52_0101;
   localparam logic [3:0]  GROUP_SHIFT_RESET = 4'd8;
 
   // ----------------------------------------------------------------------------

Ordering control change of release 1.2 (ORDER_CTRL, configuration register 10).
Written with git diff against the RTL of release 1.1. The flow takes it back
out of a copy of rtl/ to rebuild the release 1.1 layout (flow/base_rtl.sh).

diff --git a/rtl/emuwren_ord.sv b/rtl/emuwren_ord.sv
index 708f42d..f24ad22 100644
--- a/rtl/emuwren_ord.sv
+++ b/rtl/emuwren_ord.sv
@@ -141,6 +141,7 @@ module emuwren_ord
   // ----------------------------------------------------------------------------
   logic [3:0]                      group_shift;
   logic                            map_pending;
+  logic [LANES-1:0][1:0]           order_strict;
   logic [LANES-1:0]                cfg_execute;
   logic [LANES-1:0][WORD_BITS-1:0] cfg_request;
   logic [LANES-1:0]                cfg_map_write;
@@ -163,6 +164,7 @@ module emuwren_ord
     .sweep           (sweep),
     .group_shift     (group_shift),
     .map_pending     (map_pending),
+    .order_strict    (order_strict),
     .cfg_execute     (cfg_execute),
     .cfg_request     (cfg_request),
     .cfg_map_write   (cfg_map_write),
@@ -195,6 +197,7 @@ module emuwren_ord
     .completion_word   (cfg_completion),
     .group_shift       (group_shift),
     .map_pending       (map_pending),
+    .order_strict      (order_strict),
     .limit             (limit),
     .map_commit_pick   (map_commit_pick),
     .occupancy         (occupancy),
diff --git a/rtl/ord_config.sv b/rtl/ord_config.sv
index cf40ede..852c13c 100644
--- a/rtl/ord_config.sv
+++ b/rtl/ord_config.sv
@@ -21,6 +21,7 @@ module ord_config
   output logic [LANES-1:0][WORD_BITS-1:0]  completion_word,
   output logic [3:0]                       group_shift,
   output logic                             map_pending,
+  output logic [LANES-1:0][1:0]            order_strict,
 
   // window and visibility
   output logic [5:0]                       limit,
@@ -117,14 +118,17 @@ module ord_config
   logic [31:0] flag_wait_cycles;
   logic [15:0] underflow_count;
   logic [31:0] ahead_cycles;
+  logic [1:0]  order_ctrl;
 
   // merged write data
   logic [31:0] limit_merged;
   logic [31:0] map_merged;
+  logic [1:0]  order_merged;
   logic [5:0]  limit_clamped;
 
   assign limit_merged = ({26'd0, limit} & ~byte_mask) | (write_value & byte_mask);
   assign map_merged   = ({28'd0, group_shift} & ~byte_mask) | (write_value & byte_mask);
+  assign order_merged = (order_ctrl & ~byte_mask[1:0]) | (write_value[1:0] & byte_mask[1:0]);
 
   always_comb begin
     if (limit_merged < 32'd2) begin
@@ -167,12 +171,18 @@ module ord_config
       flag_wait_cycles <= '0;
       underflow_count  <= '0;
       ahead_cycles     <= '0;
+      order_ctrl       <= '0;
     end else begin
       // window limit
       if (write_hit[REG_WINDOW_LIM]) begin
         limit <= limit_clamped;
       end
 
+      // ordering control
+      if (write_hit[REG_ORDER_CTRL]) begin
+        order_ctrl <= order_merged;
+      end
+
       // group map, applied after its completion is picked
       if (map_write) begin
         pending_shift <= map_merged[3:0];
@@ -230,6 +240,21 @@ module ord_config
   assign status_seen     = {ack_underflowed, seq_dropped} & ~({2{write_hit[REG_STATUS]}} & byte_mask[1:0] & write_value[1:0]);
   assign high_water_seen = write_hit[REG_HIGH_WATER] ? 6'd0 : high_water;
 
+  // Lane 0 is ordered under the value before a write of this cycle. Lane 1
+  // takes the new value only when the write is on lane 0, since a write's
+  // own completion is ordered under the old one. Lane 1 is never committed
+  // without lane 0, so its value leaves out the execute term and stays off
+  // the commit path.
+  logic       lane0_order_write;
+  logic [1:0] lane0_order_merged;
+
+  assign lane0_order_write  = request_word[0][LOCAL_BIT] & is_write[0] & has_data[0] & register_exists[0]
+                            & (register_number[0][3:0] == REG_ORDER_CTRL);
+  assign lane0_order_merged = request_word[0][32] ? request_word[0][DW3_LSB +: 2] : order_ctrl;
+
+  assign order_strict[0] = order_ctrl;
+  assign order_strict[1] = lane0_order_write ? lane0_order_merged : order_ctrl;
+
   always_comb begin
     for (int l = 0; l < LANES; l++) begin
       read_value[l] = '0;
@@ -245,6 +270,7 @@ module ord_config
           REG_FLAG_WAITS:  read_value[l] = flag_wait_cycles;
           REG_UNDERFLOWS:  read_value[l] = {16'd0, underflow_count};
           REG_AHEAD_HOLDS: read_value[l] = ahead_cycles;
+          REG_ORDER_CTRL:  read_value[l] = {30'd0, (l == 0) ? order_ctrl : order_strict[1]};
           default:         read_value[l] = '0;
         endcase
       end
diff --git a/rtl/ord_pkg.sv b/rtl/ord_pkg.sv
index 747a4e5..e121879 100644
--- a/rtl/ord_pkg.sv
+++ b/rtl/ord_pkg.sv
@@ -75,6 +75,7 @@ package ord_pkg;
   localparam logic [3:0] REG_FLAG_WAITS  = 4'd7;
   localparam logic [3:0] REG_UNDERFLOWS  = 4'd8;
   localparam logic [3:0] REG_AHEAD_HOLDS = 4'd9;
+  localparam logic [3:0] REG_ORDER_CTRL  = 4'd10;
 
   localparam logic [31:0] ID_VALUE = 32'h4F52_0001;
   localparam logic [3:0]  GROUP_SHIFT_RESET = 4'd8;
diff --git a/rtl/ord_rob.sv b/rtl/ord_rob.sv
index e3512aa..2d8c959 100644
--- a/rtl/ord_rob.sv
+++ b/rtl/ord_rob.sv
@@ -21,6 +21,7 @@ module ord_rob
   // configuration
   input  logic [3:0]                       group_shift,
   input  logic                             map_pending,
+  input  logic [LANES-1:0][1:0]            order_strict,
   output logic [LANES-1:0]                 cfg_execute,
   output logic [LANES-1:0][WORD_BITS-1:0]  cfg_request,
   output logic [LANES-1:0]                 cfg_map_write,
@@ -269,6 +270,8 @@ module ord_rob
   // ----------------------------------------------------------------------------
   // Transfer to the window
   // ----------------------------------------------------------------------------
+  // ORDER_CTRL clears the RO and IDO that the window orders by. The word keeps
+  // its own bits.
   logic [LANES-1:0][WORD_BITS-1:0] out_word;
   attr_t [LANES-1:0]               out_attr;
 
@@ -276,6 +279,8 @@ module ord_rob
     for (int l = 0; l < LANES; l++) begin
       out_word[l]                      = is_local[l] ? cfg_completion[l] : data_word[l];
       out_attr[l]                      = decode(out_word[l]);
+      out_attr[l].ro                   = out_attr[l].ro & ~order_strict[l][0];
+      out_attr[l].ido                  = out_attr[l].ido & ~order_strict[l][1];
       out_word[l][GROUP_MSB:GROUP_LSB] = group_of(out_attr[l].order_id, group_shift);
     end
   end

--- a/rtl/pixel_packer.sv
+++ b/rtl/pixel_packer.sv
@@ -3,7 +3,8 @@
 // and the one-cycle loop holds only the phase, the position in groups of four pixels, the left groups
 // still to come and the slot counter of each half. The byte shift and the pixel assembly follow in two
 // pipeline stages, where each pixel takes its half, slot and bank from the lane of the split pixel
-// (WL mod 4), so pixels leave two cycles after their bytes arrive.
+// (WL mod 4), so pixels leave two cycles after their bytes arrive. With SPLIT_ANY set the group that
+// holds the split pixel counts in both halves, so the split may fall at any pixel.
 module pixel_packer (
   input  logic                hclk,
   input  logic                hresetn,
@@ -82,15 +83,17 @@
   endfunction
 
   typedef struct packed {
+    logic        split_any;
     logic [1:0]  packing;
     logic [12:0] hactive;
     logic [1:0]  mode;
   } config_t;
 
-  localparam config_t CONFIG_RESET = '{packing: RGB_24, hactive: 13'd3840, mode: 2'd1};
+  localparam config_t CONFIG_RESET = '{split_any: 1'b0, packing: RGB_24, hactive: 13'd3840, mode: 2'd1};
 
   // Registers, hclk
   logic [1:0]           held_packing;
+  logic                 held_split_any;
   logic                 packer_ctrl_hit;
   logic                 hactive_hit;
   logic                 out_ctrl_hit;
@@ -106,6 +109,7 @@
   logic [13:0]          left_groups;
   logic [13:0]          right_groups;
   logic [12:0]          split_groups;
+  logic                 split_mode_any;
   logic [1:0]           split_lane;
   logic                 split_partial;
   logic [1:0]           left_last_lane;
@@ -135,6 +139,8 @@
   logic [2:0]           left_room;
   logic [2:0]           left_seen;
   logic [2:0]           right_seen;
+  logic [2:0]           left_last;
+  logic [2:0]           straddle;
   logic [1:0]           groups_left;
   logic [1:0]           groups_right;
   logic [3:0][10:0]     position_step;
@@ -224,11 +230,13 @@
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       held_packing <= RGB_24;
+      held_split_any <= 1'b0;
       held_hactive <= 13'd3840;
       held_out_ctrl <= 4'h5;
     end else if (bus_write) begin
       if (packer_ctrl_hit) begin
         held_packing <= bus_wdata[1:0];
+        held_split_any <= bus_wdata[4];
       end
       if (hactive_hit) begin
         held_hactive <= bus_wdata[12:0];
@@ -244,6 +252,7 @@
     read_word = '0;
     if (bus_addr == PACKER_CTRL_ADDR) begin
       read_word[1:0] = held_packing;
+      read_word[4] = held_split_any;
     end
     if (bus_addr == HACTIVE_ADDR) begin
       read_word[12:0] = held_hactive;
@@ -262,7 +271,8 @@
   end
 
   // Link copies
-  assign held_config = '{packing: held_packing, hactive: held_hactive, mode: held_out_ctrl[1:0]};
+  assign held_config = '{split_any: held_split_any, packing: held_packing, hactive: held_hactive,
+                        mode: held_out_ctrl[1:0]};
 
   config_load #(
     .WIDTH      ($bits(config_t)),
@@ -283,10 +293,12 @@
       packing <= RGB_24;
       hactive <= 13'd3840;
       split_mode <= 1'b0;
+      split_mode_any <= 1'b0;
     end else if (load) begin
       packing <= stable_config.packing;
       hactive <= stable_config.hactive;
       split_mode <= stable_config.mode == MODE_SPLIT;
+      split_mode_any <= stable_config.split_any;
     end
   end
 
@@ -294,7 +306,8 @@
   assign line_groups = ({1'b0, hactive} + 14'd3) >> 2;
   assign left_groups = ({1'b0, hactive} + 14'd7) >> 3;
   assign right_groups = ({2'b0, hactive[12:1]} + 14'd3) >> 2;
-  assign split_groups = 13'(({1'b0, hactive} + 14'd1) >> 3);
+  // With SPLIT_ANY the left half takes every group that holds a left pixel, ceil(WL / 4).
+  assign split_groups = split_mode_any ? 13'(left_groups) : 13'(({1'b0, hactive} + 14'd1) >> 3);
 
   // Lane of the split pixel
   // split_lane is WL mod 4 in split mode and 0 in normal mode. It is taken from the width alone,
@@ -483,7 +496,12 @@
 
   assign groups_seen = {groups == 2'd3, groups >= 2'd2, groups != 2'd0};
   assign left_seen = groups_seen & left_room;
-  assign right_seen = groups_seen & ~left_room;
+  // The last left group also counts as a right group when the split falls inside it.
+  assign left_last[0] = !left_remaining[12] && left_remaining[11:1] == 11'd0 && left_remaining[0];
+  assign left_last[1] = !left_remaining[12] && left_remaining[11:2] == 10'd0 && left_remaining[1:0] == 2'd2;
+  assign left_last[2] = !left_remaining[12] && left_remaining[11:2] == 10'd0 && left_remaining[1:0] == 2'd3;
+  assign straddle = split_mode_any && split_partial ? left_last : 3'd0;
+  assign right_seen = groups_seen & (~left_room | straddle);
   assign groups_left = {left_seen[1], left_seen[0] & !left_seen[1] | left_seen[2]};
   assign groups_right = 2'(right_seen[0]) + 2'(right_seen[1]) + 2'(right_seen[2]);
 

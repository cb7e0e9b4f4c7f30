--- a/rtl/pixel_packer.sv
+++ b/rtl/pixel_packer.sv
@@ -5,6 +5,8 @@
 // counter of each half. The byte shift, pixel assembly with 4:2:2 chroma pairing, the width cut
 // and the bank decode follow in two pipeline stages, so pixels leave two cycles after their bytes
 // arrive. Every line and half-line starts on a row, and the last pixel of each is marked.
+// With SPLIT_ANY the halves may meet inside a group of four. That group then counts in both
+// halves, and the right half's pixels move down by WL mod 4 slots so that pixel WL starts a row.
 module pixel_packer (
   input  logic                hclk,
   // config_load also samples hresetn as data, to hold the copies while the registers are in reset
@@ -79,6 +81,7 @@
 
   // Registers, hclk
   logic [1:0]           held_packing;
+  logic                 held_split_any;
   logic                 packer_ctrl_hit;
   logic                 hactive_hit;
   logic                 out_ctrl_hit;
@@ -92,6 +95,11 @@
   logic [13:0]          left_groups;
   logic [13:0]          right_groups;
   logic [12:0]          split_groups;
+  logic                 split_mode_any;
+  logic [1:0]           split_lane;
+  logic                 split_partial;
+  logic [1:0]           left_last_lane;
+  logic [12:0]          boundary_groups;
   logic [8:0]           advance_left;
   logic [8:0]           advance_right;
   logic [12:0]          split_start;
@@ -113,6 +121,8 @@
   logic [2:0]           left_room;
   logic [2:0]           left_seen;
   logic [2:0]           right_seen;
+  logic [2:0]           left_last;
+  logic [2:0]           straddle;
   logic [1:0]           groups_left;
   logic [1:0]           groups_right;
   logic [3:0][10:0]     position_step;
@@ -151,10 +161,18 @@
   logic [2:0][3:0][9:0] chroma;
   logic [2:0][3:0][9:0] luma;
   logic [11:0][29:0]    assembled;
+  logic                 straddle_now;
+  logic [1:0]           first_right;
   logic [2:0]           group_right;
   logic [2:0][1:0]      group_offset;
   slot_t [2:0]          group_base;
   slot_t [2:0]          group_slot;
+  slot_t [2:0]          group_low_slot;
+  slot_t                right_before;
+  logic [2:0]           group_straddle;
+  logic [11:0]          pixel_right;
+  slot_t [11:0]         pixel_slot;
+  logic [11:0][1:0]     pixel_lane;
   logic [2:0][10:0]     group_x;
   logic [2:0]           group_full;
   logic [2:0]           group_tail;
@@ -165,6 +183,7 @@
   logic [11:0][3:0]     bank;
   logic [11:0][8:0]     row;
   logic [11:0][3:1]     bank_upper;
+  logic [11:0]          bank_parity;
   logic                 first_pixel;
 
   // Register write
@@ -175,11 +194,13 @@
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
@@ -195,6 +216,7 @@
     read_word = '0;
     if (bus_addr == PACKER_CTRL_ADDR) begin
       read_word[1:0] = held_packing;
+      read_word[4] = held_split_any;
     end
     if (bus_addr == HACTIVE_ADDR) begin
       read_word[12:0] = held_hactive;
@@ -227,10 +249,12 @@
       packing <= RGB_24;
       hactive <= 13'd3840;
       split_mode <= 1'b0;
+      split_mode_any <= 1'b0;
     end else if (load) begin
       packing <= held_packing;
       hactive <= held_hactive;
       split_mode <= held_out_ctrl[1:0] == MODE_SPLIT;
+      split_mode_any <= held_split_any;
     end
   end
 
@@ -240,6 +264,14 @@
   assign right_groups = ({2'b0, hactive[12:1]} + 14'd3) >> 2;
   assign split_groups = 13'(({1'b0, hactive} + 14'd1) >> 3);
 
+  // Split at any pixel
+  // split_lane is WL mod 4, the lane of pixel WL, and stays 0 unless SPLIT_ANY is set. The left
+  // half then counts every group that holds a left pixel, ceil(WL / 4) of them.
+  assign split_lane = split_mode && split_mode_any ? 2'((hactive[2:0] + 3'd1) >> 1) : 2'd0;
+  assign split_partial = split_lane != 2'd0;
+  assign left_last_lane = split_lane - 2'd1;
+  assign boundary_groups = split_mode_any ? 13'(left_groups) : split_groups;
+
   // Line advance in dozens of slots, rounded up so that the next line starts on a row. A long
   // division by three, for configuration values only.
   function automatic logic [8:0] to_dozens(input logic [13:0] groups_in);
@@ -262,13 +294,20 @@
   always_ff @(posedge link_clk) begin
     advance_left <= to_dozens(split_mode ? left_groups : line_groups);
     advance_right <= split_mode ? to_dozens(right_groups) : '0;
-    split_start <= split_mode ? split_groups : 13'h0fff;
+    split_start <= split_mode ? boundary_groups : 13'h0fff;
   end
 
   // Last pixels of the line and of the left half
+  // With SPLIT_ANY the left half ends in group (WL - 1) div 4, which is (HACTIVE - 1) div 8.
   always_ff @(posedge link_clk) begin
     last_position <= hactive - 13'd1;
-    left_last_group <= split_mode ? 12'(split_groups - 13'd1) : 12'hfff;
+    if (!split_mode) begin
+      left_last_group <= 12'hfff;
+    end else if (split_mode_any) begin
+      left_last_group <= 12'((hactive - 13'd1) >> 3);
+    end else begin
+      left_last_group <= 12'(split_groups - 13'd1);
+    end
   end
 
   // Line bookkeeping
@@ -357,9 +396,15 @@
   assign left_room[1] = !left_remaining[12] && left_remaining[11:1] != 11'd0;
   assign left_room[2] = !left_remaining[12] && (left_remaining[11:2] != 10'd0 || left_remaining[1:0] == 2'd3);
 
+  // The group that holds the split pixel is the last left group and also the first right group.
+  assign left_last[0] = !left_remaining[12] && left_remaining[11:1] == 11'd0 && left_remaining[0];
+  assign left_last[1] = !left_remaining[12] && left_remaining[11:2] == 10'd0 && left_remaining[1:0] == 2'd2;
+  assign left_last[2] = !left_remaining[12] && left_remaining[11:2] == 10'd0 && left_remaining[1:0] == 2'd3;
+  assign straddle = split_partial ? left_last : 3'd0;
+
   assign groups_seen = {groups == 2'd3, groups >= 2'd2, groups != 2'd0};
   assign left_seen = groups_seen & left_room;
-  assign right_seen = groups_seen & ~left_room;
+  assign right_seen = groups_seen & (~left_room | straddle);
   assign groups_left = {left_seen[1], left_seen[0] & !left_seen[1] | left_seen[2]};
   assign groups_right = 2'(right_seen[0]) + 2'(right_seen[1]) + 2'(right_seen[2]);
 
@@ -540,18 +585,51 @@
 
   // Slots and width cut
   // Group j goes right once the left groups of the cycle are used up; in normal mode that never
-  // happens for a completed group.
+  // happens for a completed group. A group that holds the split pixel is also the first right group.
   always_comb begin
+    straddle_now = 1'b0;
     for (int group = 0; group < 3; group++) begin
-      group_right[group] = 2'(group) >= unpack_groups_left;
-      group_offset[group] = group_right[group] ? 2'(2'(group) - unpack_groups_left) : 2'(group);
-      group_base[group] = group_right[group] ? unpack_right : unpack_left;
-      group_slot[group] = slot_add(group_base[group], group_offset[group]);
       group_x[group] = unpack_position + 11'(group);
       group_full[group] = group_x[group] < hactive[12:2];
       group_tail[group] = group_x[group] == hactive[12:2];
       group_line_end[group] = group_x[group] == last_position[12:2];
       group_left_end[group] = {1'b0, group_x[group]} == left_last_group;
+      group_straddle[group] = split_partial && group_left_end[group];
+      if (group_straddle[group] && 2'(group) < unpack_groups_left) begin
+        straddle_now = 1'b1;
+      end
+    end
+
+    first_right = unpack_groups_left - 2'(straddle_now);
+    for (int group = 0; group < 3; group++) begin
+      group_right[group] = 2'(group) >= first_right;
+      group_offset[group] = group_right[group] ? 2'(2'(group) - first_right) : 2'(group);
+      group_base[group] = group_right[group] ? unpack_right : unpack_left;
+      group_slot[group] = slot_add(group_base[group], group_offset[group]);
+    end
+
+    // Lanes below split_lane of a right group fill the slot quad before the group's own, and those
+    // of the split group are still left pixels.
+    if (unpack_right.quad == 2'd0) begin
+      right_before = '{dozen: unpack_right.dozen - 9'd1, quad: 2'd2};
+    end else begin
+      right_before = '{dozen: unpack_right.dozen, quad: unpack_right.quad - 2'd1};
+    end
+    group_low_slot[0] = group_straddle[0] ? unpack_left : right_before;
+    group_low_slot[1] = group_straddle[1] ? slot_add(unpack_left, 2'd1) : group_slot[0];
+    group_low_slot[2] = group_straddle[2] ? slot_add(unpack_left, 2'd2) : group_slot[1];
+
+    for (int group = 0; group < 3; group++) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        if (group_right[group] && 2'(lane) < split_lane) begin
+          pixel_right[4 * group + lane] = !group_straddle[group];
+          pixel_slot[4 * group + lane] = group_low_slot[group];
+        end else begin
+          pixel_right[4 * group + lane] = group_right[group];
+          pixel_slot[4 * group + lane] = group_slot[group];
+        end
+        pixel_lane[4 * group + lane] = pixel_right[4 * group + lane] ? 2'(lane) - split_lane : 2'(lane);
+      end
     end
   end
 
@@ -561,16 +639,18 @@
         keep[4 * group + lane] = 2'(group) < unpack_groups && !unpack_overrun
                                  && (group_full[group] || group_tail[group] && 2'(lane) < hactive[1:0]);
         line_last[4 * group + lane] = group_line_end[group] && 2'(lane) == last_position[1:0]
-                                      || group_left_end[group] && lane == 3;
+                                      || group_left_end[group] && 2'(lane) == left_last_lane;
         if (!split_mode) begin
           bank[4 * group + lane] = {group_slot[group].quad, 2'(lane)};
           row[4 * group + lane] = group_slot[group].dozen;
-        end else if ({group_slot[group].quad, 2'(lane)} >= 4'd6) begin
-          bank[4 * group + lane] = {group_slot[group].quad, 2'(lane)} - 4'd6 + (group_right[group] ? 4'd6 : 4'd0);
-          row[4 * group + lane] = {group_slot[group].dozen[7:0], 1'b1};
+        end else if ({pixel_slot[4 * group + lane].quad, pixel_lane[4 * group + lane]} >= 4'd6) begin
+          bank[4 * group + lane] = {pixel_slot[4 * group + lane].quad, pixel_lane[4 * group + lane]} - 4'd6
+                                   + (pixel_right[4 * group + lane] ? 4'd6 : 4'd0);
+          row[4 * group + lane] = {pixel_slot[4 * group + lane].dozen[7:0], 1'b1};
         end else begin
-          bank[4 * group + lane] = {group_slot[group].quad, 2'(lane)} + (group_right[group] ? 4'd6 : 4'd0);
-          row[4 * group + lane] = {group_slot[group].dozen[7:0], 1'b0};
+          bank[4 * group + lane] = {pixel_slot[4 * group + lane].quad, pixel_lane[4 * group + lane]}
+                                   + (pixel_right[4 * group + lane] ? 4'd6 : 4'd0);
+          row[4 * group + lane] = {pixel_slot[4 * group + lane].dozen[7:0], 1'b0};
         end
       end
     end
@@ -598,11 +678,13 @@
     end
   end
 
-  // Only the first pixel of a cycle can start a line, and a bank's parity is always its lane's
+  // Only the first pixel of a cycle can start a line. A bank's parity is its lane's, except in the
+  // right half (banks 6 to 11) when split_lane is odd.
   always_comb begin
     pixel_first = {11'd0, first_pixel};
     for (int pixel = 0; pixel < 12; pixel++) begin
-      pixel_bank[pixel] = {bank_upper[pixel], pixel[0]};
+      bank_parity[pixel] = pixel[0] ^ (split_lane[0] && bank_upper[pixel] >= 3'd3);
+      pixel_bank[pixel] = {bank_upper[pixel], bank_parity[pixel]};
     end
   end
 

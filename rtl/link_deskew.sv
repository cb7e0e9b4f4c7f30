// Lane alignment on BS and SR.
// Each lane passes through a chain of symbol registers, and each output lane takes its five
// symbols from a 13-symbol window at its own delay of 0 to 8 symbols. The delays are set when
// all four lanes have shown BS, or all SR, within 8 symbols, the last lane getting no delay.
// A marker that reaches the output on some lanes only drops the alignment at once, and the group
// fails when a lane is still without one 16 symbols after the first marker. A failure is reported
// once, and not again until a group has aligned the lanes.
module link_deskew (
  input  logic         link_clk,
  // The assertion samples this reset as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic         link_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [159:0] skewed_data,
  input  logic [19:0]  skewed_control,
  output logic [159:0] lane_data,
  output logic [19:0]  lane_control,
  output logic         aligned,
  output logic         deskew_fail
);

  localparam logic [7:0] BS = 8'hBC;
  localparam logic [7:0] SR = 8'h1C;
  localparam int         MAX_SKEW = 8;
  localparam int         DEADLINE = 16;

  // Symbol as {control, byte}
  typedef logic [8:0] symbol_t;

  function automatic logic [2:0] slot_index(input logic [4:0] one_hot);
    logic [2:0] index;
    index = 3'd0;
    for (int slot = 0; slot < 5; slot++) begin
      if (one_hot[slot]) begin
        index = 3'(slot);
      end
    end
    return index;
  endfunction

  symbol_t [3:0][4:0] incoming;
  logic    [3:0][4:0] marker;
  logic    [3:0][4:0] marker_sr;
  logic    [3:0][4:0] first_marker;
  logic    [3:0]      first_sr;

  symbol_t [3:0][4:0] stage1;
  symbol_t [3:0][4:0] stage2;
  symbol_t [3:0][4:0] stage3;
  symbol_t [3:0][2:0] stage4_tail;
  symbol_t [3:0][12:0] window;
  symbol_t [3:0][4:0] shifted;
  logic    [4:0][3:0] output_marker;
  logic               partial_marker;

  logic    [3:0][4:0] held_first;
  logic    [3:0]      held_first_sr;

  logic               group_open;
  logic    [3:0]      seen;
  logic    [3:0]      lane_sr;
  logic    [4:0]      group_age;
  logic    [3:0][4:0] lane_age;
  logic    [3:0][3:0] delay;
  logic               aligned_state;
  logic               group_good;
  logic               group_aligns;
  logic               group_failed;
  logic               fail_reported;
  logic               drop_at_marker;

  logic    [3:0]      arriving;
  logic    [3:0][2:0] arrival_slot;
  logic    [4:0]      arrival_slots;
  logic    [2:0]      earliest_slot;
  logic    [2:0]      latest_slot;
  logic               opening;
  logic               all_seen;
  logic               in_time;
  logic               complete;
  logic               timeout;
  logic    [4:0]      spread;
  logic    [3:0]      kind_sr;
  logic               same_kind;
  logic    [3:0][4:0] distance;

  // Markers, first per lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 5; slot++) begin
        incoming[lane][slot] = {skewed_control[5 * lane + slot], skewed_data[8 * (5 * lane + slot) +: 8]};
        marker_sr[lane][slot] = skewed_control[5 * lane + slot] & (skewed_data[8 * (5 * lane + slot) +: 8] == SR);
        marker[lane][slot] = marker_sr[lane][slot]
                             | (skewed_control[5 * lane + slot] & (skewed_data[8 * (5 * lane + slot) +: 8] == BS));
      end
      first_marker[lane] = marker[lane] & (~marker[lane] + 5'd1);
      first_sr[lane] = |(first_marker[lane] & marker_sr[lane]);
    end
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      held_first <= '0;
      held_first_sr <= '0;
    end else begin
      held_first <= first_marker;
      held_first_sr <= first_sr;
    end
  end

  // Symbol chain
  always_ff @(posedge link_clk) begin
    stage1 <= incoming;
    stage2 <= stage1;
    stage3 <= stage2;
    for (int lane = 0; lane < 4; lane++) begin
      stage4_tail[lane] <= stage3[lane][4:2];
    end
  end

  // Marker group
  // Ages count symbols from a marker to the start of the current cycle, so a lane seen earlier
  // needs age + latest_slot symbols of delay and a lane arriving now latest_slot - its slot.
  always_comb begin
    arrival_slots = '0;
    for (int lane = 0; lane < 4; lane++) begin
      arriving[lane] = !seen[lane] && (|held_first[lane]);
      arrival_slot[lane] = slot_index(held_first[lane]);
      if (arriving[lane]) begin
        arrival_slots = arrival_slots | held_first[lane];
      end
    end

    earliest_slot = 3'd0;
    for (int slot = 4; slot >= 0; slot--) begin
      if (arrival_slots[slot]) begin
        earliest_slot = 3'(slot);
      end
    end
    latest_slot = slot_index(arrival_slots);

    opening = !group_open && (|arriving);
    all_seen = &(seen | arriving);
    complete = (group_open || opening) && all_seen;

    // A lane arriving past the deadline in the last cycle counts as missing
    in_time = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (arriving[lane] && group_age + 5'(arrival_slot[lane]) > 5'(DEADLINE)) begin
        in_time = 1'b0;
      end
    end
    timeout = group_open && group_age >= 5'(DEADLINE - 4) && !(all_seen && in_time);

    spread = group_open ? group_age + 5'(latest_slot) : 5'(latest_slot - earliest_slot);

    for (int lane = 0; lane < 4; lane++) begin
      kind_sr[lane] = seen[lane] ? lane_sr[lane] : held_first_sr[lane];
      distance[lane] = seen[lane] ? lane_age[lane] + 5'(latest_slot) : 5'(latest_slot - arrival_slot[lane]);
    end
    same_kind = (&kind_sr) || !(|kind_sr);
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      group_open <= 1'b0;
      seen <= '0;
      lane_sr <= '0;
      group_age <= '0;
      lane_age <= '0;
    end else if (timeout || complete) begin
      group_open <= 1'b0;
      seen <= '0;
    end else if (group_open || opening) begin
      group_open <= 1'b1;
      seen <= seen | arriving;
      lane_sr <= kind_sr;
      group_age <= opening ? 5'(5 - earliest_slot) : group_age + 5'd5;
      for (int lane = 0; lane < 4; lane++) begin
        lane_age[lane] <= seen[lane] ? lane_age[lane] + 5'd5 : 5'(5 - arrival_slot[lane]);
      end
    end
  end

  // Alignment state
  // A complete group spread over more than 8 symbols, or mixing BS and SR, fails like a group
  // with a lane missing. Its markers can still coincide at the output, so the alignment is held
  // until the first of them leaves the window, and the line before it is passed whole. A marker
  // shown on some lanes only clears the alignment as soon as it reaches the output, so that nothing
  // after a missing marker is passed while the group waits for its deadline.
  assign group_good = same_kind && spread <= 5'(MAX_SKEW);
  assign group_aligns = complete && group_good && !timeout;
  assign group_failed = timeout || (complete && !group_good);

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      delay <= '0;
      aligned_state <= 1'b0;
      drop_at_marker <= 1'b0;
      fail_reported <= 1'b0;
      deskew_fail <= 1'b0;
    end else begin
      deskew_fail <= group_failed && !fail_reported;
      if (group_aligns) begin
        fail_reported <= 1'b0;
      end else if (group_failed) begin
        fail_reported <= 1'b1;
      end

      if (timeout) begin
        aligned_state <= 1'b0;
        drop_at_marker <= 1'b0;
      end else if (group_aligns) begin
        aligned_state <= 1'b1;
        drop_at_marker <= 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          delay[lane] <= distance[lane][3:0];
        end
      end else if (complete) begin
        drop_at_marker <= 1'b1;
        if (partial_marker) begin
          aligned_state <= 1'b0;
        end
      end else if (partial_marker || (drop_at_marker && (|output_marker))) begin
        aligned_state <= 1'b0;
        drop_at_marker <= 1'b0;
      end
    end
  end

  // Output window
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      window[lane] = {stage2[lane], stage3[lane], stage4_tail[lane]};
      for (int slot = 0; slot < 5; slot++) begin
        shifted[lane][slot] = window[lane][slot + MAX_SKEW];
        for (int skew = 1; skew <= MAX_SKEW; skew++) begin
          if (delay[lane] == 4'(skew)) begin
            shifted[lane][slot] = window[lane][slot + MAX_SKEW - skew];
          end
        end
      end
    end
  end

  // Markers that do not line up at the output
  always_comb begin
    partial_marker = 1'b0;
    for (int slot = 0; slot < 5; slot++) begin
      for (int lane = 0; lane < 4; lane++) begin
        output_marker[slot][lane] = shifted[lane][slot][8] && (shifted[lane][slot][7:0] == BS || shifted[lane][slot][7:0] == SR);
      end
      if ((|output_marker[slot]) && !(&output_marker[slot])) begin
        partial_marker = 1'b1;
      end
    end
  end

  always_ff @(posedge link_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 5; slot++) begin
        lane_control[5 * lane + slot] <= shifted[lane][slot][8];
        lane_data[8 * (5 * lane + slot) +: 8] <= shifted[lane][slot][7:0];
      end
    end
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      aligned <= 1'b0;
    end else begin
      aligned <= aligned_state;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_check
    assert property (@(posedge link_clk) disable iff (!link_reset_n) delay[lane] <= 4'(MAX_SKEW))
      else $error("link_deskew: lane %0d delay beyond the window", lane);
  end

endmodule

// ECO A netlist patch

module eco_a_patch (
  // Update unit, terms held from U1 through U4
  input  logic \q.u_update.work_live_q ,
  input  logic \q.u_update.work_enable_q ,
  input  logic \q.u_update.work_record_q[365] ,
  input  logic \q.u_update.work_record_q[283] ,
  input  logic \q.u_update.work_region_hit_q ,
  input  logic [44:0] \qn.u_update.stage_ovf_word_q ,
  input  logic [252:209] \d.u_checkpoints.patch_data_q ,

  // Update unit, U2 terms
  input  logic \q.u_update.u1_q ,
  input  logic \q.u_update.u2_q ,
  input  logic \q.u_update.u3_q ,
  input  logic \q.u_update.alloc_tag_q ,
  input  logic \q.u_update.alloc_ovf_q ,
  input  logic [3:0] \q.u_update.stage_counter_down_q ,
  input  logic \q.u_update.stage_useful_set_q ,
  input  logic [15:0] \q.u_update.u_queue.head_select_q ,

  // Reset and flush walk
  input  logic \q.u_core_reset_sync.reset ,
  input  logic \q.u_registers.walk_running_q ,
  input  logic \q.u_registers.flush_armed_q ,
  input  logic [7:0] \q.u_registers.walk_index ,

  // Table write bus as registered by the select stage and the checkpoints
  input  logic \q.u_select.patch_valid_q ,
  input  logic [264:264] \q.u_select.patch_data_q ,
  input  logic [264:264] \q.u_checkpoints.patch_data_q ,

  // Select stage, L4 and L5
  input  logic [5:0] \q.u_select.l4_ovf_pointer ,
  input  logic [21:0] \q.u_select.l4_ovf_offset ,
  input  logic [1:0] \q.u_select.l4_ovf_counter ,
  input  logic [291:290] \d.u_select.l5_record ,
  input  logic [23:1] \q.u_way_score0.l4_sum ,
  input  logic [23:1] \q.u_way_score1.l4_sum ,
  input  logic [23:1] \q.u_way_score2.l4_sum ,
  input  logic [23:1] \q.u_way_score3.l4_sum ,
  input  logic \q.u_way_score0.l4_way_hit ,
  input  logic \q.u_way_score1.l4_way_hit ,
  input  logic \q.u_way_score2.l4_way_hit ,
  input  logic \q.u_way_score3.l4_way_hit ,
  input  logic [1:1] \d.u_select.l5_ovf_counter ,
  input  logic [5:0] \d.u_select.l5_pointer ,
  input  logic [21:0] \d.u_select.l5_offset ,
  input  logic [1:0] \d.u_select.l5_confidence ,
  input  logic \q.u_select.l5_valid ,
  input  logic [4:0] \q.u_select.l5_index ,

  // Result stage
  input  logic \d.u_result.predict_valid ,
  input  logic [7:6] \d.u_result.predict_meta ,

  // Hold delay on one of A0's checkpoint D pins
  input  logic \d.u_checkpoints.g_entry[12].g_live.predicted_q[38] ,

  // Clock groups of the new flip-flops
  input  logic \clock.u_update.u1_q ,
  input  logic \clock.u_update.work_live_q ,
  input  logic \clock.u_select.l4_index ,
  input  logic \clock.u_select.l5_index ,
  input  logic \clock.u_result.predict_valid ,
  input  logic \clock.u_checkpoints.g_entry[0].g_live.state_q ,
  input  logic \clock.u_checkpoints.g_entry[1].g_live.state_q ,
  input  logic \clock.u_checkpoints.g_entry[2].g_live.state_q ,
  input  logic \clock.u_checkpoints.g_entry[3].g_live.state_q ,
  input  logic \clock.u_checkpoints.g_entry[4].g_live.state_q ,
  input  logic \clock.u_checkpoints.g_entry[5].g_live.state_q ,
  input  logic \clock.u_checkpoints.g_entry[6].g_live.state_q ,
  input  logic \clock.u_checkpoints.g_entry[7].g_live.state_q ,
  input  logic \clock.u_checkpoints.g_entry[8].g_live.state_q ,
  input  logic \clock.u_checkpoints.g_entry[9].g_live.state_q ,
  input  logic \clock.u_checkpoints.g_entry[10].g_live.state_q ,
  input  logic \clock.u_checkpoints.g_entry[11].g_live.state_q ,
  input  logic \clock.u_checkpoints.g_entry[12].g_live.state_q ,
  input  logic \clock.u_checkpoints.g_entry[13].g_live.state_q ,
  input  logic \clock.u_checkpoints.g_entry[14].g_live.state_q ,
  input  logic \clock.u_checkpoints.g_entry[15].g_live.state_q ,

  // Changed registers
  output logic [5:0] \next.u_select.l5_pointer ,
  output logic [21:0] \next.u_select.l5_offset ,
  output logic [1:0] \next.u_select.l5_confidence ,
  output logic [7:6] \next.u_result.predict_meta ,
  output logic [31:31] \out.predict_meta ,
  output logic \next.u_checkpoints.g_entry[12].g_live.predicted_q[38]
);

  // Group the entry clocks
  logic [15:0] state_clock;

  assign state_clock = {
    \clock.u_checkpoints.g_entry[15].g_live.state_q ,
    \clock.u_checkpoints.g_entry[14].g_live.state_q ,
    \clock.u_checkpoints.g_entry[13].g_live.state_q ,
    \clock.u_checkpoints.g_entry[12].g_live.state_q ,
    \clock.u_checkpoints.g_entry[11].g_live.state_q ,
    \clock.u_checkpoints.g_entry[10].g_live.state_q ,
    \clock.u_checkpoints.g_entry[9].g_live.state_q ,
    \clock.u_checkpoints.g_entry[8].g_live.state_q ,
    \clock.u_checkpoints.g_entry[7].g_live.state_q ,
    \clock.u_checkpoints.g_entry[6].g_live.state_q ,
    \clock.u_checkpoints.g_entry[5].g_live.state_q ,
    \clock.u_checkpoints.g_entry[4].g_live.state_q ,
    \clock.u_checkpoints.g_entry[3].g_live.state_q ,
    \clock.u_checkpoints.g_entry[2].g_live.state_q ,
    \clock.u_checkpoints.g_entry[1].g_live.state_q ,
    \clock.u_checkpoints.g_entry[0].g_live.state_q
  };

  // Take a spill from either copy of the registered write bus
  // Synthesis merged the checkpoints' patch_active_q into the select
  // stage's patch_valid_q, so both copies use that flip-flop.
  logic select_spill;
  logic checkpoint_spill;

  assign select_spill = \q.u_select.patch_valid_q && \q.u_select.patch_data_q [264];
  assign checkpoint_spill = \q.u_select.patch_valid_q && \q.u_checkpoints.patch_data_q [264];

  // Compare the overflow candidate at U2
  // stage_ovf_word_q holds the candidate as U1 saw it, with only its counter
  // changed. The spill word on the write bus carries the update's overflow
  // tag, target offset and region pointer (which equals the region index
  // after a region hit), and its nets already reach A0's own compare beside
  // stage_ovf_word_q. One XOR per bit, on the flip-flops' QN nets, puts one
  // pin on each net.
  logic train;
  logic [44:1] field_equal;
  logic ovf_current;
  logic ovf_right;

  for (genvar bit_index = 1; bit_index < 45; bit_index++) begin : g_compare
    XOR2x1_ASAP7_75t_L u_equal (.A(\qn.u_update.stage_ovf_word_q [bit_index]),
      .B(\d.u_checkpoints.patch_data_q [208 + bit_index]), .Y(field_equal[bit_index]));
  end

  assign train = \q.u_update.work_live_q && \q.u_update.work_record_q[365] && \q.u_update.work_enable_q ;
  assign ovf_current = train && \q.u_update.work_record_q[283] && !\qn.u_update.stage_ovf_word_q [0]
    && &field_equal[16:1];
  assign ovf_right = ovf_current && \q.u_update.work_region_hit_q && &field_equal[44:17];

  // Find the first cycle of a flush walk
  logic update_idle;
  logic walk_first;

  assign update_idle = !(\q.u_update.u1_q || \q.u_update.u2_q || \q.u_update.u3_q || \q.u_update.alloc_tag_q
    || \q.u_update.alloc_ovf_q );
  assign walk_first = (\q.u_registers.walk_running_q || (\q.u_registers.flush_armed_q && update_idle))
    && \q.u_registers.walk_index == 8'd0;

  // Select stage
  // The generate blocks give the new flip-flops the names that synthesis
  // of the patched RTL gives them.
  logic overflow_pick;
  logic l5_replaced;

  if (1) begin : u_select
    logic l4_ovf_replaced;
    logic \l5_record[366] ;
    logic l5_overflow_pick;

    assign l5_replaced = \l5_record[366] ;

    // Mark the candidate replaced from L4 to L5
    always_ff @(posedge \clock.u_select.l4_index ) begin
      l4_ovf_replaced <= select_spill || \q.u_update.alloc_ovf_q ;
    end

    always_ff @(posedge \clock.u_select.l5_index ) begin
      \l5_record[366] <= l4_ovf_replaced || \q.u_update.alloc_ovf_q ;
      l5_overflow_pick <= overflow_pick;
    end
  end

  // Prefer a trained overflow hit over a weak main pick
  // The pick sum arrives too late in L4 for a select on 30 bits, so each
  // slot's sum is tested from the L4 sum registers, and only the pick itself
  // (the record's pick bits, zero without a main hit) selects among them.
  logic [3:0] way_hit;
  logic [3:0] hit_way;
  logic [3:0][3:0] slot_weak;
  logic [3:0] hit_slot_weak;
  logic pick_allowed;
  logic [3:0] weak_pick;

  assign way_hit = {\q.u_way_score3.l4_way_hit , \q.u_way_score2.l4_way_hit , \q.u_way_score1.l4_way_hit ,
    \q.u_way_score0.l4_way_hit };
  assign hit_way = way_hit & ~{way_hit[2:0] | {way_hit[1:0], 1'b0} | {way_hit[0], 2'b0}, 1'b0};

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_weak[0][slot] = \q.u_way_score0.l4_sum [6 * slot + 5 -: 5] == 5'd0;
    assign slot_weak[1][slot] = \q.u_way_score1.l4_sum [6 * slot + 5 -: 5] == 5'd0;
    assign slot_weak[2][slot] = \q.u_way_score2.l4_sum [6 * slot + 5 -: 5] == 5'd0;
    assign slot_weak[3][slot] = \q.u_way_score3.l4_sum [6 * slot + 5 -: 5] == 5'd0;
    assign hit_slot_weak[slot] = |(hit_way & {slot_weak[3][slot], slot_weak[2][slot], slot_weak[1][slot],
      slot_weak[0][slot]});
  end

  assign pick_allowed = |way_hit && !u_update.preference_q[3] && \d.u_select.l5_ovf_counter [1];
  assign weak_pick = hit_slot_weak & {4{pick_allowed}};

  // Select on the late pick bits with placed cells
  // Mapped by hand, so that pick bit 0, the later one, passes one gate to
  // the select, and both select polarities come from parallel gates.
  logic pick_high_n;
  logic pick_low_n;
  logic weak_even;
  logic weak_odd;
  logic select;
  logic select_n;
  logic [2:0] select_near;
  logic [2:0] select_near_n;

  INVx1_ASAP7_75t_L u_pick_high_n (.A(\d.u_select.l5_record [291]), .Y(pick_high_n));
  INVx1_ASAP7_75t_L u_pick_low_n (.A(\d.u_select.l5_record [290]), .Y(pick_low_n));
  AO22x1_ASAP7_75t_L u_weak_even (.A1(\d.u_select.l5_record [291]), .A2(weak_pick[2]), .B1(pick_high_n),
    .B2(weak_pick[0]), .Y(weak_even));
  AO22x1_ASAP7_75t_L u_weak_odd (.A1(\d.u_select.l5_record [291]), .A2(weak_pick[3]), .B1(pick_high_n),
    .B2(weak_pick[1]), .Y(weak_odd));
  AO22x2_ASAP7_75t_L u_select (.A1(\d.u_select.l5_record [290]), .A2(weak_odd), .B1(pick_low_n),
    .B2(weak_even), .Y(select));
  AOI22x1_ASAP7_75t_L u_select_n (.A1(\d.u_select.l5_record [290]), .A2(weak_odd), .B1(pick_low_n),
    .B2(weak_even), .Y(select_n));
  assign overflow_pick = select;

  // Buffer the select for the offset, pointer and confidence bits
  BUFx4f_ASAP7_75t_L u_select_offset (.A(select), .Y(select_near[0]));
  BUFx4f_ASAP7_75t_L u_select_offset_n (.A(select_n), .Y(select_near_n[0]));
  BUFx3_ASAP7_75t_L u_select_pointer (.A(select), .Y(select_near[1]));
  BUFx3_ASAP7_75t_L u_select_pointer_n (.A(select_n), .Y(select_near_n[1]));
  BUFx2_ASAP7_75t_L u_select_confidence (.A(select), .Y(select_near[2]));
  BUFx2_ASAP7_75t_L u_select_confidence_n (.A(select_n), .Y(select_near_n[2]));

  // Take the overflow target through the patch's own inverters on the QN
  // nets, since A0's netlist reads those flip-flops through QN alone
  logic [21:0] ovf_offset;
  logic [5:0] ovf_pointer;

  assign ovf_offset = \q.u_select.l4_ovf_offset ;
  assign ovf_pointer = \q.u_select.l4_ovf_pointer ;

  for (genvar bit_index = 0; bit_index < 22; bit_index++) begin : g_offset
    AO22x2_ASAP7_75t_L u_mux (.A1(select_near[0]), .A2(ovf_offset[bit_index]),
      .B1(select_near_n[0]), .B2(\d.u_select.l5_offset [bit_index]), .Y(\next.u_select.l5_offset [bit_index]));
  end
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_pointer
    AO22x2_ASAP7_75t_L u_mux (.A1(select_near[1]), .A2(ovf_pointer[bit_index]),
      .B1(select_near_n[1]), .B2(\d.u_select.l5_pointer [bit_index]), .Y(\next.u_select.l5_pointer [bit_index]));
  end
  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_confidence
    AO22x2_ASAP7_75t_L u_mux (.A1(select_near[2]), .A2(\q.u_select.l4_ovf_counter [bit_index]),
      .B1(select_near_n[2]), .B2(\d.u_select.l5_confidence [bit_index]),
      .Y(\next.u_select.l5_confidence [bit_index]));
  end

  // Report the overflow table as provider
  assign \next.u_result.predict_meta [7] = \d.u_result.predict_meta [7]
    || (u_select.l5_overflow_pick && \d.u_result.predict_valid );
  assign \next.u_result.predict_meta [6] = \d.u_result.predict_meta [6] && !u_select.l5_overflow_pick;

  // Give main_hit in the metadata its own flip-flop
  // A0's netlist drives predict_meta[31] from the flip-flop of
  // predict_meta[6] through a buffer, because main_hit equals provider bit
  // 0 there. An overflow pick clears only the provider bit.
  if (1) begin : u_result
    logic \predict_meta[31] ;

    always_ff @(posedge \clock.u_result.predict_valid ) begin
      \predict_meta[31] <= \d.u_result.predict_meta [6];
    end

    assign \out.predict_meta [31] = \predict_meta[31] ;
  end

  // Checkpoint entries
  if (1) begin : u_checkpoints
    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      if (1) begin : g_live
        logic record_select;
        logic ovf_replaced_q;

        // Write the bit with the record, else patch it after a spill
        assign record_select = \q.u_select.l5_valid && \q.u_select.l5_index == 5'(entry);

        always_ff @(posedge state_clock[entry]) begin
          ovf_replaced_q <= record_select ? l5_replaced : ovf_replaced_q || checkpoint_spill;
        end
      end
    end
  end

  // Delay the record bit into entry 12's predicted_q[38]
  // Its hold at FF read -0.08 ps after the route of run eco_a-3 (from
  // u_select.l5_record[326], through A0's hold buffers and the record bit's
  // inverter), and only a route can add delay, so the patch adds it here.
  // The buffer changes no function.
  BUFx2_ASAP7_75t_L u_hold_predicted (.A(\d.u_checkpoints.g_entry[12].g_live.predicted_q[38] ),
    .Y(\next.u_checkpoints.g_entry[12].g_live.predicted_q[38] ));

  // Update unit
  logic [15:0] head_replaced;

  for (genvar entry = 0; entry < 16; entry++) begin : g_head
    assign head_replaced[entry] = \q.u_update.u_queue.head_select_q [entry]
      && u_checkpoints.g_entry[entry].g_live.ovf_replaced_q;
  end

  if (1) begin : u_update
    logic \work_record_q[366] ;
    logic [3:0] preference_q;
    logic preference_up;
    logic preference_down;

    // Read the head entry's bit into the working record
    always_ff @(posedge \clock.u_update.work_live_q ) begin
      \work_record_q[366] <= |head_replaced || checkpoint_spill;
    end

    // Count the overflow preference at U2
    assign preference_up = \q.u_update.u2_q && |\q.u_update.stage_counter_down_q && ovf_right
      && !\work_record_q[366] ;
    assign preference_down = \q.u_update.u2_q && \q.u_update.stage_useful_set_q && ovf_current
      && !\work_record_q[366] ;

    always_ff @(posedge \clock.u_update.u1_q ) begin
      if (\q.u_core_reset_sync.reset || walk_first) begin
        preference_q <= 4'b1111;
      end else if (preference_up && preference_q != 4'b0111) begin
        preference_q <= preference_q + 4'd1;
      end else if (preference_down && preference_q != 4'b1000) begin
        preference_q <= preference_q - 4'd1;
      end
    end
  end

endmodule

// ECO B netlist patch

module eco_b_patch (
  // Working record, U1
  input  logic [3:0] \qn.u_update.g_counter_table[0].g_counter_slot[0].counter ,
  input  logic [3:0] \qn.u_update.g_counter_table[0].g_counter_slot[1].counter ,
  input  logic [3:0] \qn.u_update.g_counter_table[0].g_counter_slot[2].counter ,
  input  logic [3:0] \qn.u_update.g_counter_table[0].g_counter_slot[3].counter ,
  input  logic [3:0] \qn.u_update.g_counter_table[1].g_counter_slot[0].counter ,
  input  logic [3:0] \qn.u_update.g_counter_table[1].g_counter_slot[1].counter ,
  input  logic [3:0] \qn.u_update.g_counter_table[1].g_counter_slot[2].counter ,
  input  logic [3:0] \qn.u_update.g_counter_table[1].g_counter_slot[3].counter ,
  input  logic [3:0] \qn.u_update.g_counter_table[2].g_counter_slot[0].counter ,
  input  logic [3:0] \qn.u_update.g_counter_table[2].g_counter_slot[1].counter ,
  input  logic [3:0] \qn.u_update.g_counter_table[2].g_counter_slot[2].counter ,
  input  logic [3:0] \qn.u_update.g_counter_table[2].g_counter_slot[3].counter ,
  input  logic \qn.u_update.work_record_q[282] ,
  input  logic \qn.u_update.work_record_q[284] ,
  input  logic \qn.u_update.work_record_q[285] ,
  input  logic \qn.u_update.work_record_q[286] ,

  // U1 terms of the start netlist
  input  logic \net._046465_ ,
  input  logic \net._046312_ ,
  input  logic \net._032391_ ,
  input  logic \net._032446_ ,
  input  logic \net._046311_ ,
  input  logic \net._032133_ ,
  input  logic \net._046488_ ,
  input  logic \net._046511_ ,
  input  logic \net._046515_ ,
  input  logic \net._046507_ ,
  input  logic \net._046510_ ,
  input  logic \net.u_update.useful_set ,
  input  logic \net.u_update.way_alloc ,
  input  logic \qn.u_update.work_region_hit_q ,
  input  logic \d.u_update.stage_spill_way_q ,
  input  logic [20:13] \d.u_update.stage_entry_q ,
  input  logic \d._137624_ ,
  input  logic \d._137625_ ,

  // Update steps and stage registers, U2
  input  logic \q.u_update.u1_q ,
  input  logic \qn.u_update.u2_q ,
  input  logic \q.u_update.u3_q ,
  input  logic \qn.u_update.alloc_tag_q ,
  input  logic \qn.u_update.alloc_ovf_q ,
  input  logic \qn.u_update.stage_slot_alloc_q ,
  input  logic \q.u_update.stage_way_alloc_q ,
  input  logic \q.u_update.stage_spill_alloc_q ,
  input  logic \q.u_update.stage_tag_changed_q ,
  input  logic \q.u_update.stage_ovf_changed_q ,
  input  logic \q.u_update.stage_spill_way_q ,
  input  logic [1:0] \qn.u_update.stage_alloc_way_q ,
  input  logic [20:17] \q.u_update.stage_entry_q ,
  input  logic \q.u_lookup.l1_valid ,
  input  logic \q.u_registers.walk_running_q ,
  input  logic \q.u_registers.flush_armed_q ,

  // Maintenance buffer
  input  logic [3:0] \q.u_update.u_maintenance_buffer.valid_q ,
  input  logic [3:0] \q.u_update.u_maintenance_buffer.ovf_q ,
  input  logic [3:0] \q.u_update.u_maintenance_buffer.main_set_match_q ,
  input  logic [3:0] \q.u_update.u_maintenance_buffer.ovf_set_match_q ,
  input  logic [1:0] \q.u_update.u_maintenance_buffer.way_q[0] ,
  input  logic [1:0] \q.u_update.u_maintenance_buffer.way_q[1] ,
  input  logic [1:0] \q.u_update.u_maintenance_buffer.way_q[2] ,
  input  logic [1:0] \q.u_update.u_maintenance_buffer.way_q[3] ,
  input  logic [3:0] \q.u_update.u_maintenance_buffer.ahead_q[0] ,
  input  logic [3:0] \q.u_update.u_maintenance_buffer.ahead_q[1] ,
  input  logic [3:0] \q.u_update.u_maintenance_buffer.ahead_q[2] ,
  input  logic [3:0] \q.u_update.u_maintenance_buffer.ahead_q[3] ,
  input  logic [20:17] \d.u_update.u_maintenance_buffer.data_q[0] ,
  input  logic [20:17] \d.u_update.u_maintenance_buffer.data_q[1] ,
  input  logic [20:17] \d.u_update.u_maintenance_buffer.data_q[2] ,
  input  logic [20:17] \d.u_update.u_maintenance_buffer.data_q[3] ,

  // Changed registers
  output logic \next.u_update.stage_slot_alloc_q ,
  output logic \next.u_update.stage_spill_alloc_q ,
  output logic \next.u_update.stage_tag_changed_q ,
  output logic \next.u_update.stage_ovf_changed_q ,
  output logic \next.u_update.stage_region_alloc_q ,
  output logic \next._137624_ ,
  output logic \next._137625_ ,
  output logic [20:17] \next.u_update.u_maintenance_buffer.data_q[0] ,
  output logic [20:17] \next.u_update.u_maintenance_buffer.data_q[1] ,
  output logic [20:17] \next.u_update.u_maintenance_buffer.data_q[2] ,
  output logic [20:17] \next.u_update.u_maintenance_buffer.data_q[3]
);

  // Gather the slot counters and the buffer's entries
  logic [2:0][3:0][3:0] counter_n;
  logic [3:0][1:0] way;
  logic [3:0][3:0] ahead;
  logic [3:0][20:17] data_old;

  assign counter_n[0] = {\qn.u_update.g_counter_table[0].g_counter_slot[3].counter ,
    \qn.u_update.g_counter_table[0].g_counter_slot[2].counter , \qn.u_update.g_counter_table[0].g_counter_slot[1].counter ,
    \qn.u_update.g_counter_table[0].g_counter_slot[0].counter };
  assign counter_n[1] = {\qn.u_update.g_counter_table[1].g_counter_slot[3].counter ,
    \qn.u_update.g_counter_table[1].g_counter_slot[2].counter , \qn.u_update.g_counter_table[1].g_counter_slot[1].counter ,
    \qn.u_update.g_counter_table[1].g_counter_slot[0].counter };
  assign counter_n[2] = {\qn.u_update.g_counter_table[2].g_counter_slot[3].counter ,
    \qn.u_update.g_counter_table[2].g_counter_slot[2].counter , \qn.u_update.g_counter_table[2].g_counter_slot[1].counter ,
    \qn.u_update.g_counter_table[2].g_counter_slot[0].counter };
  assign way = {\q.u_update.u_maintenance_buffer.way_q[3] , \q.u_update.u_maintenance_buffer.way_q[2] ,
    \q.u_update.u_maintenance_buffer.way_q[1] , \q.u_update.u_maintenance_buffer.way_q[0] };
  assign ahead = {\q.u_update.u_maintenance_buffer.ahead_q[3] , \q.u_update.u_maintenance_buffer.ahead_q[2] ,
    \q.u_update.u_maintenance_buffer.ahead_q[1] , \q.u_update.u_maintenance_buffer.ahead_q[0] };
  assign data_old = {\d.u_update.u_maintenance_buffer.data_q[3] , \d.u_update.u_maintenance_buffer.data_q[2] ,
    \d.u_update.u_maintenance_buffer.data_q[1] , \d.u_update.u_maintenance_buffer.data_q[0] };

  // Invert the QN of flip-flops that start A0's worst update paths
  // Each of these nets has little slack, so the patch loads it with one
  // inverter and reads the inverter.
  logic [1:0] entry_way;
  logic [1:0] alloc_way;
  logic u2;
  logic alloc_tag;
  logic alloc_ovf;
  logic stage_slot_alloc;

  logic ovf_way;

  INVx1_ASAP7_75t_L u_ovf_way (.A(\qn.u_update.work_record_q[282] ), .Y(ovf_way));
  INVx1_ASAP7_75t_L u_entry_way0 (.A(\qn.u_update.work_record_q[285] ), .Y(entry_way[0]));
  INVx1_ASAP7_75t_L u_entry_way1 (.A(\qn.u_update.work_record_q[286] ), .Y(entry_way[1]));
  INVx1_ASAP7_75t_L u_alloc_way0 (.A(\qn.u_update.stage_alloc_way_q [0]), .Y(alloc_way[0]));
  INVx1_ASAP7_75t_L u_alloc_way1 (.A(\qn.u_update.stage_alloc_way_q [1]), .Y(alloc_way[1]));
  INVx1_ASAP7_75t_L u_u2 (.A(\qn.u_update.u2_q ), .Y(u2));
  INVx1_ASAP7_75t_L u_alloc_tag (.A(\qn.u_update.alloc_tag_q ), .Y(alloc_tag));
  INVx1_ASAP7_75t_L u_alloc_ovf (.A(\qn.u_update.alloc_ovf_q ), .Y(alloc_ovf));
  INVx1_ASAP7_75t_L u_stage_slot_alloc (.A(\qn.u_update.stage_slot_alloc_q ), .Y(stage_slot_alloc));

  // U1: sum each slot's counters
  // Each full adder takes the three counter bits inverted, from QN, and so
  // gives the true carry and sum on its inverting outputs. One FAx1 stands
  // for the three cells that a full adder maps to otherwise, which keeps the
  // patch within its cell count.
  logic [3:0][5:0] slot_sum;

  for (genvar slot = 0; slot < 4; slot++) begin : g_sum
    logic [3:0] partial_sum;
    logic [3:0] partial_carry;

    for (genvar index = 0; index < 4; index++) begin : g_bit
      FAx1_ASAP7_75t_L u_adder (
        .A(counter_n[0][slot][index]),
        .B(counter_n[1][slot][index]),
        .CI(counter_n[2][slot][index]),
        .CON(partial_carry[index]),
        .SN(partial_sum[index])
      );
    end

    assign slot_sum[slot] = 6'(partial_sum) + {1'b0, partial_carry, 1'b0};
  end

  // U1: compare the sums while the useful bits are still on their way
  // Each compare is a carry chain of majority cells on one sum and the
  // other inverted. A record without a main hit (work_record_q[284] clear)
  // counts every sum as zero. Slot s beats slot t when its sum is lower,
  // or equal and s is the lower slot.
  logic sum_enable;
  logic [3:0][5:0] slot_sum_n;
  logic [3:0] trained;
  logic [3:0][3:0] beats;

  INVx1_ASAP7_75t_L u_sum_enable (.A(\qn.u_update.work_record_q[284] ), .Y(sum_enable));
  assign slot_sum_n = ~slot_sum;

  for (genvar slot = 0; slot < 4; slot++) begin : g_compare
    assign trained[slot] = sum_enable && (slot_sum[slot][5] || slot_sum[slot][4]);

    for (genvar other = 0; other < slot; other++) begin : g_other
      logic [6:1] carry;

      AND2x2_ASAP7_75t_L u_carry (.A(slot_sum[other][0]), .B(slot_sum_n[slot][0]), .Y(carry[1]));
      for (genvar index = 1; index < 6; index++) begin : g_bit
        MAJx2_ASAP7_75t_L u_carry (.A(slot_sum[other][index]), .B(slot_sum_n[slot][index]), .C(carry[index]),
          .Y(carry[index + 1]));
      end

      AND2x2_ASAP7_75t_L u_lower (.A(sum_enable), .B(carry[6]), .Y(beats[slot][other]));
      if (other > 0) begin : g_higher
        NAND2x1_ASAP7_75t_L u_higher (.A(sum_enable), .B(carry[6]), .Y(beats[other][slot]));
      end
    end
  end

  // U1: buffer the useful bits
  // The useful bits arrive last among the U1 inputs, and A0's own tag
  // decision reads the same nets, so each takes one buffer load. The logic
  // from here to the stage flip-flops is mapped by hand.
  logic [3:0] useful;
  logic [3:0] slot_valid;

  for (genvar slot = 0; slot < 4; slot++) begin : g_useful
    BUFx2_ASAP7_75t_L u_buffer (.A(\d.u_update.stage_entry_q [17 + slot]), .Y(useful[slot]));
  end

  assign slot_valid = \d.u_update.stage_entry_q [16:13];

  // U1: spill when no spare slot is below the threshold
  // A useful slot counts as 63, above any three counters. The lowest such
  // sum is at or above 16 exactly when every slot is useful or trained, so
  // the spill needs no tournament.
  logic all_valid;
  logic lower_pair_full;
  logic upper_pair_full;
  logic useful_spill;
  logic useful_spill_n;

  assign all_valid = &slot_valid;

  OA22x2_ASAP7_75t_L u_lower_pair_full (.A1(useful[0]), .A2(trained[0]), .B1(useful[1]), .B2(trained[1]),
    .Y(lower_pair_full));
  OA22x2_ASAP7_75t_L u_upper_pair_full (.A1(useful[2]), .A2(trained[2]), .B1(useful[3]), .B2(trained[3]),
    .Y(upper_pair_full));
  AND3x2_ASAP7_75t_L u_useful_spill (.A(lower_pair_full), .B(upper_pair_full), .C(all_valid), .Y(useful_spill));
  NAND3x2_ASAP7_75t_L u_useful_spill_n (.A(lower_pair_full), .B(upper_pair_full), .C(all_valid),
    .Y(useful_spill_n));

  // U1: find the spare slot with the lowest sum
  // Slot s wins when it is not useful and each other slot is useful or
  // loses to it. With all four useful, slot 0 wins and no term is set.
  logic [3:1] win;

  for (genvar slot = 1; slot < 4; slot++) begin : g_win
    localparam int FIRST = 0;
    localparam int SECOND = slot == 1 ? 2 : 1;
    localparam int THIRD = slot == 3 ? 2 : 3;
    logic pair_lost;
    logic third_lost;

    OAI22x1_ASAP7_75t_L u_pair_lost (.A1(useful[FIRST]), .A2(beats[slot][FIRST]), .B1(useful[SECOND]),
      .B2(beats[slot][SECOND]), .Y(pair_lost));
    NOR2x1_ASAP7_75t_L u_third_lost (.A(useful[THIRD]), .B(beats[slot][THIRD]), .Y(third_lost));
    NOR3x1_ASAP7_75t_L u_win (.A(useful[slot]), .B(pair_lost), .C(third_lost), .Y(win[slot]));
  end

  // U1: rebuild the changed decisions around the late terms
  // A0's allocation decisions wait for two late terms: _046465_, the AND of
  // the slot matches and the main hit that ends the target compare, and
  // _046488_, the overflow target test. In A0
  //   _046466_    = _046465_ & _046312_ & _032391_ & _032446_
  //   _046489_    = !(_032133_ & _046488_ | _046311_)
  //   slot_alloc  = _046466_ & _046311_
  //   spill_alloc = _046466_ & _046489_
  // where _032133_ & _046488_ is a right overflow candidate and _046311_
  // says that some slot is below the spill threshold. Correcting A0's
  // decisions at their D pins put one more gate after them, and run eco_b-4
  // missed setup by up to 195.9 ps at SS on placement estimates. Here the
  // early terms are formed first, and each late term passes as many gates
  // to each changed flip-flop as in A0. The useful-bit rule keeps a slot
  // allocation only when the slot has room, and otherwise makes it a spill
  // unless the candidate is right:
  //   slot_room   = _046311_ & !useful_spill
  //   slot kept   = _046466_ & slot_room
  //   spill kept  = _046466_ & !slot_room & !(_032133_ & _046488_)
  // A weak A0 gate that the patch reads is tapped by one buffer beside it.
  logic slot_below;
  logic slot_below_n;
  logic allocate_early;
  logic allocate_slot;
  logic allocate_over;
  logic allocate_hit_n;
  logic slot_early;
  logic spill_early;
  logic over_early;
  logic ovf_compare;
  logic ovf_target;
  logic ovf_right_west_n;
  logic ovf_right_east_n;
  logic slot_room;
  logic all_useful;
  logic full_room;
  logic clear_early;
  logic pick_useful;

  BUFx6f_ASAP7_75t_L u_slot_below (.A(\net._046311_ ), .Y(slot_below));
  INVx2_ASAP7_75t_L u_slot_below_n (.A(slot_below), .Y(slot_below_n));
  AND3x4_ASAP7_75t_L u_allocate_early (.A(\net._046312_ ), .B(\net._032391_ ), .C(\net._032446_ ),
    .Y(allocate_early));
  AND2x2_ASAP7_75t_L u_allocate_slot (.A(allocate_early), .B(slot_below), .Y(allocate_slot));
  AND2x2_ASAP7_75t_L u_allocate_over (.A(allocate_early), .B(\net._046511_ ), .Y(allocate_over));
  AND2x2_ASAP7_75t_L u_allocate_hit_n (.A(allocate_early), .B(\qn.u_update.work_region_hit_q ),
    .Y(allocate_hit_n));
  // The slot has room: some slot is below the threshold and the useful-bit
  // rule does not spill
  AND3x2_ASAP7_75t_L u_slot_early (.A(allocate_early), .B(slot_below), .C(useful_spill_n), .Y(slot_early));
  OA21x2_ASAP7_75t_L u_spill_early (.A1(slot_below_n), .A2(useful_spill), .B(allocate_early), .Y(spill_early));
  OA21x2_ASAP7_75t_L u_over_early (.A1(slot_below_n), .A2(useful_spill), .B(allocate_over), .Y(over_early));
  BUFx4f_ASAP7_75t_L u_ovf_compare (.A(\net._032133_ ), .Y(ovf_compare));
  BUFx4f_ASAP7_75t_L u_ovf_target (.A(\net._046488_ ), .Y(ovf_target));
  NAND2x2_ASAP7_75t_L u_ovf_right_west_n (.A(ovf_compare), .B(ovf_target), .Y(ovf_right_west_n));
  NAND2x2_ASAP7_75t_L u_ovf_right_east_n (.A(ovf_compare), .B(ovf_target), .Y(ovf_right_east_n));
  AND2x2_ASAP7_75t_L u_slot_room (.A(slot_below), .B(useful_spill_n), .Y(slot_room));
  // With every slot useful the slot has room only when some slot is below
  // the threshold and some slot is invalid
  AND4x1_ASAP7_75t_L u_all_useful (.A(useful[0]), .B(useful[1]), .C(useful[2]), .D(useful[3]), .Y(all_useful));
  OR2x2_ASAP7_75t_L u_full_room (.A(slot_below_n), .B(all_valid), .Y(full_room));
  AND3x1_ASAP7_75t_L u_clear_early (.A(allocate_early), .B(all_useful), .C(full_room), .Y(clear_early));
  AND2x2_ASAP7_75t_L u_pick_useful (.A(\net._046507_ ), .B(\net._046510_ ), .Y(pick_useful));

  // _046465_ reaches the western flip-flops and the tag and written-slot
  // flip-flops east of it through one buffer each
  logic late_west;
  logic late_east;
  logic late_n;
  logic spill_over;

  BUFx6f_ASAP7_75t_L u_late_west (.A(\net._046465_ ), .Y(late_west));
  BUFx6f_ASAP7_75t_L u_late_east (.A(\net._046465_ ), .Y(late_east));
  INVx2_ASAP7_75t_L u_late_n (.A(late_east), .Y(late_n));

  AND2x2_ASAP7_75t_L u_slot_alloc_next (.A(late_west), .B(slot_early), .Y(\next.u_update.stage_slot_alloc_q ));
  AND3x1_ASAP7_75t_L u_spill_alloc_next (.A(late_west), .B(spill_early), .C(ovf_right_west_n),
    .Y(\next.u_update.stage_spill_alloc_q ));
  // A spill over the candidate itself replaces its counter change, which
  // is _046515_ inverted
  AND3x1_ASAP7_75t_L u_spill_over (.A(late_west), .B(over_early), .C(ovf_right_west_n), .Y(spill_over));
  NOR2x1_ASAP7_75t_L u_ovf_changed_next (.A(spill_over), .B(\net._046515_ ), .Y(\next.u_update.stage_ovf_changed_q ));
  // A kept allocation of either kind: a slot with room, or a spill without
  // a right candidate
  AO332x2_ASAP7_75t_L u_region_alloc_next (.A1(late_west), .A2(allocate_hit_n), .A3(slot_room), .B1(late_west),
    .B2(allocate_hit_n), .B3(ovf_right_west_n), .C1(\net.u_update.way_alloc ), .C2(\qn.u_update.work_region_hit_q ),
    .Y(\next.u_update.stage_region_alloc_q ));
  // A useful bit set by the pick, or the clear of a full useful entry
  AO32x2_ASAP7_75t_L u_tag_changed_next (.A1(late_east), .A2(clear_early), .A3(ovf_right_east_n),
    .B1(\net.u_update.useful_set ), .B2(pick_useful), .Y(\next.u_update.stage_tag_changed_q ));

  // U1: take the written slot from the new choice
  // A0's netlist has no name for stage_written_slot_q, so its flip-flops
  // are bound by instance, _137624_ for bit 0 and _137625_ for bit 1. A slot
  // allocation into a full entry writes the weakest spare slot; every other
  // update keeps A0's value, which is the victim by sum under a main hit.
  logic full_early;
  logic full_early_n;
  logic [1:0] spare_victim;
  logic [1:0] spare_early;

  AND2x2_ASAP7_75t_L u_full_early (.A(allocate_slot), .B(all_valid), .Y(full_early));
  NAND2x1_ASAP7_75t_L u_full_early_n (.A(allocate_slot), .B(all_valid), .Y(full_early_n));
  OR2x2_ASAP7_75t_L u_spare_victim0 (.A(win[1]), .B(win[3]), .Y(spare_victim[0]));
  OR2x2_ASAP7_75t_L u_spare_victim1 (.A(win[2]), .B(win[3]), .Y(spare_victim[1]));
  AND2x2_ASAP7_75t_L u_spare_early0 (.A(full_early), .B(spare_victim[0]), .Y(spare_early[0]));
  AND2x2_ASAP7_75t_L u_spare_early1 (.A(full_early), .B(spare_victim[1]), .Y(spare_early[1]));
  AO222x2_ASAP7_75t_L u_written_slot0 (.A1(late_east), .A2(spare_early[0]), .B1(late_n), .B2(\d._137624_ ),
    .C1(full_early_n), .C2(\d._137624_ ), .Y(\next._137624_ ));
  AO222x2_ASAP7_75t_L u_written_slot1 (.A1(late_east), .A2(spare_early[1]), .B1(late_n), .B2(\d._137625_ ),
    .C1(full_early_n), .C2(\d._137625_ ), .Y(\next._137625_ ));

  // U2: find the buffer entries that take this cycle's tag word
  // This repeats the buffer's own placement, because its select lines are
  // not register inputs. The clear needs a spill in U2, so the removals
  // take u2_q and stage_spill_alloc_q as set.
  logic [3:0] valid;
  logic [3:0] ovf;
  logic update_idle;
  logic write_allowed;
  logic main_alloc;
  logic [3:0] tag_free;
  logic [3:0] ovf_free;
  logic [3:0] write_candidate;
  logic [3:0] oldest_any;
  logic [3:0] written;
  logic [3:0] removed;
  logic [3:0] tag_word_match;
  logic [3:0] oldest;
  logic [3:0] present;
  logic [3:0] vacant;
  logic [3:0] tag_slot;
  logic [3:0] replace_tag;

  assign valid = \q.u_update.u_maintenance_buffer.valid_q ;
  assign ovf = \q.u_update.u_maintenance_buffer.ovf_q ;
  assign update_idle = !(\q.u_update.u1_q || u2 || \q.u_update.u3_q || alloc_tag || alloc_ovf);
  assign write_allowed = !\q.u_lookup.l1_valid && !(\q.u_registers.walk_running_q || (\q.u_registers.flush_armed_q
    && update_idle));
  assign main_alloc = stage_slot_alloc || \q.u_update.stage_way_alloc_q ;

  // Pick the write's candidates first, then the oldest of them
  assign write_candidate = alloc_tag ? tag_free : alloc_ovf ? ovf_free : valid;

  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    assign tag_free[slot] = valid[slot] && !(!ovf[slot] && way[slot] == alloc_way);
    assign ovf_free[slot] = valid[slot] && !(ovf[slot] && way[slot][0] == \q.u_update.stage_spill_way_q );
    assign oldest_any[slot] = valid[slot] && (valid & ahead[slot]) == 4'b0000;
    assign written[slot] = write_allowed && write_candidate[slot] && (write_candidate & ahead[slot]) == 4'b0000;
    assign removed[slot] = (main_alloc && \q.u_update.u_maintenance_buffer.main_set_match_q [slot]
      && way[slot] == alloc_way) || (\q.u_update.u_maintenance_buffer.ovf_set_match_q [slot]
      && way[slot][0] == \q.u_update.stage_spill_way_q );
    assign tag_word_match[slot] = \q.u_update.u_maintenance_buffer.main_set_match_q [slot]
      && way[slot] == entry_way;

    // Take the oldest of four present entries
    // The buffer counts the older entries in two bits, which wrap to zero
    // when all four are marked older.
    assign oldest[slot] = ahead[slot] == 4'b0000 || ahead[slot] == 4'b1111;
  end

  assign present = write_allowed ? valid & ~removed & ~oldest_any : valid & ~removed;
  assign vacant = ~present;
  assign tag_slot = (present & tag_word_match) != 4'b0000 ? 4'b0000
    : vacant != 4'b0000 ? vacant & ~(vacant - 4'd1) : oldest;
  assign replace_tag = valid & ~removed & ~written & tag_word_match;

  // Find the entries that the overflow word takes over a tag word replaced in place
  // An entry that matches the tag word is present unless it is the write's
  // oldest, so the overflow word can take it only as the lowest slot left
  // vacant by the tag word, or as the oldest of a full buffer when the tag
  // word was not appended. That entry then holds the overflow word, whose
  // bits are never cleared.
  logic new_ovf;
  logic append_tag;
  logic append_ovf;
  logic [3:0] ovf_word_match;
  logic [3:0] vacant_after_tag;
  logic [3:0] ovf_over_tag;

  assign new_ovf = u2 && \q.u_update.stage_ovf_changed_q ;
  for (genvar slot = 0; slot < 4; slot++) begin : g_ovf_match
    assign ovf_word_match[slot] = \q.u_update.u_maintenance_buffer.ovf_set_match_q [slot]
      && way[slot][0] == ovf_way;
  end

  assign append_tag = (present & tag_word_match) == 4'b0000;
  assign append_ovf = new_ovf && (present & ovf_word_match) == 4'b0000;
  assign vacant_after_tag = vacant & ~tag_slot;
  assign ovf_over_tag = !append_ovf ? 4'b0000
    : vacant_after_tag != 4'b0000 ? vacant_after_tag & ~(vacant_after_tag - 4'd1)
    : (vacant == 4'b0000 && !append_tag) ? oldest : 4'b0000;

  // U2: clear the useful bits in the tag word of a full entry's spill
  // The buffer's data nets each pass one gate, on its faster pin.
  logic stage_clear;
  logic [3:0] entry_kept;
  logic [3:0][20:17] data_new;

  assign stage_clear = u2 && \q.u_update.stage_tag_changed_q && \q.u_update.stage_spill_alloc_q
    && &\q.u_update.stage_entry_q [20:17];

  for (genvar slot = 0; slot < 4; slot++) begin : g_clear
    assign entry_kept[slot] = !(stage_clear && (tag_slot[slot] || (replace_tag[slot] && !ovf_over_tag[slot])));

    for (genvar bit_index = 17; bit_index <= 20; bit_index++) begin : g_bit
      AND2x2_ASAP7_75t_L u_keep (.A(data_old[slot][bit_index]), .B(entry_kept[slot]),
        .Y(data_new[slot][bit_index]));
    end
  end

  assign \next.u_update.u_maintenance_buffer.data_q[0] = data_new[0];
  assign \next.u_update.u_maintenance_buffer.data_q[1] = data_new[1];
  assign \next.u_update.u_maintenance_buffer.data_q[2] = data_new[2];
  assign \next.u_update.u_maintenance_buffer.data_q[3] = data_new[3];

endmodule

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
  input  logic \q.u_update.work_record_q[282] ,
  input  logic \q.u_update.work_record_q[284] ,
  input  logic \q.u_update.work_record_q[285] ,
  input  logic \q.u_update.work_record_q[286] ,

  // U1 decisions of the start netlist
  input  logic \d.u_update.stage_slot_alloc_q ,
  input  logic \d.u_update.stage_spill_alloc_q ,
  input  logic \d.u_update.stage_tag_changed_q ,
  input  logic \d.u_update.stage_ovf_changed_q ,
  input  logic \d.u_update.stage_region_alloc_q ,
  input  logic \d.u_update.stage_ovf_right_q ,
  input  logic \d.u_update.stage_spill_way_q ,
  input  logic [20:13] \d.u_update.stage_entry_q ,
  input  logic \d._137812_ ,
  input  logic \d._137813_ ,

  // Update steps and stage registers, U2
  input  logic \q.u_update.u1_q ,
  input  logic \q.u_update.u2_q ,
  input  logic \q.u_update.u3_q ,
  input  logic \q.u_update.alloc_tag_q ,
  input  logic \q.u_update.alloc_ovf_q ,
  input  logic \q.u_update.stage_slot_alloc_q ,
  input  logic \q.u_update.stage_way_alloc_q ,
  input  logic \q.u_update.stage_spill_alloc_q ,
  input  logic \q.u_update.stage_tag_changed_q ,
  input  logic \q.u_update.stage_spill_way_q ,
  input  logic [1:0] \q.u_update.stage_alloc_way_q ,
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
  output logic \next._137812_ ,
  output logic \next._137813_ ,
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

    assign slot_sum[slot] = \q.u_update.work_record_q[284] ? 6'(partial_sum) + {1'b0, partial_carry, 1'b0} : 6'd0;
  end

  // U1: choose the victim again with the useful slots left out
  // A useful slot takes the largest sum, so it is the lowest only when
  // every slot is useful, and the entry then spills.
  logic [3:0] slot_valid;
  logic [3:0] slot_useful;
  logic [3:0][5:0] spare_sum;
  logic [1:0] spare_lower_pair;
  logic [1:0] spare_upper_pair;
  logic [1:0] spare_lowest_sum;
  logic useful_spill;

  assign slot_valid = \d.u_update.stage_entry_q [16:13];
  assign slot_useful = \d.u_update.stage_entry_q [20:17];

  for (genvar slot = 0; slot < 4; slot++) begin : g_spare
    assign spare_sum[slot] = slot_useful[slot] ? 6'h3f : slot_sum[slot];
  end

  assign spare_lower_pair = (spare_sum[1] < spare_sum[0]) ? 2'd1 : 2'd0;
  assign spare_upper_pair = (spare_sum[3] < spare_sum[2]) ? 2'd3 : 2'd2;
  assign spare_lowest_sum = (spare_sum[spare_upper_pair] < spare_sum[spare_lower_pair]) ? spare_upper_pair
    : spare_lower_pair;
  assign useful_spill = &slot_valid && spare_sum[spare_lowest_sum] >= 6'd16;

  // U1: correct the choice by sum
  // A slot allocation whose victim would be useful becomes a spill, or
  // nothing when the overflow candidate is right.
  logic slot_alloc;
  logic useful_diverted;
  logic spill_alloc_kept;
  logic ovf_spilled;

  assign slot_alloc = \d.u_update.stage_slot_alloc_q ;
  assign useful_diverted = slot_alloc && useful_spill;
  assign spill_alloc_kept = \d.u_update.stage_spill_alloc_q || (useful_diverted && !\d.u_update.stage_ovf_right_q );
  assign ovf_spilled = \d.u_update.stage_spill_way_q == \q.u_update.work_record_q[282] ;

  assign \next.u_update.stage_slot_alloc_q = slot_alloc && !useful_spill;
  assign \next.u_update.stage_spill_alloc_q = spill_alloc_kept;
  assign \next.u_update.stage_tag_changed_q = \d.u_update.stage_tag_changed_q || (spill_alloc_kept && &slot_useful);
  assign \next.u_update.stage_ovf_changed_q = \d.u_update.stage_ovf_changed_q
    && !(useful_diverted && !\d.u_update.stage_ovf_right_q && ovf_spilled);
  assign \next.u_update.stage_region_alloc_q = \d.u_update.stage_region_alloc_q
    && !(useful_diverted && \d.u_update.stage_ovf_right_q );

  // U1: take the written slot from the new choice
  // A0's netlist has no name for stage_written_slot_q, so its flip-flops
  // are bound by instance, _137812_ for bit 0 and _137813_ for bit 1.
  logic take_spare;

  assign take_spare = slot_alloc && &slot_valid;
  assign \next._137812_ = take_spare ? spare_lowest_sum[0] : \d._137812_ ;
  assign \next._137813_ = take_spare ? spare_lowest_sum[1] : \d._137813_ ;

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
  assign update_idle = !(\q.u_update.u1_q || \q.u_update.u2_q || \q.u_update.u3_q || \q.u_update.alloc_tag_q
    || \q.u_update.alloc_ovf_q );
  assign write_allowed = !\q.u_lookup.l1_valid && !(\q.u_registers.walk_running_q || (\q.u_registers.flush_armed_q
    && update_idle));
  assign main_alloc = \q.u_update.stage_slot_alloc_q || \q.u_update.stage_way_alloc_q ;

  // Pick the write's candidates first, then the oldest of them
  assign write_candidate = \q.u_update.alloc_tag_q ? tag_free : \q.u_update.alloc_ovf_q ? ovf_free : valid;

  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    assign tag_free[slot] = valid[slot] && !(!ovf[slot] && way[slot] == \q.u_update.stage_alloc_way_q );
    assign ovf_free[slot] = valid[slot] && !(ovf[slot] && way[slot][0] == \q.u_update.stage_spill_way_q );
    assign oldest_any[slot] = valid[slot] && (valid & ahead[slot]) == 4'b0000;
    assign written[slot] = write_allowed && write_candidate[slot] && (write_candidate & ahead[slot]) == 4'b0000;
    assign removed[slot] = (main_alloc && \q.u_update.u_maintenance_buffer.main_set_match_q [slot]
      && way[slot] == \q.u_update.stage_alloc_way_q ) || (\q.u_update.u_maintenance_buffer.ovf_set_match_q [slot]
      && way[slot][0] == \q.u_update.stage_spill_way_q );
    assign tag_word_match[slot] = \q.u_update.u_maintenance_buffer.main_set_match_q [slot]
      && way[slot] == {\q.u_update.work_record_q[286] , \q.u_update.work_record_q[285] };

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

  // U2: clear the useful bits in the tag word of a full entry's spill
  logic useful_clear;
  logic [3:0][20:17] data_new;

  assign useful_clear = \q.u_update.u2_q && \q.u_update.stage_tag_changed_q && \q.u_update.stage_spill_alloc_q
    && &\q.u_update.stage_entry_q [20:17];

  for (genvar slot = 0; slot < 4; slot++) begin : g_clear
    assign data_new[slot] = data_old[slot] & ~{4{useful_clear && (tag_slot[slot] || replace_tag[slot])}};
  end

  assign \next.u_update.u_maintenance_buffer.data_q[0] = data_new[0];
  assign \next.u_update.u_maintenance_buffer.data_q[1] = data_new[1];
  assign \next.u_update.u_maintenance_buffer.data_q[2] = data_new[2];
  assign \next.u_update.u_maintenance_buffer.data_q[3] = data_new[3];

endmodule

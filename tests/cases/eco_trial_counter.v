// ECO trial patch: a 4-bit saturating counter of tag-word changes

// It exists to measure the netlist ECO engine on a routed A0 (about 20
// cells) and has no function in the design. Its flip-flops join the clock
// group of stage_tag_changed_q, and it counts while work_live_q is high. The
// open output keeps synthesis from removing the counter, and the engine
// leaves it unconnected.
module eco_trial_counter (
  input  \clock.u_update.stage_tag_changed_q ,
  input  \q.u_update.stage_tag_changed_q ,
  input  \q.u_update.work_live_q ,
  output [3:0] \open.trial_count
);

  logic [3:0] count_q;

  always_ff @(posedge \clock.u_update.stage_tag_changed_q ) begin
    if (\q.u_update.work_live_q && \q.u_update.stage_tag_changed_q && count_q != 4'b1111) begin
      count_q <= count_q + 4'd1;
    end
  end

  assign \open.trial_count = count_q;

endmodule

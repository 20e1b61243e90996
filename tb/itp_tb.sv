// ITP top-level testbench

`timescale 1ns/1ps

module itp_tb;

  import itp_pkg::*;
  import itp_model_pkg::*;

  localparam int SITES = 320;
  localparam int REGIONS = 40;
  localparam longint WATCHDOG_CYCLES = 60000;
  localparam logic [4:0] SQUASH_INDEX = 5'd31;

  // Clocks
  real period_ns;
  logic clk = 0;
  logic reg_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start reg_clk off a whole number of clk periods so that the edges drift
  initial begin
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // Ports
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic lookup_valid = 0;
  logic [46:0] lookup_pc = '0;
  logic lookup_ready;
  logic predict_valid;
  logic predict_hit;
  logic [46:0] predict_target;
  logic [1:0] predict_confidence;
  logic [31:0] predict_meta;
  logic history_push_valid = 0;
  logic history_push_taken = 0;
  logic [1:0] history_push_path = '0;
  logic history_repair_valid = 0;
  logic [4:0] history_repair_checkpoint = '0;
  logic update_valid = 0;
  logic [46:0] update_pc = '0;
  logic [46:0] update_target = '0;
  logic update_mispredict = 0;
  logic [31:0] update_meta = '0;
  logic update_ready;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  itp dut (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_valid(lookup_valid),
    .lookup_pc(lookup_pc),
    .lookup_ready(lookup_ready),
    .predict_valid(predict_valid),
    .predict_hit(predict_hit),
    .predict_target(predict_target),
    .predict_confidence(predict_confidence),
    .predict_meta(predict_meta),
    .history_push_valid(history_push_valid),
    .history_push_taken(history_push_taken),
    .history_push_path(history_push_path),
    .history_repair_valid(history_repair_valid),
    .history_repair_checkpoint(history_repair_checkpoint),
    .update_valid(update_valid),
    .update_pc(update_pc),
    .update_target(update_target),
    .update_mispredict(update_mispredict),
    .update_meta(update_meta),
    .update_ready(update_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  itp_model model;
  string test_name;
  longint cycle = 0;
  bit model_only = 0;

  // Print the verdict before the $error, because Verilator stops there
  task automatic fail(string message);
    $display("[%0d] mismatch: %s", cycle, message);
    $display("BENCH FAIL");
    $error("cycle %0d: %s", cycle, message);
    $finish;
  endtask

  // Program of branch sites
  logic [46:0] site_pc [SITES];
  int site_targets [SITES];
  logic [46:0] site_target [SITES][6];
  logic [24:0] region_pool [REGIONS];

  function automatic logic [46:0] random_pc();
    logic [46:0] pc = {$urandom, $urandom};
    pc[1:0] = 2'b00;
    return pc;
  endfunction

  function automatic logic [46:0] random_target(logic [24:0] region);
    logic [21:0] offset = 22'($urandom);
    offset[1:0] = 2'b00;
    return {region, offset};
  endfunction

  // Crowd the sites into 96 sets so that every way and slot is used
  task automatic build_program();
    logic [7:0] crowded [96];
    for (int i = 0; i < 96; i++) crowded[i] = 8'($urandom);
    for (int r = 0; r < REGIONS; r++) region_pool[r] = 25'($urandom);
    for (int s = 0; s < SITES; s++) begin
      site_pc[s] = pc_in_set(crowded[$urandom % 96]);
      site_targets[s] = 1 + ($urandom % 100 < 30 ? 0 : $urandom % 6);
      for (int t = 0; t < 6; t++) begin
        site_target[s][t] = random_target(region_pool[$urandom % REGIONS]);
      end
    end
  endtask

  // Core agent knobs
  bit traffic = 0;
  int lookup_pct = 0;
  int push_pct = 0;
  int repair_pct = 0;
  int delay_min = 0;
  int delay_max = 0;
  bit send_updates = 0;
  int site_first = 0;
  int site_count = 0;
  int site_list [$];
  bit program_pushes = 0;

  // Directed requests, taken by the next cycle
  bit direct_lookup = 0;
  logic [46:0] direct_pc = '0;
  logic [46:0] direct_actual = '0;
  bit direct_push = 0;
  bit direct_taken = 0;
  logic [1:0] direct_path = '0;
  bit direct_repair = 0;
  int direct_repair_checkpoint = 0;
  int direct_update = -1;
  bit raw_update = 0;
  logic [31:0] raw_meta = '0;
  bit core_reset_request = 0;
  bit core_release_request = 0;
  bit core_pulse_request = 0;
  bit core_glitch_request = 0;

  // Lookups in flight, oldest first, squashed ones removed
  typedef struct {
    int id;
    logic [46:0] pc;
    logic [46:0] actual;
    int checkpoint;
    bit predicted;
    bit hit;
    logic [46:0] predicted_target;
    logic [1:0] confidence;
    bit mispredict;
    logic [31:0] meta;
    longint due;
    longint repair_at;
  } flight_t;

  flight_t inflight [$];
  int prediction_order [$];
  longint accept_cycles [$];
  flight_t last_prediction = '{default: 0};
  prediction_t prediction_of [int];
  int checkpoint_of [int];
  int next_id = 0;
  int loop_first = 0;
  int loop_length = 0;
  int loop_left = 0;
  int loop_position = 0;
  bit holding = 0;
  bit branch_retired = 0;
  int branch_site = 0;
  logic [46:0] held_pc = '0;
  int held_site = 0;
  logic [7:0] outcome_history = '0;
  int push_count = 0;

  // Figures
  longint lookups_allowed = 0;
  longint lookups_accepted = 0;
  int worst_latency = 0;
  int updates_refused = 0;
  int repairs_made = 0;
  int squashed = 0;

  // Register port shared state
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int abandon_after;
  } register_op_t;

  register_op_t register_ops [$];
  int registers_done = 0;
  bit own_requester = 0;
  logic [31:0] register_result = '0;
  bit register_window = 0;
  bit register_window_write = 0;
  logic [11:0] register_window_address = '0;
  logic [31:0] register_window_data = '0;
  logic [31:0] register_candidates [$];
  int register_free_cycles = 0;
  bit flush_seen = 0;
  bit register_apply = 0;
  logic [11:0] register_apply_address = '0;
  logic [31:0] register_apply_data = '0;
  bit config_known = 0;

  // Keep the model's count at every edge where a count write could land,
  // because the ports do not show that edge. The next read of the count picks one.
  logic [31:0] hit_clear_bases [$];
  logic [31:0] mispredict_clear_bases [$];
  bit hit_clear_open = 0;
  bit mispredict_clear_open = 0;
  int clear_update_edges = 0;

  function automatic int next_program_site();
    int site;
    if (site_list.size() > 0) return site_list.pop_front();
    if (loop_left == 0) begin
      loop_length = 4 + $urandom % 24;
      loop_first = site_first + $urandom % (site_count > loop_length ? site_count - loop_length : 1);
      loop_left = 2 + $urandom % 6;
      loop_position = 0;
    end
    site = loop_first + loop_position;
    if (site >= site_first + site_count) site = site_first + (site - site_first) % site_count;
    loop_position++;
    if (loop_position == loop_length) begin
      loop_position = 0;
      loop_left--;
    end
    return site;
  endfunction

  function automatic logic [46:0] actual_target(int site);
    int pattern = int'(outcome_history[2:0]) ^ (site & 7);
    return site_target[site][pattern % site_targets[site]];
  endfunction

  function automatic int find_flight(int id);
    foreach (inflight[i]) begin
      if (inflight[i].id == id) return i;
    end
    return -1;
  endfunction

  // Output check against the model
  task automatic check_outputs();
    logic expected_lookup_ready = model.lookup_ready();
    logic expected_update_ready = model.update_ready();
    if (model_only) return;
    if (lookup_ready !== expected_lookup_ready) fail($sformatf("lookup_ready is %b, model %b", lookup_ready, expected_lookup_ready));
    if (update_ready !== expected_update_ready) fail($sformatf("update_ready is %b, model %b", update_ready, expected_update_ready));
    if (!model.reset_acted) return;
    if (predict_valid !== model.out.valid) fail($sformatf("predict_valid is %b, model %b", predict_valid, model.out.valid));
    if (predict_hit !== model.out.hit) fail($sformatf("predict_hit is %b, model %b", predict_hit, model.out.hit));
    if (predict_target !== model.out.target) fail($sformatf("predict_target is %h, model %h", predict_target, model.out.target));
    if (predict_confidence !== model.out.confidence) fail($sformatf("predict_confidence is %0d, model %0d", predict_confidence, model.out.confidence));
    if (predict_meta !== model.out.meta) fail($sformatf("predict_meta is %h, model %h", predict_meta, model.out.meta));
  endtask

  // Prediction bookkeeping, from the checked outputs
  task automatic collect_prediction();
    int id;
    int index;
    if (!model.out.valid) return;
    if (accept_cycles.size() > 0) begin
      int latency = int'(cycle - accept_cycles.pop_front());
      if (latency > worst_latency) worst_latency = latency;
    end
    if (prediction_order.size() == 0) return;
    id = prediction_order.pop_front();
    prediction_of[id] = model.out;
    index = find_flight(id);
    if (index < 0) return;
    inflight[index].predicted = 1;
    inflight[index].hit = model.out.hit;
    inflight[index].predicted_target = model.out.target;
    inflight[index].confidence = model.out.confidence;
    inflight[index].meta = model.out.meta;
    inflight[index].mispredict = !(model.out.hit && model.out.target == inflight[index].actual);
    inflight[index].due = cycle + delay_min + $urandom % (delay_max - delay_min + 1);
    if (traffic && inflight[index].mispredict && $urandom % 100 < repair_pct) begin
      inflight[index].repair_at = cycle + 1 + $urandom % 3;
    end
    last_prediction = inflight[index];
  endtask

  // Register window: read candidates and the flush write's edge
  task automatic watch_register_port();
    if (!register_window) return;
    if (model.core_busy()) return;
    register_free_cycles++;
    if (!register_window_write) begin
      register_candidates.push_back(model.read_register(register_window_address));
    end else if (register_window_address == 12'h008 || register_window_address == 12'h00C) begin
      if (model.update_step == 0 && model.queue.size() > 0) clear_update_edges++;
      if (register_window_address == 12'h008) hit_clear_bases.push_back(model.hit_count);
      else mispredict_clear_bases.push_back(model.mispredict_count);
    end else if (register_window_address == 12'h000 && register_window_data[1] && !flush_seen) begin
      if (model.update_ready() && (update_ready === 1'b0 || model_only)) begin
        model.flush_written(register_window_data[0]);
        flush_seen = 1;
        $display("[%0d] flush written at the edge before this cycle", cycle);
      end
    end
  endtask

  // Inputs of one cycle
  task automatic drive(output port_inputs_t in);
    in = '0;
    in.rst_n = rst_n;

    // Reset requests
    if (core_reset_request) begin
      core_reset_request = 0;
      rst_n = 0;
      in.rst_n = 0;
    end else if (core_release_request) begin
      core_release_request = 0;
      rst_n = 1;
      in.rst_n = 1;
    end else if (core_pulse_request) begin
      core_pulse_request = 0;
      in.rst_n = 0;
      -> core_pulse;
    end

    // Lookup
    if (direct_lookup) begin
      in.lookup_valid = 1;
      in.lookup_pc = direct_pc;
    end else if (traffic && (holding || $urandom % 100 < lookup_pct)) begin
      if (!holding) begin
        held_site = next_program_site();
        held_pc = site_pc[held_site];
        holding = 1;
      end
      in.lookup_valid = 1;
      in.lookup_pc = held_pc;
    end

    // Push, after each branch of the program or at random
    if (direct_push) begin
      direct_push = 0;
      in.push_valid = 1;
      in.push_taken = direct_taken;
      in.push_path = direct_path;
    end else if (traffic && program_pushes) begin
      if (branch_retired) begin
        in.push_valid = 1;
        in.push_taken = ((branch_site * 37 + loop_left) >> 2) & 1;
        in.push_path = 2'(branch_site);
      end
    end else if (traffic && $urandom % 100 < push_pct) begin
      in.push_valid = 1;
      in.push_taken = (push_count % 7 != 3) ^ ($urandom % 100 < 10);
      in.push_path = 2'($urandom);
    end

    // Repair, with the branch's own outcome pushed on top
    if (direct_repair) begin
      direct_repair = 0;
      in.repair_valid = 1;
      in.repair_checkpoint = 5'(direct_repair_checkpoint);
    end else if (traffic) begin
      foreach (inflight[i]) begin
        if (inflight[i].predicted && inflight[i].repair_at == cycle) begin
          in.repair_valid = 1;
          in.repair_checkpoint = 5'(inflight[i].checkpoint);
          in.push_valid = 1;
          in.push_taken = 1;
          in.push_path = 2'($urandom);
          break;
        end
      end
    end

    // Update
    if (raw_update) begin
      in.update_valid = 1;
      in.update_pc = site_pc[0];
      in.update_target = site_target[0][0];
      in.update_mispredict = 1;
      in.update_meta = raw_meta;
    end else if (direct_update >= 0) begin
      if (direct_update < inflight.size() && inflight[direct_update].predicted) begin
        in.update_valid = 1;
        in.update_pc = inflight[direct_update].pc;
        in.update_target = inflight[direct_update].actual;
        in.update_mispredict = inflight[direct_update].mispredict;
        in.update_meta = inflight[direct_update].meta;
      end
    end else if (send_updates && inflight.size() > 0 && inflight[0].predicted && cycle >= inflight[0].due) begin
      in.update_valid = 1;
      in.update_pc = inflight[0].pc;
      in.update_target = inflight[0].actual;
      in.update_mispredict = inflight[0].mispredict;
      in.update_meta = inflight[0].meta;
    end

    lookup_valid = in.lookup_valid;
    lookup_pc = in.lookup_pc;
    history_push_valid = in.push_valid;
    history_push_taken = in.push_taken;
    history_push_path = in.push_path;
    history_repair_valid = in.repair_valid;
    history_repair_checkpoint = in.repair_checkpoint;
    update_valid = in.update_valid;
    update_pc = in.update_pc;
    update_target = in.update_target;
    update_mispredict = in.update_mispredict;
    update_meta = in.update_meta;
  endtask

  // One clk cycle: check, drive, and step the model over the edge that ends it
  event cycle_done;
  event core_pulse;
  bit running = 0;
  logic [1:0] ready_expected = '0;

  // Hold rst_n low across the next clk edge alone, from 0.2 ns before it to 0.3 ns after it
  initial begin : core_pulse_driver
    forever begin
      @(core_pulse);
      #(period_ns / 2.0 - 0.2);
      rst_n = 0;
      #0.1;
      if (!model_only && {lookup_ready, update_ready} !== ready_expected) begin
        fail($sformatf("ready outputs %b %b fell with rst_n before a clk edge sampled it", lookup_ready, update_ready));
      end
      #0.4;
      rst_n = 1;
    end
  end

  task automatic cycle_work();
    port_inputs_t in;
    bit lookup_taken;
    bit update_taken;
    bit allowed;
    logic rst_n_before;

    cycle++;
    if (cycle > WATCHDOG_CYCLES) fail("watchdog: the run did not finish");
    rst_n_before = rst_n;
    watch_register_port();
    if (register_apply) begin
      register_apply = 0;
      model.write_register(register_apply_address, register_apply_data);
    end
    check_outputs();
    if (model.reset_acted) collect_prediction();
    drive(in);

    // Ready outputs keep their value until a clk edge samples rst_n
    if (rst_n !== rst_n_before && !model_only) begin
      #0.01;
      if (lookup_ready !== model.lookup_ready() || update_ready !== model.update_ready()) begin
        fail($sformatf("ready outputs %b %b followed rst_n before a clk edge sampled it", lookup_ready, update_ready));
      end
    end

    // Pulse rst_n between two edges, which must change nothing
    if (core_glitch_request) begin
      core_glitch_request = 0;
      #0.1;
      rst_n = 0;
      #0.2;
      if (!model_only && (lookup_ready !== model.lookup_ready() || update_ready !== model.update_ready())) begin
        fail($sformatf("ready outputs %b %b during an rst_n pulse that no clk edge samples, model %b %b",
                       lookup_ready, update_ready, model.lookup_ready(), model.update_ready()));
      end
      rst_n = 1;
    end

    allowed = in.lookup_valid && !model.reset_seen() && !model.core_busy() && model.live < model.checkpoints && !model.allocation_bubble;
    lookup_taken = in.lookup_valid && model.lookup_ready();
    update_taken = in.update_valid && model.update_ready();
    if (allowed) lookups_allowed++;
    if (in.lookup_valid && (model_only ? lookup_taken : lookup_ready === 1'b1)) lookups_accepted++;
    if (in.update_valid && !update_taken) updates_refused++;
    ready_expected = {model.lookup_ready(), model.update_ready()};

    model.step(in);

    // Accepted lookup
    if (lookup_taken) begin
      flight_t flight = '{default: 0};
      flight.id = next_id++;
      flight.checkpoint = model.last_allocated;
      flight.repair_at = -1;
      checkpoint_of[flight.id] = flight.checkpoint;
      if (direct_lookup) begin
        direct_lookup = 0;
        flight.pc = direct_pc;
        flight.actual = direct_actual;
      end else begin
        holding = 0;
        flight.pc = held_pc;
        flight.actual = actual_target(held_site);
        branch_site = held_site;
      end
      inflight.push_back(flight);
      prediction_order.push_back(flight.id);
      accept_cycles.push_back(cycle);
    end

    branch_retired = lookup_taken && !in.repair_valid;

    // Accepted update
    if (update_taken) begin
      if (raw_update) begin
        raw_update = 0;
      end else if (direct_update >= 0) begin
        repeat (direct_update + 1) void'(inflight.pop_front());
        direct_update = -1;
      end else begin
        void'(inflight.pop_front());
      end
    end

    // Squash or repair of the younger lookups
    if (in.repair_valid && in.repair_checkpoint == SQUASH_INDEX) begin
      squashed += inflight.size();
      inflight.delete();
    end else if (in.repair_valid) begin
      for (int i = 0; i < inflight.size(); i++) begin
        if (inflight[i].checkpoint == int'(in.repair_checkpoint)) begin
          squashed += inflight.size() - 1 - i;
          while (inflight.size() > i + 1) void'(inflight.pop_back());
          repairs_made++;
          break;
        end
      end
    end

    // History seen by the program
    if (in.push_valid) begin
      outcome_history = {outcome_history[6:0], in.push_taken};
      push_count++;
    end
  endtask

  // Keep the cycle work in one place, because Verilator inlines a task at every call
  always @(negedge clk) begin
    if (running) begin
      cycle_work();
      -> cycle_done;
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // Count clears
  function automatic bit is_count(logic [11:0] address);
    return address == 12'h008 || address == 12'h00C;
  endfunction

  function automatic logic [31:0] newest_base(logic [11:0] address);
    if (address == 12'h008 && hit_clear_open) return hit_clear_bases[hit_clear_bases.size() - 1];
    if (address == 12'h00C && mispredict_clear_open) return mispredict_clear_bases[mispredict_clear_bases.size() - 1];
    return 0;
  endfunction

  task automatic open_clear(logic [11:0] address);
    if (address == 12'h008) hit_clear_open = 1;
    else mispredict_clear_open = 1;
  endtask

  // Pick the base that explains a count read, and carry the model over to it
  task automatic resolve_clear(logic [11:0] address, logic [31:0] value, ref bit found);
    logic [31:0] bases [$];
    if (address == 12'h008 && hit_clear_open) bases = hit_clear_bases;
    else if (address == 12'h00C && mispredict_clear_open) bases = mispredict_clear_bases;
    else return;
    found = 0;
    foreach (bases[j]) begin
      foreach (register_candidates[i]) begin
        if (!found && register_candidates[i] - bases[j] == value) begin
          found = 1;
          if (address == 12'h008) model.hit_count -= bases[j];
          else model.mispredict_count -= bases[j];
          $display("[%0d] count %h read %0d after its clear, %0d edges possible", cycle, address, value, bases.size());
        end
      end
    end
    if (address == 12'h008) begin
      hit_clear_open = 0;
      hit_clear_bases.delete();
    end else begin
      mispredict_clear_open = 0;
      mispredict_clear_bases.delete();
    end
  endtask

  // Register port driver
  task automatic register_transfer(register_op_t op);
    int waited = 0;
    reg_write = op.write;
    reg_addr = op.address;
    reg_wdata = op.data;
    reg_req = 1;
    register_candidates.delete();
    register_free_cycles = 0;
    flush_seen = 0;
    register_window_write = op.write;
    register_window_address = op.address;
    register_window_data = op.data;
    if (op.write && op.address == 12'h008) hit_clear_bases.delete();
    if (op.write && op.address == 12'h00C) mispredict_clear_bases.delete();
    clear_update_edges = 0;
    register_window = 1;
    forever begin
      @(negedge reg_clk);
      waited++;
      if (model_only && (register_free_cycles > 3 || flush_seen)) break;
      if (!reg_rst_n && reg_ack !== 1'b0) fail("reg_ack is high while reg_rst_n is low");
      if (reg_ack === 1'b1) break;
      if (reg_ack !== 1'b0 && !model_only) fail($sformatf("reg_ack is %b", reg_ack));
      if (op.abandon_after > 0 && waited == op.abandon_after) begin
        $display("[%0d] reg_rst_n asserted with a %s of %h in progress", cycle, op.write ? "write" : "read", op.address);
        reg_rst_n = 0;
        reg_req = 0;
        register_window = 0;
        repeat (4) begin
          @(negedge reg_clk);
          if (reg_ack !== 1'b0) fail("reg_ack is high while reg_rst_n is low");
        end
        reg_rst_n = 1;
        @(negedge reg_clk);
        if (reg_ack !== 1'b0) fail("reg_ack is high after reg_rst_n ends");

        // Follow an abandoned count write with a read, which may find it made or not
        if (op.write) begin
          if (!is_count(op.address)) fail("only a count write can be abandoned, because the bench cannot follow the others");
          if (op.address == 12'h008) begin
            hit_clear_bases.push_back(0);
            hit_clear_bases.push_back(model.hit_count);
          end else begin
            mispredict_clear_bases.push_back(0);
            mispredict_clear_bases.push_back(model.mispredict_count);
          end
          open_clear(op.address);
          op.write = 0;
          reg_write = 0;
          register_window_write = 0;
        end
        $display("[%0d] request raised in the first reg_clk cycle after reg_rst_n ends", cycle);
        op.abandon_after = 0;
        waited = 0;
        register_candidates.delete();
        register_free_cycles = 0;
        reg_req = 1;
        register_window = 1;
      end
      if (waited > 400) fail($sformatf("no reg_ack for the access to %h", op.address));
    end
    register_window = 0;
    register_result = reg_rdata;

    // Judge the transfer
    if (!model_only && register_free_cycles == 0) fail($sformatf("reg_ack for %h while the core domain was busy", op.address));
    if (!op.write) begin
      bit found = 0;
      if (op.address == 12'h010 && !config_known) begin
        if (model_only) register_result = 32'(model.checkpoints);
        if (register_result < 16 || register_result > 24) fail($sformatf("CONFIG reads %0d checkpoints", register_result));
        model.checkpoints = int'(register_result);
        config_known = 1;
        found = 1;
      end
      if (model_only && register_candidates.size() > 0) begin
        register_result = register_candidates[register_candidates.size() - 1] - newest_base(op.address);
      end
      foreach (register_candidates[i]) begin
        if (register_candidates[i] == register_result) found = 1;
      end
      resolve_clear(op.address, register_result, found);
      if (!found) begin
        fail($sformatf("reg_rdata of %h is %h, model %p", op.address, register_result, register_candidates));
      end
    end else if (op.address == 12'h000 && op.data[1]) begin
      if (!flush_seen) fail("the flush write was acknowledged but the ready outputs did not fall");
    end else if (is_count(op.address)) begin
      open_clear(op.address);
    end else begin
      register_apply_address = op.address;
      register_apply_data = op.data;
      register_apply = 1;
    end

    // Four-phase release
    reg_req = 0;
    @(negedge reg_clk);
    if (reg_ack !== 1'b0 && !model_only) fail("reg_ack did not fall in the reg_clk cycle after reg_req fell");
  endtask

  initial begin : register_port
    forever begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0 && !own_requester && !model_only) fail("reg_ack is high with no request");
      if (register_ops.size() > 0) begin
        register_transfer(register_ops.pop_front());
        registers_done++;
      end
    end
  end

  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data, int abandon_after = 0);
    int target = registers_done + 1;
    register_ops.push_back('{write: write, address: address, data: data, abandon_after: abandon_after});
    while (registers_done < target) tick();
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    register_access(0, address, '0);
    data = register_result;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    register_access(1, address, data);
    ticks(2);
  endtask

  // Let every lookup retire and the update unit go idle
  task automatic drain();
    bit keep = traffic;
    int guard = 0;
    traffic = 0;
    holding = 0;
    send_updates = 1;
    delay_min = 0;
    delay_max = 0;
    foreach (inflight[i]) begin
      if (inflight[i].predicted) inflight[i].due = cycle;
    end
    while (inflight.size() > 0 || !model.quiet() || model.core_busy()) begin
      tick();
      guard++;
      if (guard > 3000) fail("the lookups in flight did not drain");
    end
    ticks(4);
  endtask

  // One lookup, its prediction and its update, with nothing else in flight
  task automatic visit(logic [46:0] pc, logic [46:0] actual);
    int id = next_id;
    direct_pc = pc;
    direct_actual = actual;
    direct_lookup = 1;
    while (direct_lookup) tick();
    while (find_flight(id) >= 0 && !inflight[find_flight(id)].predicted) tick();
    send_updates = 1;
    delay_min = 0;
    delay_max = 0;
    if (find_flight(id) >= 0) inflight[find_flight(id)].due = cycle;
    while (inflight.size() > 0 || !model.quiet()) tick();
  endtask

  task automatic random_push();
    direct_taken = 1'($urandom);
    direct_path = 2'($urandom);
    direct_push = 1;
    tick();
  endtask

  task automatic push_pattern(int pattern, int length);
    for (int i = 0; i < length; i++) begin
      direct_taken = (pattern >> (i % 16)) & 1;
      direct_path = 2'(pattern >> (i % 8));
      direct_push = 1;
      tick();
    end
    ticks(2);
  endtask

  task automatic start_up();
    logic [31:0] value;
    traffic = 0;
    lookup_pct = 100;
    push_pct = 40;
    repair_pct = 10;
    delay_min = 20;
    delay_max = 40;
    send_updates = 1;
    site_first = 0;
    site_count = SITES;
    direct_update = -1;

    // Hold reg_rst_n for five reg_clk cycles so that its synchronizer clears every flop
    ticks(24);
    reg_rst_n = 1;
    ticks(4);
    core_release_request = 1;
    tick();
    $display("[%0d] rst_n released, start-up walk running", cycle);
    read_register(12'h010, value);
    $display("[%0d] CONFIG reads %0d checkpoints", cycle, value);
    while (model.core_busy()) tick();
    read_register(12'h000, value);
    read_register(12'h004, value);
    ticks(2);
  endtask

  task automatic finish_run();
    drain();
    $display("[%0d] %s done: %0d lookups, %0d repairs, %0d squashed, %0d allocation writes, %0d spills, %0d maintenance drops",
             cycle, test_name, next_id, repairs_made, squashed, model.allocation_writes, model.spills, model.dropped);
    $display("[%0d] %0d squashes freed %0d checkpoints, %0d copies moved to a new way, %0d counter copies patched, %0d victims without valid counters",
             cycle, model.squashes, model.squash_frees, model.relocations, model.counter_patches, model.blind_victims);
    $display("BENCH PASS");
    $finish;
  endtask

  // Traffic settings
  task automatic traffic_on(int lookups, int pushes, int repairs, int earliest = 20, int latest = 40);
    traffic = 1;
    program_pushes = 0;
    lookup_pct = lookups;
    push_pct = pushes;
    repair_pct = repairs;
    delay_min = earliest;
    delay_max = latest;
    send_updates = 1;
  endtask

  function automatic logic [46:0] pc_in_set(logic [7:0] set);
    logic [46:0] pc = random_pc();
    pc[9:2] = set ^ pc[17:10] ^ pc[25:18];
    return pc;
  endfunction

  // Run lists of sites through the pipeline
  task automatic run_list(int lookups);
    traffic_on(lookups, 0, 0, 0, 0);
    while (site_list.size() > 0 || holding) tick();
    drain();
  endtask

  task automatic run_sites(int first, int last, int lookups);
    for (int s = first; s <= last; s++) site_list.push_back(s);
    run_list(lookups);
  endtask

  task automatic test_workload();
    traffic_on(100, 0, 15);
    program_pushes = 1;
    lookups_allowed = 0;
    lookups_accepted = 0;
    worst_latency = 0;
    for (int phase = 1; phase <= 5; phase++) begin
      ticks(1000);
      $display("[%0d] workload phase %0d: %0d lookups, %0d live, %0d queued, %0d buffered, %0d allocation writes",
               cycle, phase, next_id, model.live, model.queue.size(), model.buffer.size(), model.allocation_writes);
    end
    traffic = 0;
    ticks(8);
    $display("FIGURE lookup_rate_pct %0.1f", 100.0 * lookups_accepted / (lookups_allowed > 0 ? lookups_allowed : 1));
    $display("FIGURE lookup_latency_cycles %0d", worst_latency);
    if (worst_latency != 6) fail($sformatf("worst lookup latency %0d cycles", worst_latency));
    drain();
  endtask

  task automatic test_checkpoints();
    int first;
    longint start;
    logic [31:0] value;

    // Fill every checkpoint with updates held back
    traffic_on(100, 30, 0);
    send_updates = 0;
    first = next_id;
    ticks(2 * model.checkpoints + 20);
    $display("[%0d] checkpoints: %0d lookups accepted with updates held, lookup_ready low since", cycle, next_id - first);
    if (next_id - first != model.checkpoints) fail($sformatf("%0d lookups accepted with %0d checkpoints", next_id - first, model.checkpoints));
    read_register(12'h004, value);

    // Free them one update at a time
    send_updates = 1;
    foreach (inflight[i]) inflight[i].due = cycle + 4 * i;
    ticks(150);
    drain();

    // Bursts below the bound are taken in consecutive cycles
    for (int burst = 0; burst < 4; burst++) begin
      first = next_id;
      traffic_on(100, 30, 0);
      send_updates = 0;
      while (next_id == first) tick();
      start = cycle;
      while (next_id - first < model.checkpoints - 1) tick();
      traffic = 0;
      holding = 0;
      if (cycle - start != model.checkpoints - 2) fail($sformatf("a burst below the checkpoint bound took %0d cycles", cycle - start + 1));
      $display("[%0d] checkpoints: burst of %0d lookups taken in consecutive cycles", cycle, model.checkpoints - 1);
      drain();
    end

    // Free all but one checkpoint in one update from every head position, then repair the old head
    for (int round = 0; round < model.checkpoints; round++) begin
      int oldest;
      while (model.head != round) visit(site_pc[7], site_target[7][0]);
      traffic_on(100, 30, 0);
      send_updates = 0;
      first = next_id;
      while (next_id - first < model.checkpoints - 1) tick();
      traffic = 0;
      holding = 0;
      while (!inflight[inflight.size() - 1].predicted) tick();
      oldest = inflight[0].checkpoint;
      direct_update = inflight.size() - 1;
      while (direct_update >= 0) tick();
      ticks(2);
      direct_repair_checkpoint = oldest;
      direct_repair = 1;
      tick();
      visit(site_pc[7], site_target[7][0]);
    end
    $display("[%0d] checkpoints: %0d checkpoints freed by one update from every head position", cycle, model.checkpoints - 1);
    read_register(12'h004, value);
    drain();

    // Updates naming free checkpoints in mid-traffic
    // Keep lookups at 20% so that the queue empties between updates.
    traffic_on(20, 40, 10, 10, 30);
    for (int round = 0; round < 6; round++) begin
      int index;
      ticks(40);
      while (model.queue.size() > 0 || model.update_step != 0 || model.core_busy() || model.checkpoints - model.live < 3) tick();

      // Name the middle of the free range, which no lookup reaches before U0
      index = (model.head + model.live + (model.checkpoints - model.live) / 2) % model.checkpoints;
      raw_meta = {27'($urandom), 5'(index)};
      raw_update = 1;
      tick();
      if (raw_update) fail("an update was refused with the queue empty");
      if (model.is_live(index)) fail("the free checkpoint named by the update was allocated before U0");
      $display("[%0d] checkpoints: update named free checkpoint %0d with %0d live", cycle, index, model.live);
    end

    // Mixed traffic near the bound
    traffic_on(100, 40, 10, 30, 60);
    ticks(1500);
    $display("[%0d] checkpoints: mixed traffic, %0d lookups", cycle, next_id);
    drain();

    // Free every checkpoint as the oldest, then name each in a repair and in an update
    for (int index = 0; index < model.checkpoints; index++) visit(site_pc[9], site_target[9][0]);
    for (int index = 0; index < model.checkpoints; index++) begin
      direct_repair_checkpoint = index;
      direct_repair = 1;
      tick();
    end
    visit(site_pc[9], site_target[9][0]);
    for (int index = 0; index < model.checkpoints; index++) begin
      raw_meta = 32'(index);
      raw_update = 1;
      while (raw_update) tick();
    end
    drain();
    $display("[%0d] checkpoints: every checkpoint repaired and updated while free", cycle);
    read_register(12'h004, value);
    read_register(12'h008, value);
    read_register(12'h00C, value);
    $display("[%0d] checkpoints: MISPREDICT_COUNT %0d", cycle, value);
    visit(site_pc[9], site_target[9][0]);
  endtask

  task automatic test_queue();
    logic [31:0] value;
    for (int round = 0; round < 4; round++) begin
      int refused = updates_refused;
      traffic_on(100, 30, 0);
      site_first = round * 40;
      site_count = 40;
      send_updates = 0;
      ticks(model.checkpoints + 16);
      traffic = 0;
      holding = 0;
      ticks(10);
      send_updates = 1;
      delay_min = 0;
      delay_max = 0;
      foreach (inflight[i]) inflight[i].due = cycle;
      read_register(12'h004, value);
      ticks(60);
      $display("[%0d] queue round %0d: %0d updates refused while the queue was full, STATUS %h", cycle, round, updates_refused - refused, value);
      if (updates_refused == refused) fail("the update queue never filled");
      drain();
    end
    site_first = 0;
    site_count = SITES;
  endtask

  task automatic test_repair();
    int first;
    int free_index;
    traffic_on(60, 50, 50);
    ticks(1200);
    $display("[%0d] repair: %0d repairs, %0d lookups squashed", cycle, repairs_made, squashed);
    drain();

    for (int round = 0; round < 6; round++) begin
      int size;
      int repaired;

      // Repair, lookup, push and update in one cycle
      traffic_on(100, 40, 0);
      send_updates = 0;
      first = next_id;
      while (next_id - first < 5) tick();
      traffic = 0;
      holding = 0;
      while (!inflight[inflight.size() - 1].predicted) tick();
      size = inflight.size();
      repaired = inflight[2 + round % 2].checkpoint;
      direct_repair_checkpoint = repaired;
      direct_repair = 1;
      direct_pc = site_pc[round];
      direct_actual = site_target[round][0];
      direct_lookup = 1;
      direct_taken = round[0];
      direct_path = 2'(round);
      direct_push = 1;
      direct_update = 0;
      tick();
      if (direct_lookup || direct_update >= 0) fail("the lookup or the update was refused in the repair cycle");
      if (inflight.size() != 2 + round % 2) fail("the bench lost track of the squashed lookups");
      $display("[%0d] repair: repair of checkpoint %0d with a lookup, a push and an update in one cycle", cycle, repaired);
      ticks(10);

      // Repair naming a free checkpoint, with a push
      free_index = (model.next_checkpoint() + 3) % model.checkpoints;
      if (model.is_live(free_index)) fail("the bench picked a live checkpoint as free");
      direct_repair_checkpoint = free_index;
      direct_repair = 1;
      direct_taken = 1;
      direct_path = 2'(round + 1);
      direct_push = 1;
      tick();
      $display("[%0d] repair: repair of free checkpoint %0d ignored", cycle, free_index);
      traffic_on(100, 40, 0);
      send_updates = 0;
      ticks(4);
      traffic = 0;
      holding = 0;
      ticks(10);

      // Update naming a checkpoint other than the oldest
      if (inflight.size() > 2) begin
        direct_update = 1;
        while (direct_update >= 0) tick();
        $display("[%0d] repair: update named the second live checkpoint", cycle);
      end

      // Repair naming the oldest live checkpoint
      while (model.queue.size() > 0 || model.update_step != 0) tick();
      if (inflight.size() > 1 && inflight[0].predicted) begin
        direct_repair_checkpoint = inflight[0].checkpoint;
        direct_repair = 1;
        tick();
        $display("[%0d] repair: repair of the oldest live checkpoint %0d", cycle, direct_repair_checkpoint);
      end
      drain();
    end

    // Repair every free checkpoint in turn, each followed by a lookup
    traffic_on(100, 40, 0);
    send_updates = 0;
    ticks(8);
    traffic = 0;
    holding = 0;
    ticks(8);
    for (int index = 0; index < model.checkpoints; index++) begin
      if (model.is_live(index)) continue;
      direct_repair_checkpoint = index;
      direct_repair = 1;
      tick();
      direct_pc = site_pc[index];
      direct_actual = site_target[index][0];
      direct_lookup = 1;
      while (direct_lookup) tick();
    end
    $display("[%0d] repair: every free checkpoint repaired once and ignored", cycle);
    drain();

    traffic_on(80, 50, 40, 10, 30);
    ticks(1000);
    drain();

    // Repair cut-off
    repair_cut_off(0);
    repair_cut_off(3);

    // Squash
    squash_all_wrong();
    for (int round = 0; round < model.checkpoints; round++) begin
      while (model.head != (round + model.checkpoints - 3) % model.checkpoints) visit(site_pc[7], site_target[7][0]);
      squash_keeps_claimed(round[0]);
    end
    squash_own_cycle();
    squash_with_push();
    repair_other_indices();
  endtask

  // Wait for one lookup's prediction
  task automatic wait_prediction(int id);
    int guard = 0;
    while (!prediction_of.exists(id)) begin
      tick();
      guard++;
      if (guard > 200) fail($sformatf("no prediction for lookup %0d", id));
    end
  endtask

  // Live checkpoints from STATUS
  task automatic read_live(output int live);
    logic [31:0] value;
    read_register(12'h004, value);
    live = int'(value[4:0]);
  endtask

  // lookup_ready as seen
  function automatic logic lookup_ready_seen();
    return model_only ? model.lookup_ready() : lookup_ready;
  endfunction

  // Present a lookup in the next cycle
  function automatic int present_lookup(logic [46:0] pc, logic [46:0] actual);
    direct_pc = pc;
    direct_actual = actual;
    direct_lookup = 1;
    return next_id;
  endfunction

  // Repair restores the history one push short of P's training, and its own push completes it
  task automatic repair_cut_off(int wrong_lookups);
    logic [46:0] pc = pc_in_set(empty_set(8'h00));
    logic [46:0] target = random_target(region_pool[20]);
    logic [46:0] branch_pc = pc_in_set(empty_set(main_set_hash(pc)));
    int pattern = 16'($urandom);
    int expected_sum;
    logic [9:0] expected_signature;
    int branch;
    int wrong;
    int next;
    int live;
    prediction_t predicted;

    // Train P
    drain();
    push_pattern(pattern, 260);
    visit(pc, target);
    visit(pc, target);
    expected_sum = int'(last_prediction.meta[18:13]) + 3;
    expected_signature = last_prediction.meta[30:21];
    if (!last_prediction.hit || last_prediction.predicted_target != target) fail("repair cut-off: P was not trained to hit");

    // Branch, then the wrong path
    push_pattern(pattern, 259);
    held_lookup(branch_pc, random_target(region_pool[21]));
    branch = next_id - 1;
    wait_prediction(branch);
    random_push();
    for (int j = 0; j < wrong_lookups; j++) begin
      held_lookup(pc_in_set(empty_set(8'h00)), random_target(region_pool[21]));
      random_push();
    end
    ticks(2);

    // Repair with a lookup and a push
    direct_repair_checkpoint = checkpoint_of[branch];
    direct_repair = 1;
    direct_taken = (pattern >> 3) & 1;
    direct_path = 2'(pattern >> 3);
    direct_push = 1;
    wrong = present_lookup(pc_in_set(empty_set(8'h00)), random_target(region_pool[21]));
    tick();
    if (direct_lookup) fail("repair cut-off: the lookup in the repair's cycle was refused");

    // Count falls to the branch alone
    if (wrong_lookups > 0) begin
      read_live(live);
      if (live != 1) fail($sformatf("repair cut-off: %0d checkpoints live after the repair instead of the branch's alone", live));
      $display("[%0d] repair cut-off: %0d wrong-path lookups squashed, 1 checkpoint live", cycle, wrong_lookups + 1);
    end

    // P on the right path
    next = present_lookup(pc, target);
    tick();
    if (direct_lookup) fail("repair cut-off: P was refused after the repair");
    if (checkpoint_of[next] != (checkpoint_of[branch] + 1) % model.checkpoints) fail("repair cut-off: P did not take the checkpoint after the branch");
    if (wrong_lookups == 0 && checkpoint_of[next] != checkpoint_of[wrong]) fail("repair cut-off: P did not reuse the squashed lookup's checkpoint");
    wait_prediction(next);
    predicted = prediction_of[next];
    if (!predicted.hit || predicted.target != target || int'(predicted.meta[18:13]) != expected_sum || predicted.meta[30:21] != expected_signature) begin
      fail($sformatf("repair cut-off: P predicted hit %0d target %h sum %0d signature %h, expected %h, %0d and %h",
                     predicted.hit, predicted.target, predicted.meta[18:13], predicted.meta[30:21], target, expected_sum, expected_signature));
    end

    // Read P's trained counters
    drain();
    visit(pc, target);
    if (int'(last_prediction.meta[18:13]) != expected_sum + 3) fail($sformatf("repair cut-off: P's update did not train, sum %0d instead of %0d", last_prediction.meta[18:13], expected_sum + 3));
    $display("[%0d] repair cut-off: lookup of the repair's cycle squashed, P on checkpoint %0d predicted and trained", cycle, checkpoint_of[next]);
  endtask

  // Fill every checkpoint with wrong-path lookups
  task automatic fill_wrong_path(output int oldest);
    oldest = next_id;
    traffic_on(100, 50, 0);
    send_updates = 0;
    ticks(model.checkpoints + 8);
    traffic = 0;
    holding = 0;
    while (!inflight[inflight.size() - 1].predicted) tick();
    ticks(2);
  endtask

  // Squash of full checkpoints
  task automatic squash_all_wrong();
    int oldest;
    int next;
    int live;
    drain();
    fill_wrong_path(oldest);
    if (lookup_ready_seen() !== 1'b0) fail("squash: lookup_ready is high with every checkpoint taken");
    direct_repair_checkpoint = SQUASH_INDEX;
    direct_repair = 1;
    tick();
    ticks(2);
    if (lookup_ready_seen() !== 1'b1) fail($sformatf("squash: lookup_ready is low two cycles after a squash of %0d wrong-path lookups", model.checkpoints));
    read_live(live);
    if (live != 0) fail($sformatf("squash: %0d checkpoints live after a squash with no update claimed", live));
    next = present_lookup(site_pc[3], site_target[3][0]);
    tick();
    wait_prediction(next);
    if (checkpoint_of[next] != checkpoint_of[oldest]) fail($sformatf("squash: next lookup took checkpoint %0d, the oldest freed was %0d", checkpoint_of[next], checkpoint_of[oldest]));
    if (prediction_of[next].meta[30:21] != prediction_of[oldest].meta[30:21]) fail("squash: history was not restored from the oldest freed checkpoint");
    $display("[%0d] squash: %0d wrong-path checkpoints freed, history restored from checkpoint %0d", cycle, model.checkpoints, checkpoint_of[oldest]);
    drain();
  endtask

  // Claimed checkpoints survive a squash
  task automatic squash_keeps_claimed(bit free_update);
    int next;
    int first_wrong;
    logic [46:0] claimed_pc [3];
    logic [46:0] claimed_target [3];
    for (int j = 0; j < 3; j++) begin
      claimed_pc[j] = pc_in_set(empty_set(8'h00));
      claimed_target[j] = random_target(region_pool[22]);
      held_lookup(claimed_pc[j], claimed_target[j]);
      random_push();
    end
    first_wrong = next_id;
    for (int j = 0; j < 5; j++) begin
      held_lookup(pc_in_set(empty_set(8'h00)), random_target(region_pool[22]));
      random_push();
    end
    while (!inflight[inflight.size() - 1].predicted) tick();
    foreach (inflight[i]) inflight[i].due = i < 3 ? cycle : cycle + 100000;
    send_updates = 1;
    while (inflight[0].id != first_wrong) tick();
    send_updates = 0;

    // An update naming a free checkpoint claims nothing
    if (free_update) begin
      raw_meta = {27'($urandom), 5'((model.head + model.live + (model.checkpoints - model.live) / 2) % model.checkpoints)};
      raw_update = 1;
      tick();
      if (raw_update) fail("squash: the update naming a free checkpoint was refused");
    end
    if (model.live < 6) fail("squash: no claimed checkpoint was live at the squash");
    direct_repair_checkpoint = SQUASH_INDEX;
    direct_repair = 1;
    tick();
    next = present_lookup(site_pc[4], site_target[4][0]);
    tick();
    wait_prediction(next);
    if (checkpoint_of[next] != checkpoint_of[first_wrong]) fail($sformatf("squash: next lookup took checkpoint %0d, the oldest wrong-path one was %0d", checkpoint_of[next], checkpoint_of[first_wrong]));
    if (prediction_of[next].meta[30:21] != prediction_of[first_wrong].meta[30:21]) fail("squash: history was not restored from the oldest wrong-path checkpoint");
    drain();
    for (int j = 0; j < 3; j++) begin
      visit(claimed_pc[j], claimed_target[j]);
      if (!last_prediction.hit || last_prediction.predicted_target != claimed_target[j]) fail($sformatf("squash: the update claimed before the squash, number %0d, did not train", j));
    end
    $display("[%0d] squash: claimed checkpoints kept and trained, 5 wrong-path ones freed", cycle);
  endtask

  // Squash of the lookup in L1
  task automatic squash_own_cycle();
    int next;
    int wrong;
    for (int j = 0; j < 3; j++) random_push();
    ticks(2);
    direct_repair_checkpoint = SQUASH_INDEX;
    direct_repair = 1;
    wrong = present_lookup(pc_in_set(empty_set(8'h00)), random_target(region_pool[22]));
    tick();
    next = present_lookup(site_pc[5], site_target[5][0]);
    tick();
    wait_prediction(next);
    if (checkpoint_of[next] != checkpoint_of[wrong]) fail("squash: the lookup after the squash did not reuse the squashed lookup's checkpoint");
    if (prediction_of[next].meta[30:21] != prediction_of[wrong].meta[30:21]) fail("squash: history changed although the oldest checkpoint freed was the lookup of the squash's cycle");
    $display("[%0d] squash: lookup of the squash's cycle freed, history left as it was", cycle);
    drain();
  endtask

  // Squashes with a push on top
  task automatic squash_with_push();
    int oldest;
    direct_repair_checkpoint = SQUASH_INDEX;
    direct_repair = 1;
    direct_taken = 1;
    direct_path = 2'b10;
    direct_push = 1;
    tick();
    visit(site_pc[6], site_target[6][0]);
    fill_wrong_path(oldest);
    direct_repair_checkpoint = SQUASH_INDEX;
    direct_repair = 1;
    direct_taken = 0;
    direct_path = 2'b01;
    direct_push = 1;
    tick();
    ticks(2);
    visit(site_pc[6], site_target[6][0]);
    $display("[%0d] squash: squashes with a push on top, with and without checkpoints to free", cycle);
  endtask

  // Repairs of indices past CONFIG
  task automatic repair_other_indices();
    int live;
    for (int j = 0; j < 3; j++) held_lookup(site_pc[7 + j], site_target[7 + j][0]);
    for (int index = model.checkpoints; index < 31; index++) begin
      direct_repair_checkpoint = index;
      direct_repair = 1;
      tick();
    end
    ticks(2);
    read_live(live);
    if (live != 3) fail($sformatf("squash: %0d checkpoints live after repairs naming indices %0d to 30, expected 3", live, model.checkpoints));
    $display("[%0d] squash: repairs naming indices %0d to 30 ignored", cycle, model.checkpoints);
    drain();
  endtask

  task automatic test_history();
    int pushes = push_count;
    site_first = 0;
    site_count = 16;
    traffic_on(50, 100, 15, 10, 30);
    for (int phase = 1; phase <= 4; phase++) begin
      ticks(500);
      $display("[%0d] history phase %0d: %0d pushes, pointer %0d", cycle, phase, push_count - pushes, model.state.pointer);
    end
    if (push_count - pushes < 1100) fail("fewer than two wraps of the history pointer");
    site_first = 0;
    site_count = SITES;
  endtask

  task automatic test_saturation();
    logic [46:0] pc = random_pc();
    logic [46:0] target [6];
    int order [7] = '{0, 1, 2, 3, 4, 3, 3};
    int length [7] = '{18, 14, 14, 14, 6, 8, 4};
    int largest_sum = 0;
    bit zero_sum = 0;
    bit overflow_full = 0;
    bit overflow_provider = 0;
    logic [46:0] alias_pc;
    logic [46:0] late_pc;
    int trained_way = 0;
    ovf_copy_t word;

    for (int t = 0; t < 6; t++) target[t] = random_target(region_pool[1]);
    for (int run = 0; run < 7; run++) begin
      if (run == 6) push_pattern(16'h5A3C, 60);
      for (int i = 0; i < length[run]; i++) begin
        visit(pc, target[order[run]]);
        if (last_prediction.meta[31]) begin
          if (last_prediction.meta[18:13] > largest_sum) largest_sum = last_prediction.meta[18:13];
          if (last_prediction.meta[18:13] == 0) zero_sum = 1;
        end
        if (last_prediction.meta[20:19] == 3) overflow_full = 1;
      end
      $display("[%0d] saturation: %0d visits with target %0d, largest sum %0d", cycle, length[run], order[run], largest_sum);
    end
    word = model.ovf_table[0][ovf_set_hash(pc)];
    if (!(word.valid && word.tag == ovf_tag_hash(pc))) word = model.ovf_table[1][ovf_set_hash(pc)];
    $display("[%0d] saturation: overflow counter reached 3 %0d, now %0d", cycle, overflow_full, word.counter);
    if (largest_sum != 45 || !zero_sum || !overflow_full || word.counter != 0) fail("the counters did not saturate at both ends");

    // Spill a second target into overflow way 1
    push_pattern(0, 260);
    for (int i = 0; i < 3; i++) visit(pc, target[5]);
    $display("[%0d] saturation: second spill, %0d spills in all", cycle, model.spills);

    // Predict from the overflow table for a PC that shares its set and tag but misses in the main table
    alias_pc = alias_of(pc);
    for (int i = 0; i < 4; i++) begin
      visit(alias_pc, target[5]);
      if (last_prediction.hit && last_prediction.meta[7:6] == PROVIDER_OVF) overflow_provider = 1;
    end
    for (int i = 0; i < 3; i++) visit(alias_pc, target[4]);
    $display("[%0d] saturation: overflow table provided %0d", cycle, overflow_provider);
    if (model.spills < 2 || !overflow_provider) fail("no prediction came from the overflow table");

    // Fill the set with useful ways, then replace the trained way by a tag that maps to it
    push_pattern(0, 260);
    for (int w = 0; w < 4; w++) begin
      tag_copy_t entry = model.tag_table[w][main_set_hash(pc)];
      if (entry.valid && entry.tag == main_tag_hash(pc)) trained_way = w;
    end
    for (int j = 0; j < 3; j++) begin
      logic [46:0] neighbour = pc_in_set(main_set_hash(pc));
      logic [46:0] neighbour_target = random_target(region_pool[1]);
      visit(neighbour, neighbour_target);
      visit(neighbour, neighbour_target);
    end
    do late_pc = pc_in_set(main_set_hash(pc)); while (main_tag_hash(late_pc)[1:0] != 2'(trained_way));
    visit(late_pc, target[0]);

    // Take an invalid slot with stale sums of 16 or more as victim, the valid slot trained past 16 too
    for (int i = 0; i < 4; i++) visit(late_pc, target[0]);
    for (int i = 0; i < 8 && !(last_prediction.hit && last_prediction.predicted_target == target[1]); i++) visit(late_pc, target[1]);
    if (!last_prediction.hit || last_prediction.predicted_target != target[1]) fail("an invalid slot with high stale counters was not taken as the victim");
    $display("[%0d] saturation: invalid slot with stale counters taken as victim", cycle);
  endtask

  // Same overflow set and tag, another main set: the bytes cancel in both overflow hashes
  function automatic logic [46:0] alias_of(logic [46:0] pc);
    logic [7:0] pattern = 8'h3B;
    return pc ^ (47'({pattern, pattern, pattern, pattern}) << 2);
  endfunction

  task automatic test_regions();
    logic [7:0] sets [$];

    // Give every site its own main set, so that no site can evict or alias another
    for (int i = 0; i < 256; i++) sets.push_back(8'(i));
    sets.shuffle();
    for (int s = 0; s < 102; s++) begin
      site_pc[s] = pc_in_set(sets[s]);
      site_targets[s] = 1;
      site_target[s][0] = random_target(25'h1000000 | 25'(s * 7919));
    end

    // Allocate a free entry while every valid entry is useful
    run_sites(0, 0, 30);
    run_sites(0, 0, 30);

    // Fill the table, then allocate over entries whose useful bit is clear
    run_sites(1, 63, 30);
    $display("[%0d] regions: 64 regions allocated", cycle);
    run_sites(0, 40, 30);
    run_sites(64, 64, 30);
    $display("[%0d] regions: region of site 64 took entry %0d, %0d useful entries passed over", cycle, region_entry(64), model.spare_takes);
    site_list.push_back(64);
    run_sites(42, 55, 30);
    run_sites(65, 65, 30);
    $display("[%0d] regions: region of site 65 took entry %0d", cycle, region_entry(65));
    site_list.push_back(65);
    run_sites(57, 63, 30);

    // Every entry valid and useful: the round-robin pointer takes over
    for (int round = 0; round < 3; round++) begin
      run_sites(66 + round, 66 + round, 30);
      $display("[%0d] regions: region of site %0d took entry %0d, round-robin pointer %0d", cycle, 66 + round, region_entry(66 + round), model.round_robin);

      // Set the useful bits again, after the last round in one entry of each pair only
      for (int entry = 0; entry < 64; entry++) begin
        if (round == 2 && entry % 2 == (entry / 2) % 2) continue;
        for (int s = 0; s < 70; s++) begin
          if (model.region_valid[entry] && model.region_value[entry] == site_target[s][0][46:22]) site_list.push_back(s);
        end
      end
      run_list(30);
    end

    // Take the 32 useful-clear entries lowest first, each made useful before the next
    for (int s = 70; s < 102; s++) begin
      run_sites(s, s, 30);
      run_sites(s, s, 30);
    end
    $display("[%0d] regions: sites 70 to 101 took entries %0d to %0d", cycle, region_entry(70), region_entry(101));

    // Predict once more for every region in the table
    for (int entry = 0; entry < 64; entry++) begin
      for (int s = 0; s < 102; s++) begin
        if (model.region_valid[entry] && model.region_value[entry] == site_target[s][0][46:22]) site_list.push_back(s);
      end
    end
    run_list(30);
    if (model.round_robin_takes != 3 || model.spare_takes != 34) fail($sformatf("%0d round-robin and %0d useful-clear takes instead of 3 and 34", model.round_robin_takes, model.spare_takes));
  endtask

  function automatic int region_entry(int site);
    for (int entry = 0; entry < 64; entry++) begin
      if (model.region_valid[entry] && model.region_value[entry] == site_target[site][0][46:22]) return entry;
    end
    return -1;
  endfunction

  // P trained to hit in a set of its own
  task automatic train_hit(output logic [46:0] pc, output logic [46:0] target);
    pc = pc_in_set(empty_set(8'h00));
    target = random_target(region_pool[23]);
    visit(pc, target);
    visit(pc, target);
    if (!last_prediction.hit || last_prediction.predicted_target != target) fail("flush: P was not trained to hit");
  endtask

  // P looked up again, its update held
  task automatic live_record(logic [46:0] pc, output logic [46:0] new_target, output int id);
    new_target = random_target(region_pool[24]);
    held_lookup(pc, new_target);
    id = next_id - 1;
    wait_prediction(id);
    if (!prediction_of[id].hit) fail("flush: P's live record is not a hit");
  endtask

  // P must find no way after a flush
  task automatic check_flushed(logic [46:0] pc, logic [46:0] target, string what);
    visit(pc, target);
    if (last_prediction.meta[31] || last_prediction.meta[7:6] != PROVIDER_NONE) begin
      fail($sformatf("flush: %s, and P's next lookup found way %0d with provider %0d", what, last_prediction.meta[9:8], last_prediction.meta[7:6]));
    end
  endtask

  // Flush with P's record live
  task automatic flush_after_update();
    logic [46:0] pc;
    logic [46:0] target;
    logic [46:0] new_target;
    int id;
    drain();
    train_hit(pc, target);
    live_record(pc, new_target, id);
    inflight[find_flight(id)].due = cycle + 100000;
    traffic_on(60, 40, 0, 10, 20);
    ticks(10 + $urandom % 20);
    write_register(12'h000, 32'h3);
    while (model.core_busy()) tick();
    ticks(20);
    inflight[find_flight(id)].due = cycle;
    drain();
    check_flushed(pc, new_target, "P's update after the walk trained");
    $display("[%0d] flush: update of a record made before the flush freed and counted only", cycle);
  endtask

  // Flush with P's update queued
  task automatic flush_queued_update();
    logic [46:0] pc;
    logic [46:0] target;
    logic [46:0] new_target;
    logic [46:0] fresh_pc [6];
    int id;
    int guard = 0;
    bit queued_at_flush = 0;
    bit requested = 0;
    int done;
    drain();
    train_hit(pc, target);
    for (int j = 0; j < 6; j++) begin
      fresh_pc[j] = pc_in_set(empty_set(8'h00));
      held_lookup(fresh_pc[j], random_target(region_pool[25]));
    end
    live_record(pc, new_target, id);
    foreach (inflight[i]) inflight[i].due = cycle;
    send_updates = 1;
    done = registers_done;
    while (!requested || registers_done == done || model.core_busy()) begin
      if (!requested && find_flight(id) < 0) begin
        register_ops.push_back('{write: 1, address: 12'h000, data: 32'h3, abandon_after: 0});
        requested = 1;
      end
      if (requested && registers_done == done && flush_seen && !model.walk_active) begin
        foreach (model.queue[i]) if (model.queue[i].meta == prediction_of[id].meta) queued_at_flush = 1;
      end
      tick();
      guard++;
      if (guard > 600) fail("flush: the flush walk did not end");
    end
    if (!queued_at_flush) fail("flush: P's update was not queued when the flush was written");
    drain();
    check_flushed(pc, new_target, "P's update queued before the flush trained");
    for (int j = 0; j < 6; j++) check_flushed(fresh_pc[j], random_target(region_pool[25]), "an allocating update queued before the flush survived the walk");
    $display("[%0d] flush: updates queued before the flush freed and counted only", cycle);
  endtask

  // Flush with maintenance entries waiting
  task automatic flush_buffered_entries();
    logic [46:0] useful_pc [4];
    logic [46:0] useful_target [4];
    flight_t anchor;
    int waiting = 0;
    bit walk_started = 0;
    int done;
    logic [31:0] value;
    drain();
    for (int j = 0; j < 4; j++) begin
      useful_pc[j] = pc_in_set(empty_set(8'h00));
      useful_target[j] = random_target(region_pool[26]);
      visit(useful_pc[j], useful_target[j]);
    end
    while (model.buffer.size() > 0) tick();
    for (int j = 0; j < 4; j++) held_lookup(useful_pc[j], useful_target[j]);
    held_lookup(site_pc[131], site_target[131][0]);
    anchor = inflight[inflight.size() - 1];
    while (!inflight[inflight.size() - 1].predicted) tick();

    // Take the useful updates under fillers and flush
    foreach (inflight[i]) inflight[i].due = i < inflight.size() - 1 ? cycle : cycle + 100000;
    traffic_on(100, 0, 0, 100000, 100000);
    done = registers_done;
    for (int step = 1; registers_done == done; step++) begin
      if (step % 6 == 0) begin
        direct_repair_checkpoint = anchor.checkpoint;
        direct_repair = 1;
      end
      if (step == 12) register_ops.push_back('{write: 1, address: 12'h000, data: 32'h3, abandon_after: 0});
      if (model.walk_active) walk_started = 1;
      if (!walk_started) waiting = model.buffer.size();
      tick();
      if (step > 400) fail("flush: the flush under fillers was not acknowledged");
    end
    traffic = 0;
    holding = 0;
    if (waiting == 0) fail("flush: no maintenance entry was waiting when the walk started");
    while (model.core_busy()) tick();
    read_register(12'h004, value);
    if (value[14:12] != 0) fail($sformatf("flush: %0d maintenance entries left after the walk", value[14:12]));
    drain();
    for (int j = 0; j < 4; j++) check_flushed(useful_pc[j], useful_target[j], "a useful-bit entry from before the flush was written after the walk");
    $display("[%0d] flush: %0d maintenance entries waiting at the walk's start were dropped", cycle, waiting);
  endtask

  task automatic test_flush();
    logic [31:0] value;
    traffic_on(20, 40, 10);
    ticks(700);
    $display("[%0d] flush: writing CONTROL with traffic running", cycle);
    write_register(12'h000, 32'h3);
    while (!model.walk_active) tick();
    $display("[%0d] flush: walk started", cycle);
    while (model.walk_active) tick();
    $display("[%0d] flush: walk ended", cycle);
    ticks(600);
    drain();
    read_register(12'h008, value);
    read_register(12'h00C, value);
    read_register(12'h004, value);
    traffic_on(40, 40, 10);
    ticks(500);

    // Records live at a flush
    flush_after_update();
    flush_queued_update();
    flush_buffered_entries();
  endtask

  task automatic test_core_reset();
    longint high;
    logic [31:0] value;
    traffic_on(60, 40, 10);
    ticks(900);

    // Assert rst_n with a register read waiting behind it
    register_ops.push_back('{write: 0, address: 12'h000, data: '0, abandon_after: 0});
    core_reset_request = 1;
    tick();
    $display("[%0d] core reset: rst_n asserted in mid-traffic", cycle);
    inflight.delete();
    traffic = 0;
    holding = 0;
    direct_update = -1;
    repeat (6) random_push();
    prediction_order.delete();
    accept_cycles.delete();
    core_release_request = 1;
    random_push();
    high = cycle;
    $display("[%0d] core reset: rst_n released, pushes continue through the walk", cycle);

    // A lookup and an update in the first cycle allowed
    while (cycle < high + 257) random_push();
    direct_pc = site_pc[1];
    direct_actual = site_target[1][0];
    direct_lookup = 1;

    // Name a checkpoint that stays free, because the lookup of the same cycle takes entry 0 and has no prediction yet
    raw_meta = 32'(model.checkpoints - 1);
    raw_update = 1;
    tick();
    if (direct_lookup || raw_update) fail("the lookup or the update was refused in the first cycle after the walk");
    $display("[%0d] core reset: lookup and update taken %0d cycles after rst_n was sampled high", cycle, cycle - high);
    read_register(12'h004, value);
    traffic_on(60, 40, 10);
    ticks(900);
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    traffic_on(50, 40, 10);
    ticks(300);
    read_register(12'h004, value);
    read_register(12'h008, value);
    register_access(0, 12'h004, '0, 1);
    $display("[%0d] register reset: read completed after reg_rst_n", cycle);
    read_register(12'h000, value);
    read_register(12'h00C, value);
    read_register(12'h010, value);
    ticks(300);
    register_access(0, 12'h008, '0, 2);
    drain();
    read_register(12'h008, value);
    read_register(12'h00C, value);

    // Abandon count writes in mid-traffic
    // Hold the updates back so that the counts stay put.
    for (int round = 0; round < 4; round++) begin
      traffic_on(50, 40, 10);
      send_updates = 0;
      ticks(20 + 7 * round);
      register_access(1, round[0] ? 12'h00C : 12'h008, 32'hFFFF_FFFF, 1 + round / 2);
      $display("[%0d] register reset: abandoned count write followed by a read", cycle);
      drain();
    end
    read_register(12'h008, value);
    read_register(12'h00C, value);
    write_register(12'h008, 32'h0);
    read_register(12'h008, value);
    traffic_on(50, 40, 10);
    ticks(300);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    read_register(12'h010, value);
    read_register(12'h000, value);

    // Reads across the clocks with traffic running
    traffic_on(70, 40, 10);
    for (int i = 0; i < 8; i++) begin
      read_register(i % 2 ? 12'h004 : 12'h008, value);
      read_register(12'h00C, value);
    end
    $display("[%0d] registers: counts and STATUS read during traffic", cycle);
    drain();

    // Disabled predictor
    write_register(12'h000, 32'h0);
    read_register(12'h000, value);
    traffic_on(70, 40, 10);
    ticks(500);
    drain();
    read_register(12'h008, value);
    read_register(12'h00C, value);
    $display("[%0d] registers: predictor disabled for 500 cycles, MISPREDICT_COUNT %0d", cycle, value);

    // Count clears
    write_register(12'h008, 32'h1234);
    write_register(12'h00C, 32'h0);
    read_register(12'h008, value);
    read_register(12'h00C, value);
    write_register(12'h000, 32'h1);
    traffic_on(70, 40, 10);
    ticks(500);
    drain();
    read_register(12'h008, value);
    read_register(12'h00C, value);
    $display("[%0d] registers: enabled again, HIT_COUNT read", cycle);

    // Count clears while the update unit takes updates
    for (int round = 0; round < 4; round++) begin
      traffic_on(100, 40, 0);
      send_updates = 0;
      ticks(model.checkpoints + 16);
      traffic = 0;
      holding = 0;
      while (!inflight[inflight.size() - 1].predicted) tick();
      send_updates = 1;
      foreach (inflight[i]) inflight[i].due = cycle;
      ticks(round);
      write_register(round[0] ? 12'h00C : 12'h008, 32'h0);
      $display("[%0d] registers: count %h cleared with %0d updates taken in its window", cycle, round[0] ? 12'h00C : 12'h008, clear_update_edges);
      drain();
      read_register(12'h008, value);
      read_register(12'h00C, value);
    end

    // Unmapped and read-only addresses
    read_register(12'h014, value);
    read_register(12'h100, value);
    read_register(12'hFFC, value);
    write_register(12'h014, 32'hFFFF_FFFF);
    write_register(12'h010, 32'h0);
    write_register(12'h004, 32'hFFFF_FFFF);
    read_register(12'h000, value);
    read_register(12'h010, value);
    read_register(12'h004, value);
    $display("[%0d] registers: unmapped and read-only addresses", cycle);

    // A read that waits for the flush walk
    write_register(12'h000, 32'h3);
    read_register(12'h000, value);
    $display("[%0d] registers: read after the flush walk, CONTROL %h", cycle, value);
    traffic_on(70, 40, 10);
    ticks(300);
  endtask

  // Main sets with no valid way and no program site, which the filler lookups cannot reach
  function automatic bit set_empty(logic [7:0] set);
    foreach (site_pc[s]) begin
      if (main_set_hash(site_pc[s]) == set) return 0;
    end
    return !(model.tag_table[0][set].valid || model.tag_table[1][set].valid || model.tag_table[2][set].valid || model.tag_table[3][set].valid);
  endfunction

  function automatic logic [7:0] empty_set(logic [7:0] other);
    logic [7:0] set;
    do set = 8'($urandom); while (set == other || !set_empty(set));
    return set;
  endfunction

  // A lookup whose update is held back
  task automatic held_lookup(logic [46:0] pc, logic [46:0] actual);
    send_updates = 0;
    direct_pc = pc;
    direct_actual = actual;
    direct_lookup = 1;
    while (direct_lookup) tick();
  endtask

  // Four tags in the ways of one set and a fifth in another set
  task automatic fill_ways(logic [7:0] set, logic [7:0] other, ref logic [46:0] pcs [5], ref logic [46:0] targets [5]);
    for (int j = 0; j < 5; j++) begin
      pcs[j] = pc_in_set(j < 4 ? set : other);
      targets[j] = random_target(region_pool[4 + j]);
      visit(pcs[j], targets[j]);
    end
  endtask

  // Look up the five again, way 2 first, so that its useful write is the one dropped
  task automatic hold_wide_lookups(logic [46:0] pcs [5], logic [46:0] targets [5]);
    int order [5] = '{2, 4, 0, 1, 3};
    foreach (order[k]) held_lookup(pcs[order[k]], targets[order[k]]);
  endtask

  int most_buffered = 0;

  // Take the held updates while fillers keep a lookup in L1 in every cycle
  task automatic take_held_updates();
    flight_t anchor;
    int squash_period;
    int idle_cycles = 0;

    // Hold one more lookup live, so that repairs to it can squash the fillers
    held_lookup(site_pc[130], site_target[130][0]);
    anchor = inflight[inflight.size() - 1];
    while (!inflight[inflight.size() - 1].predicted) tick();
    most_buffered = model.buffer.size();

    // Repair to the anchor before the live count reaches CONFIG, because the
    // update unit frees only one checkpoint every three cycles and
    // lookup_ready would fall
    squash_period = model.checkpoints - inflight.size() - 2;
    foreach (inflight[i]) inflight[i].due = i < inflight.size() - 1 ? cycle : cycle + 1000;
    traffic_on(100, 0, 0, 1000, 1000);
    for (int step = 1; inflight[0].id != anchor.id || model.queue.size() > 0 || model.update_step != 0; step++) begin
      if (step % squash_period == 0) begin
        direct_repair_checkpoint = anchor.checkpoint;
        direct_repair = 1;
      end
      tick();
      if (!model.stage[1].valid) idle_cycles++;
      if (model.buffer.size() > most_buffered) most_buffered = model.buffer.size();
      if (step > 200) fail("the held updates were not taken");
    end
    traffic = 0;
    holding = 0;
    $display("[%0d] held updates taken, fillers squashed every %0d cycles, %0d cycles without a lookup, up to %0d maintenance entries",
             cycle, squash_period, idle_cycles, most_buffered);
  endtask

  // A new tag must take way 2, the only way of the set that is not useful
  task automatic check_way_choice(logic [7:0] set, logic [46:0] pcs [5], logic [46:0] targets [5]);
    logic [46:0] late_pc = pc_in_set(set);
    logic [46:0] late_target = random_target(region_pool[10]);
    visit(late_pc, late_target);
    visit(late_pc, late_target);
    if (last_prediction.meta[9:8] != 2) fail($sformatf("a new tag in set %h took way %0d instead of way 2, whose useful write was dropped", set, last_prediction.meta[9:8]));
    for (int j = 0; j < 5; j++) visit(pcs[j], targets[j]);
    $display("[%0d] set %h: useful bits steered the new tag to way 2", cycle, set);
  endtask

  // Allocate other tags into the lower ways of a PC's set
  task automatic occupy_ways(logic [46:0] pc, int ways);
    for (int w = 0; w < ways; w++) visit(pc_in_set(main_set_hash(pc)), random_target(region_pool[12]));
  endtask

  // A PC with the given main and overflow sets
  function automatic logic [46:0] pc_in_sets(logic [7:0] main_set, logic [7:0] ovf_set);
    logic [46:0] pc = random_pc();
    pc[9:2] = ovf_set ^ pc[33:26] ^ pc[41:34];
    pc[17:10] = main_set ^ pc[9:2] ^ pc[25:18];
    return pc;
  endfunction

  function automatic logic [7:0] empty_ovf_set();
    logic [7:0] set;
    do set = 8'($urandom); while (model.ovf_table[0][set].valid || model.ovf_table[1][set].valid);
    return set;
  endfunction

  // Saturate the four slots in turn, which leaves every sum at 16 or more
  task automatic saturate_slots(logic [46:0] pc, logic [46:0] targets [5]);
    for (int s = 0; s < 4; s++) begin
      int visits = 0;
      do begin
        visit(pc, targets[s]);
        visits++;
        if (visits > 24) fail($sformatf("slot %0d of %h did not saturate", s, pc));
      end while (!(last_prediction.hit && last_prediction.predicted_target == targets[s] && last_prediction.meta[18:13] == 45));
      $display("[%0d] slot %0d of way %0d saturated after %0d visits", cycle, s, last_prediction.meta[9:8], visits);
    end
  endtask

  // Spill a fifth target over four saturated slots
  task automatic spill_fifth(logic [46:0] pc, logic [46:0] targets [5]);
    int spills = model.spills;
    saturate_slots(pc, targets);
    visit(pc, targets[4]);
    if (model.spills != spills + 1) fail($sformatf("the fifth target of %h did not spill", pc));
  endtask

  // Check the overflow candidate that a lookup reports
  task automatic check_candidate(logic [46:0] pc, logic [46:0] actual, int way, int counter);
    visit(pc, actual);
    if (last_prediction.meta[12] != 1'(way) || last_prediction.meta[20:19] != 2'(counter)) begin
      fail($sformatf("overflow candidate of %h is way %0d with counter %0d, expected way %0d with %0d",
                     pc, last_prediction.meta[12], last_prediction.meta[20:19], way, counter));
    end
  endtask

  // Hold updates that each set one useful bit, then both overflow counter changes behind them
  task automatic hold_counter_changes(int useful_entries, logic [46:0] pcs [2], logic [46:0] actual [2]);
    logic [46:0] useful_pc [$];
    logic [46:0] useful_target [$];
    int expected;
    for (int j = 0; j < useful_entries; j++) begin
      useful_pc.push_back(pc_in_set(empty_set(8'h00)));
      useful_target.push_back(random_target(region_pool[17]));
      visit(useful_pc[j], useful_target[j]);
    end
    while (model.buffer.size() > 0) tick();

    for (int j = 0; j < useful_entries; j++) held_lookup(useful_pc[j], useful_target[j]);
    for (int v = 0; v < 2; v++) held_lookup(pcs[v], actual[v]);
    take_held_updates();
    expected = useful_entries + 2 > 4 ? 4 : useful_entries + 2;
    if (most_buffered != expected) fail($sformatf("%0d maintenance entries were pending at once instead of %0d", most_buffered, expected));
    drain();
  endtask

  // Train slot 1 from the record of every checkpoint while its counters read 2
  task automatic train_from_every_checkpoint();
    logic [46:0] train_pc [$];
    logic [46:0] first_target [$];
    logic [46:0] second_target [$];
    int trained_at [$];
    bit [23:0] covered = '0;

    // Give each PC two slots, the second written with counters of 2
    push_pattern(16'($urandom), 260);
    for (int j = 0; j < model.checkpoints; j++) begin
      train_pc.push_back(pc_in_set(empty_set(8'h00)));
      first_target.push_back(random_target(region_pool[16]));
      second_target.push_back(random_target(region_pool[16]));
      visit(train_pc[j], first_target[j]);
      visit(train_pc[j], second_target[j]);
    end

    // Predict slot 1 once from each checkpoint in turn
    for (int j = 0; j < model.checkpoints; j++) begin
      visit(train_pc[j], second_target[j]);
      trained_at.push_back(int'(last_prediction.meta[4:0]));
      covered[last_prediction.meta[4:0]] = 1;
      if (last_prediction.meta[11:10] != 1 || last_prediction.meta[18:13] != 6) fail($sformatf("checkpoint %0d: slot 1 was not picked with a sum of 6", trained_at[j]));
    end
    if (covered != (24'd1 << model.checkpoints) - 1) fail($sformatf("slot 1 was trained from checkpoints %b only", covered));

    // Read the trained counters back
    for (int j = 0; j < model.checkpoints; j++) begin
      visit(train_pc[j], second_target[j]);
      if (!last_prediction.hit || last_prediction.meta[11:10] != 1 || last_prediction.meta[18:13] != 9) begin
        fail($sformatf("slot 1 trained from checkpoint %0d reads a sum of %0d instead of 9", trained_at[j], last_prediction.meta[18:13]));
      end
    end
    $display("[%0d] slot 1 trained up from each of the %0d checkpoints", cycle, model.checkpoints);
  endtask

  // Spill two PCs into both overflow ways of one set, then change both counters under a lookup in every cycle
  task automatic spill_pair();
    logic [7:0] shared_set = empty_ovf_set();
    logic [46:0] pair_pc [2];
    logic [46:0] pair_target [2][5];
    logic [46:0] spilled [2];
    logic [46:0] slot_target [2];

    // Place the first PC in main way 1, where its slot 3 signature decides when slot 3 takes over the pick
    push_pattern(16'($urandom), 260);
    pair_pc[0] = pc_in_sets(empty_set(8'h00), shared_set);
    do pair_pc[1] = pc_in_sets(empty_set(main_set_hash(pair_pc[0])), shared_set);
    while (ovf_tag_hash(pair_pc[1]) == ovf_tag_hash(pair_pc[0]));
    occupy_ways(pair_pc[0], 1);
    for (int v = 0; v < 2; v++) begin
      for (int t = 0; t < 5; t++) pair_target[v][t] = random_target(region_pool[14 + v]);
      spill_fifth(pair_pc[v], pair_target[v]);
      spilled[v] = pair_target[v][4];
      slot_target[v] = pair_target[v][0];
      $display("[%0d] target of %h spilled into overflow way %0d of set %h", cycle, pair_pc[v], v, shared_set);
    end
    if (model.tag_table[1][main_set_hash(pair_pc[0])].tag != main_tag_hash(pair_pc[0])) fail("the first PC of the pair did not take main way 1");

    // Raise both counters behind zero to three useful-bit entries
    // Each check names a main slot, which lowers the counter to 1 again for the next round. The last round
    // holds five entries, so the oldest is dropped and the newest takes its place.
    for (int useful_entries = 0; useful_entries < 4; useful_entries++) begin
      hold_counter_changes(useful_entries, pair_pc, spilled);
      for (int v = 0; v < 2; v++) check_candidate(pair_pc[v], slot_target[v], v, 2);
      $display("[%0d] both counters of overflow set %h raised behind %0d useful-bit entries", cycle, shared_set, useful_entries);
    end
  endtask

  // New tag in a set
  function automatic logic [46:0] new_tag_in_set(logic [7:0] set, logic [46:0] taken [$]);
    logic [46:0] pc;
    bit clash;
    do begin
      pc = pc_in_set(set);
      clash = 0;
      foreach (taken[i]) if (main_tag_hash(pc) == main_tag_hash(taken[i])) clash = 1;
    end while (clash);
    return pc;
  endfunction

  // A in way 0 with its useful bits clear, three useful tags in ways 1 to 3
  task automatic fill_useful_ways(logic [7:0] set, output logic [46:0] a_pc, output logic [46:0] a_target, ref logic [46:0] taken [$]);
    logic [46:0] pc;
    logic [46:0] target;
    taken.delete();
    a_pc = new_tag_in_set(set, taken);
    a_target = random_target(region_pool[27]);
    taken.push_back(a_pc);
    visit(a_pc, a_target);
    for (int j = 0; j < 3; j++) begin
      pc = new_tag_in_set(set, taken);
      target = random_target(region_pool[27]);
      taken.push_back(pc);
      visit(pc, target);
      visit(pc, target);
    end
    if (model.tag_table[0][set].tag != main_tag_hash(a_pc) || model.tag_table[0][set].useful != 0) fail("A did not take way 0 with its useful bits clear");
  endtask

  // Buffered useful bit over a new entry
  task automatic buffered_write_over_new_entry();
    logic [7:0] set = empty_set(8'h00);
    logic [46:0] taken [$];
    logic [46:0] a_pc;
    logic [46:0] a_target;
    logic [46:0] b_pc;
    logic [46:0] b_target = random_target(region_pool[28]);
    fill_useful_ways(set, a_pc, a_target, taken);
    b_pc = new_tag_in_set(set, taken);
    held_lookup(a_pc, a_target);
    held_lookup(b_pc, b_target);
    take_held_updates();
    if (most_buffered == 0) fail("buffered write: A's useful-bit entry never waited in the buffer");
    drain();
    visit(b_pc, b_target);
    if (!last_prediction.hit || last_prediction.predicted_target != b_target || last_prediction.meta[9:8] != 0) fail("buffered write: B does not hit in way 0 with its own target");
    visit(a_pc, a_target);
    if (last_prediction.meta[31]) fail($sformatf("buffered write: A's useful-bit entry was written over B's new entry, A hits in way %0d", last_prediction.meta[9:8]));
    $display("[%0d] buffered write: the allocation of B removed A's waiting useful-bit entry", cycle);
  endtask

  // Useful-bit write during A's next update
  task automatic maintenance_during_update(int fillers);
    logic [7:0] set = empty_set(8'h00);
    logic [46:0] taken [$];
    logic [46:0] a_pc;
    logic [46:0] a_target;
    logic [46:0] d_pc;
    fill_useful_ways(set, a_pc, a_target, taken);
    held_lookup(a_pc, a_target);
    held_lookup(a_pc, random_target(region_pool[28]));
    while (!inflight[inflight.size() - 1].predicted) tick();
    foreach (inflight[i]) inflight[i].due = cycle;
    send_updates = 1;
    while (inflight.size() > 0) tick();
    send_updates = 0;
    for (int j = 0; j < fillers; j++) held_lookup(pc_in_set(empty_set(set)), random_target(region_pool[28]));
    drain();

    // New tag must pass over way 0
    do d_pc = new_tag_in_set(set, taken); while (main_tag_hash(d_pc)[1:0] == 2'd0);
    visit(d_pc, random_target(region_pool[28]));
    visit(a_pc, a_target);
    if (!last_prediction.meta[31] || last_prediction.meta[9:8] != 0) fail($sformatf("maintenance during update, %0d fillers: A's useful bit was lost and a new tag took way 0", fillers));
    $display("[%0d] maintenance during update: A's useful bit kept by its slot write, %0d fillers", cycle, fillers);
  endtask

  // Two lookups of P in flight read the same counters.
  // A negative offset holds both before either update, else the second comes that many cycles after the first update.
  task automatic counters_in_flight(int offset, int way);
    logic [46:0] pc = pc_in_set(empty_set(8'h00));
    logic [46:0] target = random_target(region_pool[29]);
    int first;
    int second;
    occupy_ways(pc, way);
    visit(pc, target);
    visit(pc, target);
    if (!last_prediction.hit || last_prediction.meta[18:13] != 6 || last_prediction.meta[9:8] != 2'(way)) fail($sformatf("counters: P did not read counters of 2 in way %0d after its allocation", way));
    held_lookup(pc, target);
    first = next_id - 1;
    wait_prediction(first);
    if (offset < 0) begin
      held_lookup(pc, target);
      second = next_id - 1;
    end else begin
      direct_update = 0;
      for (int c = 0; c <= offset; c++) begin
        if (c == offset) second = present_lookup(pc, target);
        tick();
      end
      if (direct_update >= 0 || direct_lookup) fail("counters: the update or the second lookup was refused");
    end
    wait_prediction(second);
    drain();
    visit(pc, target);
    if (last_prediction.meta[18:13] != 15) begin
      fail($sformatf("counters: two lookups of P in flight, way %0d, offset %0d, left a sum of %0d instead of 15 (each counter 3 raised twice)", way, offset, last_prediction.meta[18:13]));
    end
    $display("[%0d] counters: both trainings counted, way %0d, second lookup at offset %0d", cycle, way, offset);
  endtask

  // R in way 0 trains its counters in P's rows while P's lookup is in flight, and P's copy must keep its own way's counters
  task automatic counters_beside(int offset, int way);
    logic [46:0] set_pc = pc_in_set(empty_set(8'h00));
    logic [46:0] taken [$];
    logic [46:0] other_pc = new_tag_in_set(main_set_hash(set_pc), taken);
    logic [46:0] other_target = random_target(region_pool[29]);
    logic [46:0] pc;
    logic [46:0] target = random_target(region_pool[29]);
    int lookup;
    taken.push_back(other_pc);
    for (int j = 0; j < 4; j++) visit(other_pc, other_target);
    if (last_prediction.meta[9:8] != 0 || last_prediction.meta[18:13] != 12) fail("counters beside: R did not train to 5 in way 0");
    for (int w = 1; w < way; w++) begin
      pc = new_tag_in_set(main_set_hash(set_pc), taken);
      taken.push_back(pc);
      visit(pc, random_target(region_pool[29]));
    end
    pc = new_tag_in_set(main_set_hash(set_pc), taken);
    visit(pc, target);
    visit(pc, target);
    if (last_prediction.meta[9:8] != 2'(way) || last_prediction.meta[18:13] != 6) fail($sformatf("counters beside: P did not read counters of 2 in way %0d", way));

    // R's update, with P's lookup before it or offset cycles after it
    held_lookup(other_pc, other_target);
    wait_prediction(next_id - 1);
    if (offset < 0) begin
      held_lookup(pc, target);
      lookup = next_id - 1;
    end else begin
      direct_update = 0;
      for (int c = 0; c <= offset; c++) begin
        if (c == offset) lookup = present_lookup(pc, target);
        tick();
      end
      if (direct_update >= 0 || direct_lookup) fail("counters beside: R's update or P's lookup was refused");
    end
    wait_prediction(lookup);
    drain();
    visit(pc, target);
    if (last_prediction.meta[18:13] != 12) fail($sformatf("counters beside: P in way %0d, offset %0d, reads a sum of %0d instead of 12 after R's write in way 0", way, offset, last_prediction.meta[18:13]));
    $display("[%0d] counters beside: R's write in way 0 left P's copy in way %0d alone, offset %0d", cycle, way, offset);
  endtask

  // Two hits of P in flight with the second record at every checkpoint, in slot index mod 4.
  // Send the second update gap cycles after the first is taken. At gap 0 it starts in the cycle after the edge of
  // the first's counter write, and at gap 3 a cycle later, so it trains from a record patched an edge before.
  task automatic counters_every_checkpoint(int gap);
    for (int round = 0; round < model.checkpoints; round++) begin
      logic [46:0] pc = pc_in_set(empty_set(8'h00));
      logic [46:0] target = random_target(region_pool[29]);
      int slot = (round + 1) % 4;
      int second;
      int guard = 0;

      // Fill the slots below, then train the target's slot to 3
      for (int j = 0; j < slot; j++) visit(pc, random_target(region_pool[29]));
      visit(pc, target);
      visit(pc, target);
      while (model.head != round) visit(site_pc[7], site_target[7][0]);
      held_lookup(pc, target);
      held_lookup(pc, target);
      while (!inflight[inflight.size() - 1].predicted) tick();
      second = int'(last_prediction.meta[4:0]);
      if (second != (round + 1) % model.checkpoints) fail($sformatf("counters: second record at checkpoint %0d instead of %0d", second, (round + 1) % model.checkpoints));
      if (last_prediction.meta[11:10] != 2'(slot) || last_prediction.meta[18:13] != 9) fail($sformatf("counters: slot %0d was not picked with a sum of 9", slot));

      // Send the first update alone, then the second after the gap
      direct_update = 0;
      while (direct_update >= 0) begin
        tick();
        guard++;
        if (guard > 50) fail("counters: the first update was refused");
      end
      ticks(gap);
      drain();
      visit(pc, target);
      if (last_prediction.meta[18:13] != 15) begin
        fail($sformatf("counters: second record at checkpoint %0d, gap %0d, trained slot %0d to a sum of %0d instead of 15", second, gap, slot, last_prediction.meta[18:13]));
      end
    end
    $display("[%0d] counters: two hits in flight trained from every checkpoint, second update %0d cycles after the first", cycle, gap);
  endtask

  // A spill beside the candidate of a record, with the record at every checkpoint
  task automatic spills_every_checkpoint();
    for (int round = 0; round < model.checkpoints; round++) begin
      logic [46:0] pc = pc_in_sets(empty_set(8'h00), empty_ovf_set());
      logic [46:0] targets [5];
      logic [46:0] new_target = random_target(region_pool[31]);
      for (int t = 0; t < 5; t++) targets[t] = random_target(region_pool[31]);

      // Candidate in way 0 with counter 2, way 1 free
      saturate_slots(pc, targets);
      visit(pc, targets[4]);
      visit(pc, targets[4]);
      while (model.head != (round + model.checkpoints - 1) % model.checkpoints) visit(site_pc[7], site_target[7][0]);

      // The first update spills into way 1 beside the second record's candidate
      held_lookup(pc, new_target);
      held_lookup(pc, new_target);
      while (!inflight[inflight.size() - 1].predicted) tick();
      if (last_prediction.meta[12] != 0 || last_prediction.meta[20:19] != 2) fail("spills: the candidate is not in way 0 with counter 2");
      drain();
    end
    $display("[%0d] spills: spill beside a candidate seen from every checkpoint", cycle);
  endtask

  // Two misses of P in flight
  task automatic misses_in_flight();
    logic [7:0] set = empty_set(8'h00);
    logic [46:0] taken [$];
    logic [46:0] pc = pc_in_set(set);
    logic [46:0] target [2];
    logic [46:0] other_pc [3];
    logic [46:0] other_target [3];
    int id [2];
    taken.push_back(pc);
    for (int j = 0; j < 2; j++) begin
      target[j] = random_target(region_pool[30]);
      push_pattern(16'($urandom), 260);
      held_lookup(pc, target[j]);
      id[j] = next_id - 1;
    end
    for (int j = 0; j < 2; j++) begin
      wait_prediction(id[j]);
      if (prediction_of[id[j]].meta[31]) fail("misses in flight: P hit before its first update");
    end
    drain();

    // Fill the other three ways
    for (int j = 0; j < 3; j++) begin
      other_pc[j] = new_tag_in_set(set, taken);
      other_target[j] = random_target(region_pool[30]);
      taken.push_back(other_pc[j]);
      visit(other_pc[j], other_target[j]);
      visit(other_pc[j], other_target[j]);
    end
    visit(pc, target[0]);
    if (!last_prediction.meta[31] || last_prediction.meta[9:8] != 0) fail($sformatf("misses in flight: P was allocated twice, it hits %0d in way %0d after three other tags", last_prediction.meta[31], last_prediction.meta[9:8]));
    for (int j = 0; j < 3; j++) begin
      visit(other_pc[j], other_target[j]);
      if (!last_prediction.hit || last_prediction.predicted_target != other_target[j] || last_prediction.meta[9:8] != 2'(j + 1)) fail($sformatf("misses in flight: tag %0d is not in way %0d", j, j + 1));
    end
    $display("[%0d] misses in flight: two misses of P wrote one way, the set holds four tags", cycle);
  endtask

  // Two misses of P with one target
  task automatic misses_same_target();
    logic [46:0] pc = pc_in_set(empty_set(8'h00));
    logic [46:0] target = random_target(region_pool[30]);
    held_lookup(pc, target);
    held_lookup(pc, target);
    while (!inflight[inflight.size() - 1].predicted) tick();
    drain();
    visit(pc, target);
    if (!last_prediction.hit || last_prediction.predicted_target != target || last_prediction.meta[18:13] != 6) begin
      fail($sformatf("misses with one target: P reads a sum of %0d instead of 6, the second update changed counters it had not read", last_prediction.meta[18:13]));
    end
    $display("[%0d] misses with one target: no counter change from the second update", cycle);
  endtask

  // Two spills of one target in flight
  task automatic spills_in_flight();
    logic [46:0] pc = pc_in_sets(empty_set(8'h00), empty_ovf_set());
    logic [46:0] targets [5];
    logic [46:0] alias_pc = alias_of(pc);
    int spills;
    for (int t = 0; t < 5; t++) targets[t] = random_target(region_pool[31]);
    saturate_slots(pc, targets);
    spills = model.spills;
    held_lookup(pc, targets[4]);
    held_lookup(pc, targets[4]);
    while (!inflight[inflight.size() - 1].predicted) tick();
    drain();
    visit(alias_pc, targets[4]);
    if (!last_prediction.hit || last_prediction.meta[7:6] != PROVIDER_OVF || last_prediction.predicted_target != targets[4] || last_prediction.meta[20:19] != 2) begin
      fail($sformatf("spills in flight: overflow candidate has provider %0d, counter %0d after two spills of one target, expected counter 2 in one way",
                     last_prediction.meta[7:6], last_prediction.meta[20:19]));
    end
    $display("[%0d] spills in flight: second spill skipped, candidate counter raised, %0d spills", cycle, model.spills - spills);
  endtask

  // Five misses of P in flight
  task automatic misses_fill_entry();
    logic [46:0] pc = pc_in_sets(empty_set(8'h00), empty_ovf_set());
    logic [46:0] target [5];
    for (int j = 0; j < 5; j++) begin
      target[j] = random_target(region_pool[32]);
      held_lookup(pc, target[j]);
    end
    while (!inflight[inflight.size() - 1].predicted) tick();
    drain();
    visit(pc, target[4]);
    if (!last_prediction.hit || last_prediction.predicted_target != target[4] || last_prediction.meta[11:10] != 0) begin
      fail($sformatf("misses filling an entry: P predicts %h from slot %0d, expected the fifth target in slot 0", last_prediction.predicted_target, last_prediction.meta[11:10]));
    end
    visit(alias_of(pc), target[4]);
    if (last_prediction.meta[7:6] != PROVIDER_NONE) fail("misses filling an entry: the fifth target spilled although its victim's sum counts as 0");
    $display("[%0d] misses filling an entry: fifth target written over slot 0 without a spill", cycle);
  endtask

  task automatic test_directed();
    logic [46:0] pc;
    logic [46:0] target [5];
    int pattern [5];
    int kept = 0;
    int dropped;
    int merged;
    logic [46:0] wide_pc [5];
    logic [46:0] wide_target [5];
    logic [7:0] wide_set;
    logic [7:0] other_set;

    // R2: a replaced slot leaves the other three in place, in way 1
    pc = random_pc();
    occupy_ways(pc, 1);
    for (int j = 0; j < 5; j++) begin
      target[j] = random_target(region_pool[2]);
      pattern[j] = 16'($urandom);
    end
    for (int j = 0; j < 5; j++) begin
      push_pattern(pattern[j], 260);
      visit(pc, target[j]);
    end
    for (int j = 0; j < 4; j++) begin
      bit present = 0;
      for (int w = 0; w < 4; w++) begin
        for (int s = 0; s < 4; s++) begin
          tag_copy_t word = model.tag_table[w][main_set_hash(pc)];
          slot_copy_t slot = model.target_table[w][main_set_hash(pc)][s];
          if (word.valid && word.tag == main_tag_hash(pc) && word.slot_valid[s] && slot.offset == target[j][21:0]) present = 1;
        end
      end
      if (!present) continue;
      push_pattern(pattern[j], 260);
      visit(pc, target[j]);
      if (!last_prediction.hit || last_prediction.predicted_target != target[j]) fail($sformatf("R2: slot of target %0d was not kept", j));
      kept++;
    end
    $display("[%0d] R2: %0d slots kept and predicted after the replacement, way %0d", cycle, kept, last_prediction.meta[9:8]);
    if (kept != 3) fail("R2: the replacement did not keep three slots");

    // R4: two predictions of one entry in flight, in way 3
    pc = random_pc();
    occupy_ways(pc, 3);
    for (int j = 0; j < 3; j++) begin
      target[j] = random_target(region_pool[3]);
      pattern[j] = 16'($urandom);
    end
    push_pattern(pattern[0], 260);
    visit(pc, target[0]);
    send_updates = 0;
    for (int j = 1; j < 3; j++) begin
      push_pattern(pattern[j], 260);
      direct_pc = pc;
      direct_actual = target[j];
      direct_lookup = 1;
      while (direct_lookup) tick();
    end
    while (!inflight[inflight.size() - 1].predicted) tick();
    drain();
    for (int j = 0; j < 3; j++) begin
      push_pattern(pattern[j], 260);
      visit(pc, target[j]);
      if (!last_prediction.hit || last_prediction.predicted_target != target[j]) fail($sformatf("R4: target %0d was lost", j));
    end
    $display("[%0d] R4: both updates of one entry kept their slots, way %0d", cycle, last_prediction.meta[9:8]);

    // R3: maintenance entries merged and dropped under a lookup in every cycle
    pc = pc_in_set(empty_set(8'h00));
    for (int j = 0; j < 2; j++) begin
      target[j] = random_target(region_pool[11]);
      pattern[j] = 16'($urandom);
      push_pattern(pattern[j], 260);
      visit(pc, target[j]);
    end
    do wide_set = empty_set(8'h00); while (!set_empty(~wide_set));
    do other_set = empty_set(wide_set); while (!set_empty(~other_set) || other_set == ~wide_set);
    fill_ways(wide_set, other_set, wide_pc, wide_target);
    hold_wide_lookups(wide_pc, wide_target);
    for (int j = 0; j < 2; j++) begin
      push_pattern(pattern[j], 260);
      held_lookup(pc, target[j]);
    end
    dropped = model.dropped;
    merged = model.merged;
    take_held_updates();
    $display("[%0d] R3: %0d maintenance entries merged and %0d dropped", cycle, model.merged - merged, model.dropped - dropped);
    if (model.dropped == dropped || model.merged == merged) fail("R3: the maintenance buffer never merged or overflowed");
    drain();
    check_way_choice(wide_set, wide_pc, wide_target);
    for (int j = 0; j < 2; j++) begin
      push_pattern(pattern[j], 260);
      visit(pc, target[j]);
    end

    // Repeat in the complement sets, so that each set address bit is written at 0 and at 1
    fill_ways(~wide_set, ~other_set, wide_pc, wide_target);
    hold_wide_lookups(wide_pc, wide_target);
    dropped = model.dropped;
    take_held_updates();
    if (model.dropped == dropped) fail("R3: the maintenance buffer did not overflow in the complement set");
    drain();
    check_way_choice(~wide_set, wide_pc, wide_target);

    train_from_every_checkpoint();
    spill_pair();

    // Buffered maintenance writes
    buffered_write_over_new_entry();
    for (int fillers = 0; fillers < 5; fillers++) maintenance_during_update(fillers);

    // Counter copies in flight
    for (int way = 0; way < 4; way++) begin
      for (int offset = -1; offset < 4; offset++) counters_in_flight(offset, way);
    end
    for (int way = 1; way < 4; way++) begin
      for (int offset = -1; offset < 3; offset++) counters_beside(offset, way);
    end
    counters_every_checkpoint(0);
    counters_every_checkpoint(3);

    // Entry state in flight
    misses_same_target();
    misses_in_flight();
    misses_fill_entry();
    spills_in_flight();
    spills_every_checkpoint();
  endtask

  // Counter sum of a way and slot in a PC's rows under the current history
  function automatic int model_sum(logic [46:0] pc, int way, int slot);
    logic [7:0] set = main_set_hash(pc);
    logic [7:0] index [3];
    int sum = 0;
    index[0] = index0_hash(set, model.state);
    index[1] = index1_hash(set, model.state);
    index[2] = index2_hash(set, model.state);
    for (int k = 0; k < 3; k++) sum += model.counter_of(model.counter_table[k][index[k]], way, slot);
    return sum;
  endfunction

  // Slot that a lookup of the PC would pick from way 0 under the current history
  function automatic int model_pick(logic [46:0] pc);
    tag_copy_t word = model.tag_table[0][main_set_hash(pc)];
    logic [9:0] signature = signature_hash(model.state);
    int best = -1;
    int pick = -1;
    for (int s = 0; s < 4; s++) begin
      int score = model_sum(pc, 0, s) + (word.signature[s] == signature ? MATCH_BONUS : 0);
      if (word.slot_valid[s] && score > best) begin
        best = score;
        pick = s;
      end
    end
    return pick;
  endfunction

  // A PC with the given main set and main tag
  function automatic logic [46:0] pc_with_tag(logic [7:0] set, logic [11:0] tag);
    logic [46:0] pc = pc_in_set(set);
    pc[37:26] = tag ^ pc[13:2] ^ pc[25:14] ^ {3'b000, pc[46:38]};
    return pc;
  endfunction

  // Main set that is empty and reads none of the given rows
  function automatic logic [7:0] set_apart(logic [7:0] rows [$]);
    logic [7:0] set;
    bit clash;
    do begin
      set = empty_set(8'h00);
      clash = 0;
      foreach (rows[i]) if (rows[i] == set) clash = 1;
    end while (clash);
    return set;
  endfunction

  function automatic logic [7:0] ovf_set_apart(logic [7:0] taken [$]);
    logic [7:0] set;
    bit clash;
    do begin
      set = empty_ovf_set();
      clash = 0;
      foreach (taken[i]) if (taken[i] == set) clash = 1;
    end while (clash);
    return set;
  endfunction

  // Six pushes of one pattern on top of an empty history
  task automatic push_six(int pattern);
    push_pattern(0, 260);
    for (int i = 0; i < 6; i++) begin
      direct_taken = (pattern >> i) & 1;
      direct_path = 2'(pattern >> (2 * i));
      direct_push = 1;
      tick();
    end
    ticks(2);
  endtask

  // Branches whose next lookup hits slot 0 right with its useful bit clear
  task automatic untrained_branches(int count, ref logic [46:0] pcs [$], ref logic [46:0] targets [$], input logic [7:0] rows [$],
                                    input logic [7:0] ovf_taken [$]);
    pcs.delete();
    targets.delete();
    for (int j = 0; j < count; j++) begin
      logic [7:0] set = set_apart(rows);
      rows.push_back(set);
      ovf_taken.push_back(ovf_set_apart(ovf_taken));
      pcs.push_back(pc_in_sets(set, ovf_taken[ovf_taken.size() - 1]));
      targets.push_back(random_target(region_pool[33]));
      visit(pcs[j], targets[j]);
    end
  endtask

  // The overflow candidate of X as the alias sees it, with the alias's update squashed
  task automatic check_alias(logic [46:0] alias_pc, logic [46:0] target, int counter, string what);
    int id;
    drain();
    held_lookup(alias_pc, target);
    id = next_id - 1;
    wait_prediction(id);
    if (prediction_of[id].meta[31]) fail($sformatf("two words: the alias of X hit main way %0d", prediction_of[id].meta[9:8]));
    if (!prediction_of[id].hit || prediction_of[id].target != target || prediction_of[id].confidence != 2'(counter) ||
        prediction_of[id].meta[7:6] != PROVIDER_OVF) begin
      fail($sformatf("two words, %s: the alias of X predicts hit %0d target %h confidence %0d provider %0d, expected %h, %0d and the overflow table",
                     what, prediction_of[id].hit, prediction_of[id].target, prediction_of[id].confidence, prediction_of[id].meta[7:6],
                     target, counter));
    end
    direct_repair_checkpoint = SQUASH_INDEX;
    direct_repair = 1;
    tick();
    ticks(2);
    drain();
  endtask

  // Two maintenance words of one update against a full buffer
  task automatic test_maintenance_two_words();
    logic [7:0] main_set;
    logic [7:0] ovf_set;
    logic [7:0] rows [$];
    logic [7:0] ovf_taken [$];
    logic [46:0] x_pc;
    logic [46:0] z_pc;
    logic [46:0] alias_pc;
    logic [46:0] target [5];
    logic [46:0] branch_pc [$];
    logic [46:0] branch_target [$];
    int h1 = 16'($urandom) | 1;
    int dropped;
    int merged;
    int guard;
    ovf_copy_t word;

    // X in main way 0 with four slots, in an overflow set of its own
    push_pattern(0, 260);
    main_set = empty_set(8'h00);
    ovf_set = empty_ovf_set();
    x_pc = pc_in_sets(main_set, ovf_set);
    alias_pc = alias_of(x_pc);
    ovf_taken.push_back(ovf_set);
    ovf_taken.push_back(ovf_set_hash(alias_pc));
    for (int t = 0; t < 5; t++) target[t] = random_target(region_pool[32 + t % 2]);
    for (int t = 0; t < 4; t++) visit(x_pc, target[t]);
    if (model.tag_table[0][main_set].tag != main_tag_hash(x_pc) || model.tag_table[0][main_set].slot_valid != 4'hF) fail("two words: X did not fill way 0");

    // Slot 0 strong and useful, the other three raised to 18 or more without a right pick
    guard = 0;
    while (model_pick(x_pc) != 0 || model_sum(x_pc, 0, 0) < 42) begin
      visit(x_pc, target[0]);
      if (++guard > 30) fail("two words: slot 0 of X did not saturate");
    end
    for (int s = 1; s < 4; s++) begin
      while (model_sum(x_pc, 0, s) < 18) begin
        visit(x_pc, target[s]);
        visit(x_pc, target[0]);
        if (++guard > 90) fail("two words: the slots of X did not train");
      end
    end
    if (model.tag_table[0][main_set].useful != 4'b0001) fail($sformatf("two words: X's useful bits are %b", model.tag_table[0][main_set].useful));
    $display("[%0d] two words: X holds four slots in way 0 of set %h, sums %0d %0d %0d %0d", cycle, main_set,
             model_sum(x_pc, 0, 0), model_sum(x_pc, 0, 1), model_sum(x_pc, 0, 2), model_sum(x_pc, 0, 3));

    // Slot 2 is X's pick under H1
    push_six(h1);
    rows.push_back(main_set);
    rows.push_back(index0_hash(main_set, model.state));
    rows.push_back(index1_hash(main_set, model.state));
    rows.push_back(index2_hash(main_set, model.state));
    visit(x_pc, target[2]);
    if (model_pick(x_pc) != 2) fail($sformatf("two words: X picks slot %0d under H1", model_pick(x_pc)));

    // T4 spilled into overflow way 0 and raised to counter 2
    push_pattern(0, 260);
    visit(x_pc, target[4]);
    visit(x_pc, target[4]);
    while (model.buffer.size() > 0) tick();
    word = model.ovf_table[0][ovf_set];
    if (!word.valid || word.tag != ovf_tag_hash(x_pc) || word.counter != 2) fail("two words: T4 is not in overflow way 0 with counter 2");

    // Z, with X's main set and tag, trains slot 1 up to the pick in the empty history's rows
    do z_pc = pc_with_tag(main_set, main_tag_hash(x_pc));
    while (model.ovf_table[0][ovf_set_hash(z_pc)].valid || model.ovf_table[1][ovf_set_hash(z_pc)].valid || ovf_set_hash(z_pc) == ovf_set_hash(alias_pc));
    ovf_taken.push_back(ovf_set_hash(z_pc));
    guard = 0;
    while (model_pick(z_pc) != 1) begin
      visit(z_pc, target[1]);
      if (++guard > 20) fail("two words: Z did not make slot 1 the pick");
    end
    untrained_branches(3, branch_pc, branch_target, rows, ovf_taken);
    while (model.buffer.size() > 0) tick();
    $display("[%0d] two words: Z picks slot 1, Y1 to Y3 allocated, candidate T4 at counter 2", cycle);

    // Z, Y1 to Y3, then X under H1, updated under a lookup in every cycle
    held_lookup(z_pc, target[1]);
    for (int j = 0; j < 3; j++) held_lookup(branch_pc[j], branch_target[j]);
    push_six(h1);
    held_lookup(x_pc, target[2]);
    dropped = model.dropped;
    merged = model.merged;
    take_held_updates();
    if (most_buffered != 4 || model.dropped != dropped + 1 || model.merged != merged + 1) begin
      fail($sformatf("two words: the buffer held %0d entries, merged %0d and dropped %0d, not a full buffer with one replacement and one drop",
                     most_buffered, model.merged - merged, model.dropped - dropped));
    end
    check_alias(alias_pc, target[4], 1, "tag word replaced, overflow word appended");
    $display("[%0d] two words: the overflow word dropped X's replaced tag word, T4 kept with counter 1", cycle);

    // Overflow word replaced in place as the oldest entry, then dropped by X's appended tag word
    untrained_branches(3, branch_pc, branch_target, rows, ovf_taken);
    while (model.buffer.size() > 0) tick();
    push_pattern(0, 260);
    held_lookup(alias_pc, target[4]);
    held_lookup(alias_pc, target[4]);
    for (int j = 0; j < 3; j++) held_lookup(branch_pc[j], branch_target[j]);
    push_six(h1);
    held_lookup(x_pc, target[2]);
    dropped = model.dropped;
    merged = model.merged;
    take_held_updates();
    if (most_buffered != 4 || model.dropped != dropped + 1 || model.merged != merged + 2) begin
      fail($sformatf("two words, reversed: the buffer held %0d entries, merged %0d and dropped %0d, not a full buffer with two replacements and one drop",
                     most_buffered, model.merged - merged, model.dropped - dropped));
    end
    check_alias(alias_pc, target[4], 1, "overflow word replaced, tag word appended");
    $display("[%0d] two words: X's appended tag word dropped the replaced overflow word, T4 still at counter 1", cycle);

    // Both words appended to a full buffer, which drops its two oldest entries
    untrained_branches(4, branch_pc, branch_target, rows, ovf_taken);
    while (model.buffer.size() > 0) tick();
    push_pattern(0, 260);
    if (model_pick(x_pc) != 1) fail($sformatf("two words: X picks slot %0d in the empty history's rows", model_pick(x_pc)));
    for (int j = 0; j < 4; j++) held_lookup(branch_pc[j], branch_target[j]);
    held_lookup(x_pc, target[1]);
    dropped = model.dropped;
    merged = model.merged;
    take_held_updates();
    if (most_buffered != 4 || model.dropped != dropped + 2 || model.merged != merged) begin
      fail($sformatf("two words, both appended: the buffer held %0d entries, merged %0d and dropped %0d, not a full buffer with two drops",
                     most_buffered, model.merged - merged, model.dropped - dropped));
    end
    check_alias(alias_pc, target[4], 0, "both words appended");
    $display("[%0d] two words: both words of X appended behind the two oldest entries, T4 at counter 0", cycle);
  endtask

  // One-edge rst_n pulse with a lookup and an update presented in every cycle
  task automatic pulse_under_traffic(int offset);
    longint pulsed;
    int held = 6;
    drain();
    for (int j = 0; j < held; j++) held_lookup(site_pc[20 * offset + j], site_target[20 * offset + j][0]);
    while (!inflight[inflight.size() - 1].predicted) tick();

    // Send the held updates back to back with a lookup in every cycle
    foreach (inflight[i]) inflight[i].due = cycle;
    traffic_on(100, 30, 0, 2, 4);
    ticks(offset);
    core_pulse_request = 1;
    tick();
    pulsed = cycle;
    if (!update_valid || !lookup_valid || (!model_only && (lookup_ready !== 1'b1 || update_ready !== 1'b1))) begin
      fail($sformatf("core pulse: no lookup and update taken at the edge that samples the pulse, valid %b %b, ready %b %b",
                     lookup_valid, update_valid, lookup_ready, update_ready));
    end
    $display("[%0d] core pulse: rst_n low across one clk edge, lookup %b and update %b taken at it", cycle, lookup_valid, update_valid);

    // Everything in flight is lost
    inflight.delete();
    prediction_order.delete();
    accept_cycles.delete();
    direct_update = -1;
    raw_meta = {27'($urandom), 5'(model.checkpoints - 1)};
    raw_update = 1;

    // No transfer until the walk ends, and no prediction from the third cycle on
    while (cycle < pulsed + 259) begin
      tick();
      if (cycle == pulsed + 259) break;
      if (!lookup_valid || !update_valid) fail("core pulse: the bench stopped presenting transfers");
      if (!model_only && (lookup_ready !== 1'b0 || update_ready !== 1'b0)) begin
        fail($sformatf("core pulse: ready %b %b in cycle %0d after the edge that sampled rst_n low", lookup_ready, update_ready, cycle - pulsed));
      end
      if (!model_only && cycle >= pulsed + 3 && predict_valid !== 1'b0) fail($sformatf("core pulse: a prediction in cycle %0d after the pulse", cycle - pulsed));
    end
    if (!model_only && (lookup_ready !== 1'b1 || update_ready !== 1'b1)) fail($sformatf("core pulse: ready %b %b when the walk should have ended", lookup_ready, update_ready));
    if (raw_update) fail("core pulse: the update was refused in the first cycle after the walk");
    $display("[%0d] core pulse: nothing taken for 258 cycles, then a lookup and an update", cycle);
    ticks(150);
  endtask

  task automatic test_core_reset_pulse();
    for (int offset = 1; offset <= 3; offset++) pulse_under_traffic(offset);

    // Pulses that fall between two edges
    traffic_on(80, 40, 10, 4, 12);
    for (int round = 0; round < 6; round++) begin
      ticks(20 + $urandom % 40);
      core_glitch_request = 1;
      tick();
      if (model.reset_seen()) fail("core pulse: the model saw a reset that no edge sampled");
      $display("[%0d] core pulse: rst_n pulse between two clk edges, nothing changed", cycle);
    end
    ticks(100);
  endtask

  // Pass the next reg_clk edge, taking reg_ack and reg_rdata 50 ps ahead of it
  task automatic register_edge(output logic ack, output logic [31:0] data);
    @(negedge reg_clk);
    #2.45;
    ack = reg_ack;
    data = reg_rdata;
    @(posedge reg_clk);
    #0.1;
  endtask

  // Requester that decides at each edge from reg_ack as sampled there
  typedef enum {REQUESTER_IDLE, REQUESTER_WAIT, REQUESTER_RELEASE} requester_t;
  requester_t requester = REQUESTER_IDLE;
  int release_edges = 0;
  int requests_done = 0;
  logic [31:0] expected_rdata = '0;
  bit expected_known = 0;

  task automatic requester_edge();
    logic ack;
    logic [31:0] data;
    register_edge(ack, data);
    case (requester)
      REQUESTER_IDLE: begin
        if (ack !== 1'b0) fail($sformatf("reg_reset pulse: reg_ack is %b with no request", ack));
      end
      REQUESTER_WAIT: begin
        if (ack === 1'b1) begin
          if (expected_known && data !== expected_rdata) fail($sformatf("reg_reset pulse: read of %h returned %h instead of %h", reg_addr, data, expected_rdata));
          reg_req = 0;
          requester = REQUESTER_RELEASE;
          release_edges = 0;
          requests_done++;
        end else if (ack !== 1'b0) begin
          fail($sformatf("reg_reset pulse: reg_ack is %b", ack));
        end
      end
      REQUESTER_RELEASE: begin
        release_edges++;
        if (ack === 1'b0) requester = REQUESTER_IDLE;
        else if (release_edges > 1) fail("reg_reset pulse: reg_ack did not fall in the reg_clk cycle after reg_req fell");
      end
    endcase
  endtask

  task automatic raise_read(logic [11:0] address, bit known, logic [31:0] value);
    reg_write = 0;
    reg_addr = address;
    reg_wdata = '0;
    reg_req = 1;
    expected_known = known;
    expected_rdata = value;
    requester = REQUESTER_WAIT;
  endtask

  // Read of STATUS cut by a reg_rst_n pulse, then a read of CONFIG right after the release
  task automatic reg_pulse_round(int offset, int width);
    int done;
    int guard = 0;
    requester_edge();
    while (requester != REQUESTER_IDLE) requester_edge();
    raise_read(12'h004, 0, '0);
    for (int e = 1; e < offset; e++) requester_edge();

    // Reset the requester with the port, 0.3 ns either side of the sampling edges
    @(negedge reg_clk);
    #2.2;
    reg_rst_n = 0;
    reg_req = 0;
    requester = REQUESTER_IDLE;
    repeat (width - 1) @(posedge reg_clk);
    @(posedge reg_clk);
    #0.3;
    reg_rst_n = 1;

    // Release sampled here; the requester raises CONFIG straight after it
    requester_edge();
    raise_read(12'h010, 1, 32'(model.checkpoints));
    done = requests_done;
    while (requests_done == done) begin
      requester_edge();
      if (++guard > 400) fail("reg_reset pulse: no reg_ack for the read of CONFIG raised after the release");
    end
    while (requester != REQUESTER_IDLE) requester_edge();
  endtask

  task automatic test_reg_reset_pulse();
    logic [31:0] value;
    if (model_only) fail("reg_reset_pulse drives the register port itself and cannot run on the model alone");
    traffic_on(40, 40, 10);
    ticks(100);
    own_requester = 1;
    for (int round = 0; round < 3; round++) begin
      for (int offset = 1; offset <= 6; offset++) reg_pulse_round(offset, round == 2 ? 2 : 1);
      $display("[%0d] reg_reset pulse: %0d-edge pulses 1 to 6 edges into a read of STATUS, CONFIG read after each", cycle, round == 2 ? 2 : 1);
    end
    own_requester = 0;
    read_register(12'h004, value);
    ticks(100);
  endtask

  task automatic run_one(string name);
    case (name)
      "workload": test_workload();
      "checkpoints": test_checkpoints();
      "queue": test_queue();
      "repair": test_repair();
      "history": test_history();
      "saturation": test_saturation();
      "regions": test_regions();
      "flush": test_flush();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "registers": test_registers();
      "directed": test_directed();
      "maintenance_two_words": test_maintenance_two_words();
      "core_reset_pulse": test_core_reset_pulse();
      "reg_reset_pulse": test_reg_reset_pulse();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Run a list of tests, separated by commas, after one start-up
  task automatic run_test();
    int first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        string name = test_name.substr(first, i - 1);
        $display("[%0d] running %s", cycle, name);
        run_one(name);
        first = i + 1;
      end
    end
  endtask

  initial begin
    int seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    model_only = $test$plusargs("model_only");
    void'($urandom(seed));
    model = new();
    build_program();
    running = 1;
    $display("[0] test %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);
    start_up();
    run_test();
    finish_run();
  end

endmodule

// Four-state start-up run

`timescale 1ns/1ps

module itp_fourstate_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic lookup_valid = 1'b0;
  logic [46:0] lookup_pc = '0;
  logic history_push_valid = 1'b0;
  logic history_push_taken = 1'b0;
  logic [1:0] history_push_path = '0;
  logic history_repair_valid = 1'b0;
  logic [4:0] history_repair_checkpoint = '0;
  logic update_valid = 1'b0;
  logic [46:0] update_pc = '0;
  logic [46:0] update_target = '0;
  logic update_mispredict = 1'b0;
  logic [31:0] update_meta = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic lookup_ready;
  logic predict_valid;
  logic predict_hit;
  logic [46:0] predict_target;
  logic [1:0] predict_confidence;
  logic [31:0] predict_meta;
  logic update_ready;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;
  integer errors = 0;
  integer cycle;

  itp dut (.*);

  always #0.588 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  // Check that every control output is 0 or 1
  task automatic check_known(input string phase);
    if ((^{lookup_ready, update_ready, predict_valid, predict_hit, reg_ack, scan_out}) === 1'bx) begin
      $display("fourstate: %s, cycle %0d: unknown control output lookup_ready=%b update_ready=%b predict_valid=%b predict_hit=%b reg_ack=%b scan_out=%b",
               phase, cycle, lookup_ready, update_ready, predict_valid, predict_hit, reg_ack, scan_out);
      errors = errors + 1;
    end
  endtask

  initial begin
    // Hold both resets for a few cycles of each clock
    $display("fourstate: resets asserted");
    repeat (8) @(posedge clk);
    repeat (2) @(posedge reg_clk);
    #0.1;
    cycle = 0;
    check_known("in reset");

    // Release the resets and check through the start-up walk
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("fourstate: resets released, walking");
    for (cycle = 1; cycle <= 300; cycle = cycle + 1) begin
      @(posedge clk);
      #0.1;
      check_known("walk");
    end
    if (lookup_ready !== 1'b1 || update_ready !== 1'b1) begin
      $display("fourstate: ready outputs not high after the walk");
      errors = errors + 1;
    end

    // Send one lookup and one register read, and check the results are known
    $display("fourstate: one lookup and one register read");
    lookup_valid = 1'b1;
    lookup_pc = 47'h123456789ab;
    @(posedge clk);
    #0.1;
    lookup_valid = 1'b0;
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_addr = 12'h010;
    for (cycle = 301; cycle <= 340; cycle = cycle + 1) begin
      @(posedge clk);
      #0.1;
      check_known("traffic");
      if (predict_valid === 1'b1 && (^{predict_target, predict_confidence, predict_meta}) === 1'bx) begin
        $display("fourstate: unknown prediction fields");
        errors = errors + 1;
      end
    end
    if (reg_ack !== 1'b1 || (^reg_rdata) === 1'bx) begin
      $display("fourstate: register read not acknowledged with known data (reg_ack=%b reg_rdata=%h)", reg_ack, reg_rdata);
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("fourstate: PASS");
    end else begin
      $display("fourstate: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule

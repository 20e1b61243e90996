// Control registers and walk sequencer

module itp_registers
  import itp_pkg::*;
#(
  parameter int CHECKPOINTS = 20
) (
  input  logic clk,
  input  logic reset,
  input  logic access_valid,
  input  logic access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  input  logic update_idle,
  input  logic hit_increment,
  input  logic mispredict_increment,
  input  logic [CHECKPOINT_WIDTH-1:0] live_count,
  input  logic [3:0] queue_count,
  input  logic [2:0] buffer_count,
  output logic enable,
  output logic walk_active,
  output logic [SET_WIDTH-1:0] walk_index,
  output logic walk_first,
  output logic walk_pending,
  output logic ready_block_next,
  output logic core_busy
);

  localparam logic [11:0] CONTROL_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] HIT_COUNT_ADDR = 12'h008;
  localparam logic [11:0] MISPREDICT_COUNT_ADDR = 12'h00C;
  localparam logic [11:0] CONFIG_ADDR = 12'h010;

  logic enable_q;
  logic [31:0] hit_count_q;
  logic [31:0] mispredict_count_q;
  logic walk_running_q;
  logic [SET_WIDTH-1:0] walk_index_q;
  logic flush_wait_q;
  logic flush_armed_q;
  logic register_write;
  logic control_write;
  logic flush_write;
  logic walk_start;
  logic walk_last;

  // Decode writes
  assign register_write = access_valid & access_write;
  assign control_write = register_write & (access_addr == CONTROL_ADDR);
  assign flush_write = control_write & access_wdata[1];

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b1;
    end else if (control_write) begin
      enable_q <= access_wdata[0];
    end
  end

  assign enable = enable_q;

  // Hit and mispredict counts
  // A write clears a count and an update in the same cycle still counts, so the count restarts at 1.
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_count_q <= '0;
    end else if (register_write && access_addr == HIT_COUNT_ADDR) begin
      hit_count_q <= {31'd0, hit_increment};
    end else if (hit_increment) begin
      hit_count_q <= hit_count_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mispredict_count_q <= '0;
    end else if (register_write && access_addr == MISPREDICT_COUNT_ADDR) begin
      mispredict_count_q <= {31'd0, mispredict_increment};
    end else if (mispredict_increment) begin
      mispredict_count_q <= mispredict_count_q + 32'd1;
    end
  end

  // Select read data
  always_comb begin
    case (access_addr)
      CONTROL_ADDR: access_rdata = {31'd0, enable_q};
      STATUS_ADDR: access_rdata = {17'd0, buffer_count, queue_count, 3'd0, live_count};
      HIT_COUNT_ADDR: access_rdata = hit_count_q;
      MISPREDICT_COUNT_ADDR: access_rdata = mispredict_count_q;
      CONFIG_ADDR: access_rdata = {24'd0, 8'(CHECKPOINTS)};
      default: access_rdata = 32'd0;
    endcase
  end

  // Start a flush walk once the write is two cycles old and the update unit is idle
  // Reset leaves the sequencer walking at index 0, so the start-up walk begins in the first cycle out of reset.
  assign walk_start = flush_armed_q & update_idle;
  assign walk_active = walk_running_q | walk_start;
  assign walk_last = walk_active & (walk_index_q == 8'd255);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_running_q <= 1'b1;
      walk_index_q <= '0;
      flush_wait_q <= 1'b0;
      flush_armed_q <= 1'b0;
    end else begin
      walk_running_q <= walk_active & ~walk_last;
      if (walk_active) begin
        walk_index_q <= walk_index_q + 8'd1;
      end
      flush_wait_q <= flush_write;
      flush_armed_q <= flush_wait_q | (flush_armed_q & ~update_idle);
    end
  end

  assign walk_index = walk_index_q;
  assign walk_first = walk_active & (walk_index_q == 8'd0);
  assign walk_pending = flush_wait_q | flush_armed_q;

  // Hold both ready outputs low through reset, a pending flush and the walk
  // The last walk cycle releases them, so both are high in the cycle after it.
  assign ready_block_next = reset | flush_write | walk_pending | (walk_active & ~walk_last);
  assign core_busy = reset | walk_active | walk_pending;

endmodule

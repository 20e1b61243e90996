// Register port handshake

module itp_reg_port (
  input  logic reg_clk,
  input  logic reg_reset,
  input  logic reg_reset_seen,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack_q,
  output logic [31:0] reg_rdata,
  input  logic clk,
  input  logic reset,
  input  logic core_busy,
  output logic access_valid,
  output logic access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic request_q;
  logic request_write_q;
  logic [11:0] request_addr_q;
  logic [31:0] request_wdata_q;
  logic request_start;
  logic acknowledge_sync;
  logic request_sync;
  logic acknowledge_q;
  logic [31:0] response_rdata_q;
  logic [31:0] rdata_q;

  // Take a new request only once the last acknowledge has been seen low
  // The acknowledge synchronizer is not reset, so that after a reg_clk reset a request still waits for the core to drop an abandoned acknowledge.
  assign request_start = reg_req & ~request_q & ~reg_ack_q & ~acknowledge_sync & ~reg_reset_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end else begin
      if (request_start) begin
        request_q <= 1'b1;
      end else if (reg_ack_q && !reg_req) begin
        request_q <= 1'b0;
      end
      // Hold the acknowledge until the requester drops the request, even if a core reset drops the core side first
      if (reg_ack_q) begin
        reg_ack_q <= reg_req;
      end else begin
        reg_ack_q <= request_q & acknowledge_sync;
      end
    end
  end

  // Hold the request fields while the request level is high
  always_ff @(posedge reg_clk) begin
    if (request_start) begin
      request_write_q <= reg_write;
      request_addr_q <= reg_addr;
      request_wdata_q <= reg_wdata;
    end
  end

  // Cross the request level into clk and the acknowledge level back
  itp_sync u_request_sync (
    .clk(clk),
    .data(request_q),
    .sync(request_sync)
  );

  itp_sync u_acknowledge_sync (
    .clk(reg_clk),
    .data(acknowledge_q),
    .sync(acknowledge_sync)
  );

  // Access the registers once for each request, outside reset and walks
  assign access_valid = request_sync & ~acknowledge_q & ~core_busy;
  assign access_write = request_write_q;
  assign access_addr = request_addr_q;
  assign access_wdata = request_wdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_q <= 1'b0;
    end else if (access_valid) begin
      acknowledge_q <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  // Hold read data while the acknowledge is high
  always_ff @(posedge clk) begin
    if (access_valid && !access_write) begin
      response_rdata_q <= access_rdata;
    end
  end

  // Retime read data into reg_clk as the acknowledge rises, so that the
  // port's 2.0 ns output budget counts from a reg_clk register. The core has
  // held the data steady since it raised its acknowledge.
  always_ff @(posedge reg_clk) begin
    if (!reg_ack_q && request_q && acknowledge_sync && !request_write_q) begin
      rdata_q <= response_rdata_q;
    end
  end

  assign reg_rdata = rdata_q;

endmodule

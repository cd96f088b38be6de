// Four-phase crossing of host transfers from clk_fab to clk_core and back.
module cdc_ahb (
  // FABRIC SIDE
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        fab_rst,
  input  logic        cross_start,
  input  logic        cross_write,
  input  logic [15:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_done,
  output logic [31:0] cross_rdata,
  output logic        cross_err,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        rst,
  output logic        host_req,
  output logic        host_write,
  output logic [15:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata,
  input  logic        host_err
);

  typedef enum logic [1:0] {
    DRAIN,   // after a core reset, wait for the request left from before it to drop
    IDLE,
    BUSY,
    DONE
  } core_state_t;

  logic        request;
  logic        pending;
  logic [1:0]  settle;
  logic        acknowledge_sync;
  logic        core_reset_sync;
  logic        raise;
  logic        complete;
  logic        abandon;

  core_state_t core_state;
  logic        request_sync;
  logic        withdrawn;
  logic        acknowledge;
  logic        core_reset;
  logic [31:0] response_rdata;
  logic        response_err;

  // FABRIC SIDE
  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk (clk_fab),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_2ff #(.WIDTH(1)) u_core_reset_sync (
    .clk (clk_fab),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  assign raise = (cross_start || pending) && !acknowledge_sync && !core_reset_sync && settle == 2'd0;
  assign complete = request && acknowledge_sync;
  assign abandon = (request || pending) && core_reset_sync && !complete;

  assign cross_done = complete || abandon;
  assign cross_err = complete ? response_err : 1'b1;
  assign cross_rdata = response_rdata;

  // An acknowledge for a request dropped by a fabric reset can still be on
  // its way back for a few cycles, so no request is raised in the first two
  // cycles after the reset. Only request takes the raw pin, so one flop
  // decides whether a transfer leaves when the pin falls. A start that meets
  // the pin low is dropped, and fab_rst clears pending before the pin rises.
  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      request <= 1'b0;
      pending <= 1'b0;
      settle <= 2'd2;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (cross_done) begin
        request <= 1'b0;
        pending <= 1'b0;
      end else if (raise) begin
        request <= rst_fab_n;
        pending <= 1'b0;
      end else if (cross_start) begin
        pending <= 1'b1;
      end
    end
  end

  // CORE SIDE
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk_core) begin
    core_reset <= rst;
  end

  // A request that drops while it is served was dropped by a fabric reset:
  // it completes in the core but gets no acknowledge.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      core_state <= DRAIN;
      host_req <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      host_req <= core_state == IDLE && request_sync;
      case (core_state)
        DRAIN: begin
          if (!request_sync) begin
            core_state <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync) begin
            core_state <= BUSY;
            withdrawn <= 1'b0;
          end
        end
        BUSY: begin
          if (!request_sync) begin
            withdrawn <= 1'b1;
          end
          if (host_ack && (withdrawn || !request_sync)) begin
            core_state <= IDLE;
          end else if (host_ack) begin
            core_state <= DONE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            core_state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Fabric data are stable while the request is high; the core keeps its own copy.
  always_ff @(posedge clk_core) begin
    if (core_state == IDLE && request_sync) begin
      host_write <= cross_write;
      host_addr <= cross_addr;
      host_wdata <= cross_wdata;
    end
    if (core_state == BUSY && host_ack) begin
      response_rdata <= host_rdata;
      response_err <= host_err;
    end
  end

endmodule

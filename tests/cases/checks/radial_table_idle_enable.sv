// Radial table that enables its macro in every free host slot, for the probe checks.
module radial_table #(
  parameter int L = 2
) (
  input  logic           clk,
  input  logic           rst,
  input  logic [1:0]     frame,
  input  logic [L-1:0]   tbl_req,
  input  logic [6*L-1:0] tbl_idx,
  output logic [255:0]   tbl_rdata,
  input  logic           mem_req,
  input  logic           mem_write,
  input  logic [15:0]    mem_addr,
  input  logic [31:0]    mem_wdata,
  output logic           mem_ack,
  output logic [31:0]    mem_rdata
);

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_DATA,
    HOST_WRITE,
    HOST_ACK
  } host_state_t;

  host_state_t host_state;
  logic [1:0]   data_wait;
  logic [5:0]   host_row;
  logic [2:0]   host_word;
  logic         host_write;
  logic [31:0]  host_wdata;
  logic [255:0] merge_row;
  logic [31:0]  read_word;

  logic         lane_req;
  logic [5:0]   lane_idx;
  logic         host_slot;
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_rdata;

  // LANE READS
  always_comb begin
    lane_req = 1'b0;
    lane_idx = '0;
    for (int n = 0; n < L; n++) begin
      lane_req = lane_req | tbl_req[n];
      lane_idx = lane_idx | ({6{tbl_req[n]}} & tbl_idx[6*n +: 6]);
    end
  end

  // Host accesses use slot 3 and yield to any lane request.
  assign host_slot = (frame == 2'd3) & ~lane_req;

  assign ram_ce = lane_req | host_slot;
  assign ram_we = ~lane_req & host_slot & (host_state == HOST_WRITE);
  assign ram_addr = lane_req ? lane_idx : host_row;

  sram_64x256 u_ram (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (ram_we),
    .addr (ram_addr),
    .wdata(merge_row),
    .rdata(ram_rdata)
  );

  assign tbl_rdata = ram_rdata;

  // HOST READ-MODIFY-WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      host_state <= HOST_IDLE;
      data_wait <= '0;
      mem_ack <= 1'b0;
    end else begin
      mem_ack <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          if (mem_req) begin
            host_state <= HOST_READ;
          end
        end
        HOST_READ: begin
          if (host_slot) begin
            host_state <= HOST_DATA;
            data_wait <= 2'd2;
          end
        end
        HOST_DATA: begin
          data_wait <= data_wait - 2'd1;
          if ((data_wait == 2'd1) & host_write) begin
            host_state <= HOST_WRITE;
          end else if (data_wait == 2'd1) begin
            host_state <= HOST_ACK;
          end
        end
        HOST_WRITE: begin
          if (host_slot) begin
            host_state <= HOST_ACK;
          end
        end
        default: begin
          mem_ack <= 1'b1;
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  always_comb begin
    read_word = '0;
    for (int w = 0; w < 8; w++) begin
      if (host_word == w[2:0]) begin
        read_word = ram_rdata[32*w +: 32];
      end
    end
  end

  // The registered row holds until the next read, and no lane reads while the
  // host works, so the write takes the row from there.
  always_comb begin
    merge_row = ram_rdata;
    for (int w = 0; w < 8; w++) begin
      if (host_word == w[2:0]) begin
        merge_row[32*w +: 32] = host_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((host_state == HOST_IDLE) & mem_req) begin
      host_row <= mem_addr[10:5];
      host_word <= mem_addr[4:2];
      host_write <= mem_write;
      host_wdata <= mem_wdata;
    end
    if ((host_state == HOST_DATA) & (data_wait == 2'd1)) begin
      mem_rdata <= read_word;
    end
  end

endmodule

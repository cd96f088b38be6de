// AHB-Lite slave on clk_fab for the tile's registers and memory windows.
module ahb_slave (
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        test_mode,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // CROSSING
  output logic        fab_rst,
  output logic        cross_start,
  output logic        cross_write,
  output logic [15:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_done,
  input  logic [31:0] cross_rdata,
  input  logic        cross_err
);

  typedef enum logic [1:0] {
    IDLE,    // ready for an address phase
    DATA,    // first data phase cycle of a write
    WAIT,    // transfer in the crossing
    ERROR    // first cycle of an ERROR response
  } state_t;

  logic        reset_sync_n;
  state_t      state;
  state_t      next_state;
  logic        bus_transfer;
  logic        transfer;
  logic        read_taken;
  logic        write_taken;
  logic        data_taken;
  logic        mapped;
  logic        read_only;
  logic        rejected;
  logic [11:0] offset;

  // RESET
  sync_2ff #(.WIDTH(1)) u_reset_sync (
    .clk (clk_fab),
    .d   (rst_fab_n),
    .q   (reset_sync_n)
  );

  // The pin is released in step with clk_fab, so release is taken straight
  // from it; assertion waits for the synchronized copy, so every flop enters
  // reset in the same cycle.
  assign fab_rst = !rst_fab_n && (test_mode || !reset_sync_n);

  // ADDRESS MAP
  assign offset = ahb_haddr[11:0];

  always_comb begin
    mapped = 1'b0;
    read_only = 1'b0;
    case (ahb_haddr[15:12])
      4'h0: begin
        mapped = offset == 12'h000 || offset == 12'h004 || offset == 12'h008 ||
                 offset == 12'h010 || offset == 12'h014 ||
                 (offset >= 12'h020 && offset <= 12'h040) ||
                 (offset >= 12'h080 && offset <= 12'h090);
        read_only = offset == 12'h004 || offset >= 12'h080;
      end
      4'h1: begin
        mapped = !offset[11];             // radial table
      end
      4'h2: begin
        mapped = offset[11:10] == 2'b00;  // embedding table
      end
      4'h3: begin
        mapped = !offset[11];             // derivative bank
        read_only = 1'b1;
      end
      4'h4, 4'h5, 4'h6: begin
        mapped = 1'b1;                    // density banks
        read_only = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // ADDRESS PHASE
  // The bus master resets as soon as rst_fab_n falls, two cycles before this
  // slave does, so the state machine takes nothing while the pin is low.
  assign bus_transfer = ahb_hsel && ahb_hready && ahb_htrans[1] && state == IDLE;
  assign transfer = bus_transfer && rst_fab_n;
  assign rejected = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0 || !mapped || (ahb_hwrite && read_only);

  // CAPTURE
  // A master that shares the pin can change its outputs as the pin falls, in
  // the sampling window of these flops, and leave them split. So they capture
  // the transfer without the pin, and a request starts one edge later from
  // them alone. A split capture then meets the pin already low.
  always_ff @(posedge clk_fab) begin
    read_taken <= bus_transfer && !rejected && !ahb_hwrite;
    write_taken <= bus_transfer && !rejected && ahb_hwrite;
    data_taken <= write_taken;
    if (bus_transfer) begin
      cross_write <= ahb_hwrite;
      cross_addr <= ahb_haddr;
    end
    if (write_taken) begin
      cross_wdata <= ahb_hwdata;
    end
  end

  // A read starts the edge after its address phase, a write the edge after
  // its data phase. The crossing's request flop alone takes the pin.
  assign cross_start = read_taken || data_taken;

  // DATA PHASE
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (transfer) begin
          if (rejected) begin
            next_state = ERROR;
          end else if (ahb_hwrite) begin
            next_state = DATA;
          end else begin
            next_state = WAIT;
          end
        end
      end
      DATA: begin
        next_state = WAIT;
      end
      WAIT: begin
        if (cross_done && cross_err) begin
          next_state = ERROR;
        end else if (cross_done) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // The second ERROR cycle is an IDLE cycle with HRESP still high.
  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= next_state;
      ahb_hreadyout <= next_state == IDLE;
      ahb_hresp <= next_state == ERROR || state == ERROR;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (state == WAIT && cross_done) begin
      ahb_hrdata <= cross_rdata;
    end
  end

endmodule

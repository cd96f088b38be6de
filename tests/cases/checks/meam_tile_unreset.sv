// Tile ports with an unreset ready register, for the reset check.
module meam_tile (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         pair_valid,
  output logic         pair_ready,
  input  logic [127:0] pair_data,
  input  logic         trip_valid,
  output logic         trip_ready,
  input  logic [127:0] trip_data,
  output logic         force_valid,
  input  logic         force_ready,
  output logic [127:0] force_data,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  logic pair_ready_next;
  logic data_phase;

  // CORE
  // pair_ready follows itself and never leaves X.
  assign pair_ready_next = pair_ready;

  always_ff @(posedge clk_core) begin
    pair_ready <= pair_ready_next;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      trip_ready <= 1'b0;
      force_valid <= 1'b0;
    end else begin
      trip_ready <= 1'b1;
      force_valid <= 1'b0;
    end
  end

  assign force_data = '0;
  assign scan_out = '0;

  // FABRIC
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      data_phase <= 1'b0;
    end else begin
      data_phase <= ahb_hsel && ahb_htrans[1] && ahb_hready;
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign ahb_hrdata = data_phase ? 32'h0000_0001 : '0;

endmodule

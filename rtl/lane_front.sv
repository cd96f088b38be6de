// Displacement scaling to the normalized unit and the lane's unit-vector copies.
module lane_front (
  input  logic        clk,
  input  logic [17:0] stage_valid,
  input  logic [71:0] prep_d,
  output logic [47:0] s1_e,
  output logic [47:0] s10_e,
  output logic [47:0] s14_e
);

  logic [47:0] e_start;
  logic [47:0] s2_e;
  logic [47:0] s6_e;

  // SCALE AND CLAMP
  // The displacement is scaled as it arrives, so that the unit vector leaves
  // a register and its Booth recoding starts at the clock edge.
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic signed [23:0] d;
    logic signed [20:0] rounded;
    logic               round_up;

    assign d = prep_d[24*axis +: 24];
    assign round_up = d[3] & ((|d[2:0]) | d[4]);
    assign rounded = 21'(d >>> 4) + 21'(round_up);

    assign e_start[16*axis +: 16] = (rounded > 21'sd32767) ? 16'sd32767
                                  : (rounded < -21'sd32767) ? -16'sd32767
                                  : rounded[15:0];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      s1_e <= e_start;
    end
  end

  // COPIES FOR LATER OFFSETS
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      s2_e <= s1_e;
    end
    if (stage_valid[5]) begin
      s6_e <= s2_e;
    end
    if (stage_valid[9]) begin
      s10_e <= s6_e;
    end
    if (stage_valid[13]) begin
      s14_e <= s10_e;
    end
  end

endmodule

// Leading-one position of a 44-bit value and the 15 bits below that one.
module screen_normalize (
  input  logic [43:0] value,
  output logic [5:0]  position,
  output logic [4:0]  index,
  output logic [9:0]  fraction
);

  logic [63:0] padded;
  logic [5:0]  zeros;
  logic [63:0] shifted;

  assign padded = {value, 20'b0};

  // LEADING ZEROS
  // Level k holds, for each group of 2^(k+1) bits, whether it has a one and
  // how many zeros lead it.
  for (genvar level = 0; level < 6; level++) begin : g_level
    localparam int GROUPS = 32 >> level;

    logic [GROUPS-1:0]         found;
    logic [GROUPS-1:0][level:0] count;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      if (level == 0) begin : g_pair
        assign found[group] = padded[2*group + 1] | padded[2*group];
        assign count[group] = ~padded[2*group + 1];
      end else begin : g_join
        logic high_found;

        assign high_found = g_level[level - 1].found[2*group + 1];
        assign found[group] = high_found | g_level[level - 1].found[2*group];
        assign count[group] = high_found ? {1'b0, g_level[level - 1].count[2*group + 1]}
                                         : {1'b1, g_level[level - 1].count[2*group]};
      end
    end
  end

  assign zeros = g_level[5].count[0];

  // SHIFT
  assign shifted = padded << zeros;
  assign position = 6'd43 - zeros;
  assign index = shifted[62:58];
  assign fraction = shifted[57:48];

endmodule

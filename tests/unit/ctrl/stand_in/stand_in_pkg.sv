// Arithmetic of the stand-in lane and screening unit, shared with the bench.
package stand_in_pkg;

  function automatic logic [5:0] table_index(logic [71:0] d);
    return d[5:0] ^ d[29:24] ^ d[53:48];
  endfunction

  function automatic logic [23:0] factor_step(logic [23:0] sum, logic [15:0] rik2, logic [15:0] rjk2);
    return sum + {8'd0, rik2 ^ rjk2} + 24'd1;
  endfunction

  function automatic logic [31:0] density_word(logic [23:0] s, logic [31:0] h, logic [7:0] nbr, logic [71:0] d, int k);
    return 32'(s) * 32'(k + 1) + h * 32'(k + 3) + 32'(nbr) * 32'(k) + d[31:0];
  endfunction

  function automatic logic [119:0] pair_force(logic [23:0] s, logic [31:0] h, logic [71:0] d, logic [71:0] coef);
    logic [39:0] x;
    logic [39:0] y;
    logic [39:0] z;
    x = 40'(signed'(coef[23:0])) * 40'd3 + 40'(s) + 40'(signed'(d[23:0]));
    y = 40'(signed'(coef[47:24])) - 40'(s) + 40'(signed'(d[47:24]));
    z = 40'(signed'(coef[71:48])) + 40'(signed'(h)) + 40'(signed'(d[71:48]));
    return {z, y, x};
  endfunction

endpackage

`timescale 1ns/1ps

package tile_probe_pkg;

  // set by the monitor, read by the probes
  bit judge_gates = 1'b0;         // the tile is idle: no root-gated clock may run
  bit judge_radial = 1'b0;        // no lane can read the radial table
  bit host_radial = 1'b0;         // a host transfer of the radial table is in flight

  // kept by the probes
  longint radial_host_enables = 0;
  int order_probes = 0;           // lane factor orders probed
  longint order_factors = 0;      // factors that reached a probed order
  longint order_full_pushes = 0;  // pushes into a full order with a pop
  int order_force_most = 0;       // most factors held, force pass
  int order_density_most = 0;     // most factors held, density pass

endpackage

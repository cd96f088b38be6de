`timescale 1ns/1ps

package tile_probe_pkg;

  // set by the monitor, read by the probes
  bit judge_gates = 1'b0;         // the tile is idle: no root-gated clock may run
  bit judge_radial = 1'b0;        // no lane can read the radial table
  bit host_radial = 1'b0;         // a host transfer of the radial table is in flight

  // kept by the probes
  longint radial_host_enables = 0;

endpackage

set platform $::env(FLOW_HOME)/platforms/asap7
set out [file normalize build/picture]
file mkdir $out

# LIBRARY
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# NETLIST
read_verilog tests/cases/picture/tile.v
link_design picture_tile

# FLOORPLAN
initialize_floorplan -die_area {0 0 120 80} -core_area {2 2 118 78} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
[$block findNet clk_root] setSigType CLOCK

# Nothing is placed yet, so the picture has nothing to draw.
write_db $out/tile_unplaced.odb

# PLACEMENT
place_macro -macro_name u_radial.u_ram.u_macro -location {4 4} -orientation R0
place_macro -macro_name {u_bank.g_macro\[0\].u_macro.u_macro} -location {100 4} -orientation R0
place_macro -macro_name {u_bank.g_macro\[1\].u_macro.u_macro} -location {100 40} -orientation R0
global_placement -skip_initial_place -density 0.3
detailed_placement
write_db $out/tile.odb

# A unit that the picture has no colour for.
[$block findInst _104_] rename u_spare.cell
write_db $out/tile_unknown_unit.odb

# A macro that the picture has no label for.
[$block findInst u_spare.cell] rename _104_
[$block findInst u_radial.u_ram.u_macro] rename u_atom.u_scratch.u_macro
write_db $out/tile_unlabelled_macro.odb

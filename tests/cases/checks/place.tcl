set platform $::env(FLOW_HOME)/platforms/asap7
set out [file normalize build/checks]
file mkdir $out

# LIBRARY
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# NETLIST
read_verilog tests/cases/checks/small_tile.v
link_design small_tile

# FLOORPLAN
# Placed at 40% on purpose, so the utilization check has a miss to find.
initialize_floorplan -utilization 40 -aspect_ratio 0.6667 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# PLACEMENT
global_placement -skip_initial_place -density 0.5
detailed_placement
write_db $out/small_tile.odb
write_verilog $out/small_tile_placed.v

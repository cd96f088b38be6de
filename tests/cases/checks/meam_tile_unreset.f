tests/cases/checks/meam_tile_unreset.sv

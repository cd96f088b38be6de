/^  PIN pair_valid$/,/^  END pair_valid$/s/LAYER M4 ;/LAYER M5 ;/

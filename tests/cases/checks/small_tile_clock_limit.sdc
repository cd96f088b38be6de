source tests/cases/checks/small_tile.sdc

# Tighter than any tree can meet, so the clock-path slew check has a miss to find.
set clock_limit 20
set_max_transition $clock_limit -clock_path [get_clocks clk_core]

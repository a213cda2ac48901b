# B0 margins, on top of the A0 constraints of each level and mode
# The B0 stepping keeps the A0 design and asks twice the hold uncertainty and a tighter transition on data
# nets. The clock network's limit and every other A0 margin stand.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
set_max_transition -clock_path 100 [all_clocks]

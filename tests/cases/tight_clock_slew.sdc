# a clock-path limit far below what the tree gives, for the clock-slew check
set_max_transition -clock_path 10 [all_clocks]

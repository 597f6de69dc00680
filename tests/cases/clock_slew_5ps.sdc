# Clock-path slew limit of 5 ps on every clock, which no tree can meet
set_max_transition -clock_path 5 [all_clocks]

set constraints [file dirname [info script]]

# Slews, loads and fanout of every net, for the flow's electrical repair. The mode constraints
# hold test_mode and scan_en constant, which leaves their trees out of the timer's slews, so
# this set leaves them free and times no path.
source $constraints/clocks.sdc
source $constraints/boundary.sdc

set_false_path -from [all_inputs]
set_false_path -from [all_clocks]

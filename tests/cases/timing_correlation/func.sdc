source constraints/func.sdc

# late derate of 10% in place of the specification's 5%
set_timing_derate -late 1.10

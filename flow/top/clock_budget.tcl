# Clock latency budgets at the partition clock pins (ps, SS)

# Every register and SRAM clock pin of the design aims at one common insertion delay,
# the specification's first target of 500 ps at SS. A partition's pin gets that target
# less the mean insertion of the partition's own tree, which the routed partition's
# finish stage measures at SS from its clock pin:
#   lane  500 - 254 = 246
#   sum   500 - 191 = 309
# The top's tree stage stops when a measured mean has moved more than
# insertion_tolerance from the figure used here, so that the budgets are updated with it.
set common_target 500
set insertion_tolerance 10
set lane_insertion 254
set sum_insertion 191
set lane_clock_budget 246
set sum_clock_budget 309

# Partition clock pin budgets of the small flat design (ps)
set lane_clock_budget 50
set sum_clock_budget 50

# Budgets that miss the summing partition's clock pin by more than 20 ps
set lane_clock_budget 50
set sum_clock_budget 70

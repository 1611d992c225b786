set_clock_uncertainty -hold 1000 [all_clocks]

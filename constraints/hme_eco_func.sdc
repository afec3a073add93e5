# Arowana-HME functional mode, ECO revision

source constraints/hme_func.sdc

# Raise the hold uncertainty on every clock
# The extended-temperature stepping asks for 60 ps where the base has 40 ps. The sign-off judges hold by this figure, since the locked limits keep the base's.
set_clock_uncertainty -hold 0.06 [all_clocks]

# Lower the transition limit
# The stepping's limit is 0.8 ns on core nets. The locked limits keep 1.2 ns and take no second value, so the figure stands here.
set_max_transition 0.8 [current_design]

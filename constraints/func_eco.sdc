# ============================================================================
# func_eco.sdc  Functional mode constraints, production revision
# ============================================================================

source [file join [file dirname [info script]] func.sdc]

# ----------------------------------------------------------------------------
# Production margins
# ----------------------------------------------------------------------------

# The radiation qualification of the production submission raises the hold
# margin from 40 to 60 ps and tightens the transition limit on core nets
# from 1.2 to 0.8 ns. Setup uncertainty and the clock-path limit of the base
# file stay.
set_clock_uncertainty -hold 0.060 [all_clocks]
set_max_transition 0.800 [current_design]

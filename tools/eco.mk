# options of the release 1.1 ECO (eco/backend.mk) that only laypnr takes
#
# The ECO's repair of its new cells runs under laypnr's
# set_opt_config -area_per_period (percent of area that 1 % of the period is
# worth; laypnr's default of 1.2 left the new adders 100 ps short), in the
# edit stage and in the rounds on the routed ECO. The scripts also use
# laypnr's begin_trial and end_trial -undo to take a round back, and
# global_placement -keep_resize_below_overflow 0, since laypnr's own repair
# inside an incremental timing-driven placement stopped with an internal
# error (LPN-0009, index out of bounds in lp-gpl) on this top.
export ECO_AREA_PER_PERIOD ?= 30
export ECO_ROUTED_AREA_PER_PERIOD ?= 30
export ECO_TOOL_HOOKS := tools/eco_hooks.tcl

# laypnr's own command in the hand-off views (flow/handoff.mk)
#
# laypnr times the inputs of a gate that carry one signal (an AO32x1 with A2
# and A3 on one net) as switching together; sign-off's timer, and sta, which
# the hand-off check runs, time them one input at a time. The views are
# written as sign-off's timer reads the layout (README.rst, Timing views).
export HANDOFF_TOOL_HOOKS := tools/handoff_hooks.tcl

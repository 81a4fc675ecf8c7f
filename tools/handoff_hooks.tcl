# laypnr's own commands that the hand-off views call (tools/handoff.mk)

# Gates whose inputs carry one signal are timed one input at a time, as
# sign-off's timer times them. laypnr's default, set_joint_inputs 1, has
# such inputs switch together: an AO32x1 with A2 and A3 on one net, on the
# register port of the 2.0 top, then fell in 21.0 ps where sign-off's timer
# gives 34.7, and the view's hold arcs came out up to 16.6 ps more
# pessimistic than flat timing.
proc handoff_timer_as_signoff {} {
  set_joint_inputs 0
}

# the router's own commands that the ECO scripts use

# price of area against the period in repair
proc eco_repair_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period -effort high
}

# a repair round that can be taken back
proc eco_trial_begin {} {
  begin_trial
}

proc eco_trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

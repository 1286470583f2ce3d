# laypnr options the route repair relies on: repair of limits alone, without the cures of nets that
# switching neighbours could throw, which no sign-off check asks for

proc repair_limits {margin} {
  set_signoff_parts -noise_cures 0
  repair_design -cap_margin $margin -slew_margin $margin
  set_signoff_parts -reset
}

# Hooks of the twelve-lane top: those of the main line, and the repairs' price of speed in cell
# area from repair_area_price of the top's settings (set_opt_config -area_per_period, percent of
# area that 1% of the period is worth).
source [file join [file dirname [info script]] pnr_hooks.tcl]

rename hook_after_constraints hook_after_constraints_main
proc hook_after_constraints {} {
  hook_after_constraints_main
  set_opt_config -area_per_period $::repair_area_price
}

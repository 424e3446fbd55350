proc hook_after_constraints {} {
  set_signoff_aim
}

proc hook_after_tracks {} {
  align_tracks
}

# scan_en may be held by case analysis in the constraints; -case_ports still gives it a tree.
proc hook_repair_design {} {
  repair_design -case_ports
}

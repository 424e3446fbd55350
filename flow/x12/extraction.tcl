# FINAL PARASITICS
# Extracted as sign-off extracts them: from the final DEF on the platform's LEFs, with the kit's
# whole rules file, its first process model and the kit's via resistances. The layout tool's own
# extractor read 18% more wire capacitance on the same layout, whatever its database, rules, model
# or reach (runs/extraction.rst), so this script runs in the open extractor.
source flow/x12/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/final.def

# VIA RESISTANCE
# Sign-off sets each cut layer to the kit's via value, which setRC.tcl gives in kilohms.
set channel [open $kit_dir/setRC.tcl r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    set layer [[ord::get_db_tech] findLayer $cut]
    if {$layer ne "NULL"} {
      $layer setResistance [expr {$kilohms * 1000.0}]
    }
  }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

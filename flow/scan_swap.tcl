# Each plain flop becomes its scan twin under the same name, with SE on scan_en and SI open
# until the chains are stitched. This is done in odb, because scan_replace crashes on ASAP7.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}
array set scan_twin $flop_scan_twins
set swapped 0
set left 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_twin($plain)]} {
    if {[string match DFF* $plain]} {
      incr left
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach term {D CLK QN} {
    lappend connections $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $scan_twin($plain)] $name]
  foreach {term net} $connections {
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en_net
  incr swapped
}
puts "scan swap: $swapped flops replaced by their scan twins"
if {$left} {
  error "scan swap: $left flops have no scan twin"
}

# The bank registers that stood fixed through global placement are legalized
# with every other cell.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "FIRM" && [$master getType] ne "BLOCK" && [$master isSequential]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "detail_place: $released bank registers released to the legalizer"

source [file join [file dirname [info script]] padding.tcl]

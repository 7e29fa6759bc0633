# Regions off, then the compact top's setup repair, before legalization
#
# The regions have placed their units by the end of global placement. The
# repair after it adds buffers that belong to no region, and the legalizer
# keeps such cells out of every region: in the strip's first runs it put
# the repair buffers of the arbitration loop up to 85 um outside the middle
# region, and the loop lost about 150 ps to the detours. The regions go
# here, so that legalization moves cells only where new ones need room.

set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  puts "placement: region [$region getName] removed"
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] ../policer/place_repair.tcl]

# Control group release

# Drop the control group ahead of detailed placement
# Its improvement pass stops on a region's members (DPL-0400, unable to assign a cell to a
# segment). Global placement has already put them in the band, so legalization keeps them there.
set block [ord::get_db_block]
set group [$block findGroup control_strip]
if {$group ne "NULL"} {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  puts "Released the control group"
}

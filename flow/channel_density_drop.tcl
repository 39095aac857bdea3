# Lane channel density cap, taken off before detailed placement
#
# The legaliser refuses the fixed end cells under a partial blockage, and the
# cap has done its work once global placement has spread the channel.

foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

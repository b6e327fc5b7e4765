# DIODES IN BANDS
# join_bands would put a cell without a group in its driver's band, which for a steered net is a
# channel lane up to a millimetre from the pin. Each new diode without a group goes to the band
# nearest its own pin instead. The bands' rows stand about 30 um from the partitions' edges, so a
# diode there counts from within 50 um.
set diode_reach 50.0

proc add_band_diodes {pins prefix} {
  set block [ord::get_db_block]
  set added [add_pin_diodes $pins $prefix]
  for {set index 0} {$index < $added} {incr index} {
    set diode [$block findInst ${prefix}_$index]
    if {[$diode getGroup] eq "NULL"} {
      place_in_band $diode [$block getRegions]
    }
  }
  return $added
}

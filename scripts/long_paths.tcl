# Lists the top's register-to-register paths whose ends lie far apart on a placed or routed database.
# Environment: LONG_PATHS_DB (database), LONG_PATHS_SDC, LONG_PATHS_MIN_UM (default 2000).
source $::env(RAKE_ROOT)/flow/rake_top/load.tcl

set database $::env(LONG_PATHS_DB)
set limit [expr {[info exists ::env(LONG_PATHS_MIN_UM)] ? $::env(LONG_PATHS_MIN_UM) : 2000.0}]
open_stage $database $::env(LONG_PATHS_SDC)
set spef [file rootname $database]_slow.spef
if {![file exists $spef]} {
  set spef [file rootname $database].spef
}
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_sdc $::env(LONG_PATHS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc centre {pin} {
  global dbu
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || $inst eq ""} {
    error "long_paths: no placed instance for [get_full_name $pin]"
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# WORST PATH TO EACH ENDPOINT
set found {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    continue
  }
  set from [centre $start]
  set to [centre $end]
  set length [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
  if {$length >= $limit} {
    lappend found [list $length [get_property $path slack] [get_full_name $start] [get_full_name $end] $from $to]
  }
}
puts "long_paths: [llength $found] endpoints whose worst path spans $limit um or more"
foreach item [lsort -real -decreasing -index 0 $found] {
  lassign $item length slack start end from to
  puts [format "%7.0f um  slack %7.3f  %s (%.0f %.0f) -> %s (%.0f %.0f)" $length $slack $start {*}$from $end {*}$to]
}

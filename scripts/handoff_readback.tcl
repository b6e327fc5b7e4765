set failed 0

proc check {item script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "FAIL $item: [lindex [split $message \n] 0]"
    set ::failed 1
    return 0
  }
  return 1
}

proc words {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

switch $::env(READBACK_STEP) {

  liberty {
    # LIBERTY VIEWS
    # Each file must give a library of its own name with the level's cell and its pins.
    foreach file [words READBACK_LIBS] {
      set library [file rootname [file tail $file]]
      set cell [regsub {_(slow|typ|fast)$} $library {}]
      if {[check "liberty $file" { read_liberty $file }]} {
        set pins [llength [get_lib_pins -quiet $library/$cell/*]]
        if {$pins == 0} {
          puts "FAIL liberty $file: no cell $cell with pins in library $library"
          set failed 1
        } else {
          puts "PASS liberty $file: $library/$cell, $pins pins"
        }
      }
    }
  }

  lef {
    # LEF ABSTRACTS
    read_lef -tech $::env(READBACK_TECH_LEF)
    foreach file [words READBACK_LEFS] {
      set cell [file rootname [file tail $file]]
      if {[check "lef $file" { read_lef -library $file }]} {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL" || [llength [$master getMTerms]] == 0 || [$master getWidth] == 0} {
          puts "FAIL lef $file: no macro $cell with pins and a size"
          set failed 1
        } else {
          set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
          puts [format "PASS lef %s: %s %.2f x %.2f um, %d pins" $file $cell \
            [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [llength [$master getMTerms]]]
        }
      }
    }
  }

  link {
    # NETLIST, CONSTRAINTS AND PARASITICS
    # An unknown cell must stop the link, not become a black box.
    set top $::env(READBACK_TOP)
    foreach file [words READBACK_LIBS] {
      check "liberty $file" { read_liberty $file }
    }
    foreach file [words READBACK_NETLISTS] {
      check "verilog $file" { read_verilog $file }
    }
    if {$failed} {
      puts "FAIL link $top: the libraries or netlists did not read"
      exit 1
    }
    if {![check "link $top" { set linked [link_design -no_black_boxes $top] }] || !$linked} {
      puts "FAIL link $top: unresolved cells or modules in [words READBACK_NETLISTS]"
      exit 1
    }
    puts "PASS link $top: [sta::network_leaf_instance_count] leaf instances from [words READBACK_NETLISTS]"

    foreach file [words READBACK_SDCS] {
      if {[check "sdc $file" { read_sdc $file }]} {
        puts "PASS sdc $file: [llength [all_clocks]] clocks"
      }
    }

    foreach file [words READBACK_SPEFS] {
      if {[check "spef $file" { set read [read_spef $file] }]} {
        if {$read eq "0"} {
          puts "FAIL spef $file: not read"
          set failed 1
        } else {
          puts "PASS spef $file"
        }
      }
    }
  }

  default {
    puts "FAIL readback: unknown step $::env(READBACK_STEP)"
    exit 1
  }
}

exit $failed

# Reads the layout named by CHECK_DEF with the kit's LEF views, for the layout checks

source [file join [file dirname [info script]] .. flow layout_plan.tcl]

proc load_layout {} {
  if {![info exists ::env(CHECK_DEF)] || $::env(CHECK_DEF) eq ""} {
    error "CHECK_DEF names no layout"
  }
  set def $::env(CHECK_DEF)
  if {![file readable $def]} {
    error "cannot read $def"
  }
  if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
    set platform $::env(PLATFORM_DIR)
  } elseif {[info exists ::env(FLOW_HOME)]} {
    set platform [file join $::env(FLOW_HOME) platforms asap7]
  } else {
    error "neither PLATFORM_DIR nor FLOW_HOME gives the kit"
  }

  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach flavor {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  read_lef [file join $platform lef fakeregfile_32x46.lef]
  read_def $def

  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    error "$def gave no design"
  }
  if {[llength [$block getInsts]] == 0} {
    error "$def holds no instances"
  }
  if {[llength [$block getRows]] == 0} {
    error "$def holds no rows"
  }
  return $block
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Runs a check's procedure, which returns its violations: exit 0 on a pass, 1 on a
# violation, 2 when it cannot judge
proc run_check {name procedure} {
  if {[catch {$procedure} violations]} {
    puts "FAIL $name: cannot check: $violations"
    exit 2
  }
  if {[llength $violations] > 0} {
    foreach violation [lrange $violations 0 49] {
      puts "  $violation"
    }
    if {[llength $violations] > 50} {
      puts "  and [expr {[llength $violations] - 50}] more"
    }
    puts "FAIL $name: [llength $violations] violations"
    exit 1
  }
  puts "PASS $name"
  exit 0
}

# Revision 1 on the routed layout of release 1.1
# The changed registers take their new fan-in cones from the synthesized netlist of the patched
# RTL (the patch that scripts/eco/cone_patch.py writes), the old cones' gates that lose their
# loads go, and the new cells are placed, repaired and routed around cells that stay put.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc

# Workload power pricing of the layout tool
if {[info exists ::env(LAYOUT_TOOL_HOOK)]} {
  source $::env(LAYOUT_TOOL_HOOK)
}
source $::env(ECO_PATCH)
set db [ord::get_db]
set block [ord::get_db_block]
set report $::env(REPORT)
set prefix $::env(ECO_PREFIX)
close [open $report w]

proc note {line} {
  set channel [open $::report a]
  puts $channel $line
  close $channel
  puts $line
}

# Parasitics and constraints as in the release's own repair stage
# ASAP7 has one set of extraction rules, so both corners read the same file.
proc read_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_FUNC)
  set_propagated_clock [all_clocks]
}

proc summary {title} {
  note $title
  foreach corner $::env(CORNERS) {
    note [format "  %-5s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

proc is_fill {inst} {
  return [expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}]
}

# Start cells, their masters, places and placement status
set start [dict create]
set start_fill [dict create]
foreach inst [$block getInsts] {
  set record [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[is_fill $inst]} {
    dict set start_fill [$inst getName] $record
  } else {
    dict set start [$inst getName] $record
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
note "start: [dict size $start] cells, [dict size $start_fill] fill cells, [dict size $start_nets] nets"

read_parasitics $::env(RESULTS_DIR)/6_start.spef
summary "release layout"

# Fill leaves while cells are added, and what the new cells don't cover returns
remove_fillers
global_route -start_incremental

# Nets of the patch
# A new net gets its own name. A net that a register, macro, clock gate or port drives is the
# layout's net on that pin, and a constant gets a tie cell of its own.
set patch_net [dict create]
set touched [dict create]
set ties {}
foreach entry $patch_nets {
  lassign $entry name kind object pin
  switch $kind {
    new {
      dict set patch_net $name [odb::dbNet_create $block $name]
    }
    leaf {
      set inst [$block findInst $object]
      if {$inst eq "NULL"} {
        error "patch net $name: no instance $object in the layout"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
      }
      dict set patch_net $name $net
      dict set touched [$net getName] 1
    }
    port {
      set bterm [$block findBTerm $object]
      if {$bterm eq "NULL"} {
        error "patch net $name: no port $object in the layout"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      dict set patch_net $name $net
      dict set touched [$net getName] 1
    }
    tie {
      set master [$db findMaster [expr {$object ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set tie [odb::dbInst_create $block $master ${name}_tie]
      set net [odb::dbNet_create $block $name]
      [$tie findITerm [expr {$object ? "H" : "L"}]] connect $net
      dict set patch_net $name $net
      lappend ties $tie
    }
    default {
      error "patch net $name: unknown kind $kind"
    }
  }
}

# Cells of the patch
set new_cells $ties
foreach entry $patch_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch cell $name: no master $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach entry $patch_pins {
  lassign $entry name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch cell $name has no pin $pin"
  }
  $iterm connect [dict get $patch_net $net_name]
}

# Changed registers onto their new cones
set old_nets {}
foreach entry $patch_ends {
  lassign $entry name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect [dict get $patch_net $net_name]
}
note "patch: [llength $new_cells] cells added, [llength $patch_ends] register inputs moved to new cones"

# Sweep of cells left without loads
# Registers, macros, clock gates and taps stay whatever they drive. A clock pin counts as a load
# like any other input, so the clock tree stays whole.
proc has_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] in {INPUT INOUT}} {
        return 1
      }
    }
  }
  return 0
}

set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|TIE)} [$master getName]]} {
      continue
    }
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr outputs
      }
    }
    if {$outputs == 0 || [has_loads $inst]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      } else {
        dict set touched [$net getName] 1
      }
    }
    set sweeping 1
  }
}
note "sweep: [llength $removed] cells without loads removed"

# Places of the new cells
# Each new cell starts at the mean of the registers that drive its cone or take its result and
# of the new cells placed so far, repeated so that the cells deep in a cone follow. Other
# loads of the registers' outputs are left out, since they pulled the cones far from their
# registers. Detailed placement then moves only the new cells, since every start cell is held.
set anchors [dict create]
foreach entry $patch_nets {
  if {[lindex $entry 1] eq "leaf"} {
    dict set anchors [lindex $entry 2] 1
  }
}
foreach entry $patch_ends {
  dict set anchors [lindex $entry 0] 1
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set placed [dict create]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        set peer_name [string map {\\ {}} [$peer getName]]
        if {[dict exists $placed $peer_name]} {
          lassign [dict get $placed $peer_name] x y
        } elseif {[dict exists $anchors $peer_name]} {
          lassign [$peer getLocation] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      dict set placed [$inst getName] [list $x $y]
    }
  }
}
foreach inst $new_cells {
  set location [expr {[dict exists $placed [$inst getName]] ? [dict get $placed [$inst getName]] : $centre}]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc hold_start_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name] && [lindex [dict get $::start $name] end] ne [$inst getPlacementStatus]} {
      $inst setPlacementStatus [lindex [dict get $::start $name] end]
    }
  }
}

# Placement of the new cells alone
# From those starting places the new cells are spread for short wires by the global placer,
# then legalized, with every start cell held where it is. Placed only by detailed placement,
# the cones of one counter landed in scattered gaps, and their wires did not route.
global_connect
hold_start_cells
global_placement -incremental -density $::env(ECO_DENSITY) -pad_left 1 -pad_right 1
set_placement_padding -instances $new_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $new_cells -left 0 -right 0
release_start_cells
check_placement

# A trial stops here with its database, to judge the placement before any routing
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placement"} {
  orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
  return
}

# Routing of the nets whose pins changed
# Nets around the new cells
# The wires that stay left the router no tracks for the new cells' pins in the crowded counter
# rows, so every signal net with a pin within 5 um of a new cell is routed again in its guides.
# Clock nets keep their wires.
proc mark_region {} {
  set tile 5000
  set tiles [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {$x / $tile}]
    set row [expr {$y / $tile}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        dict set tiles [expr {$column + $dx}],[expr {$row + $dy}] 1
      }
    }
  }
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $::touched [$net getName]]} {
      continue
    }
    set near 0
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      if {[dict exists $tiles [expr {$x / $tile}],[expr {$y / $tile}]]} {
        set near 1
      }
    }
    if {$near && !$clock} {
      dict set ::touched [$net getName] 1
      incr count
    }
  }
  note "nets near the new cells routed again: $count"
}

proc reroute {} {
  mark_region
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![dict exists $::start_nets $name] || [dict exists $::touched $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_rev1_drc.rpt -verbose 1
}
reroute

read_parasitics $::env(RESULTS_DIR)/6_eco.spef
summary "patched layout, before repair"

# Repair of the new cells
# Start cells and start nets are left as they are, so repair sizes and buffers only the new
# cones. Delay cells for hold are allowed here as in the release's own repair stage.
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# Drivers of wide nets
# Each counter's saturation select drives its 48 bits, and synthesis left nets of 13 to 26
# loads, and some that span the counter rows, on its smallest cells. Repair buffered such nets
# for slew, which adds cells beyond the new cones, so their drivers first take the strongest
# size of their cell and threshold voltage.
set strongest [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {![regexp {^(.+?)x\d+(?:p\d+)?f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> base flavor]} {
      continue
    }
    set key $base/$flavor
    if {![dict exists $strongest $key] || [$master getWidth] > [[dict get $strongest $key] getWidth]} {
      dict set strongest $key $master
    }
  }
}
set upsized 0
foreach inst $new_cells {
  if {![regexp {^(.+?)x\d+(?:p\d+)?f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base flavor]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads [llength [lsearch -all -exact [lmap load [$net getITerms] {$load getIoType}] INPUT]]
    set span [expr {([[$net getTermBBox] dx] + [[$net getTermBBox] dy]) / 1000.0}]
    set master [dict get $strongest $base/$flavor]
    if {($loads > 12 || $span > $::env(ECO_WIDE_SPAN)) && $master ne [$inst getMaster]} {
      replace_cell [get_cells [$inst getName]] [$master getName]
      incr upsized
    }
  }
}
note "drivers of over 12 loads or wide nets upsized: $upsized"

# The setup margin covers what the reroute behind the repair takes. Start cells are held during
# repair too, which otherwise moved six of them along late paths.
global_route -start_incremental
hold_start_cells
repair_design
repair_timing -setup -setup_margin 10 {*}$::env(ECO_SETUP_ARGS)
repair_timing -recover_power 100 -setup_margin 15 {*}$::env(ECO_SETUP_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(ECO_HOLD_ARGS)
detailed_placement
release_start_cells
check_placement
reroute

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Fill
# Start fill comes back under its own name wherever no new cell took its sites, and new fill
# closes the gaps that are left.
set covers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend covers [$box yMin] [list [$box xMin] [$box xMax]]
}
set displaced {}
dict for {name record} $start_fill {
  lassign $record master_name x y orient
  set fill [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $fill setOrient $orient
  $fill setLocation $x $y
  set box [$fill getBBox]
  set overlap 0
  if {[dict exists $covers [$box yMin]]} {
    foreach span [dict get $covers [$box yMin]] {
      if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    lappend displaced $name
    odb::dbInst_destroy $fill
    continue
  }
  $fill setPlacementStatus [lindex $record end]
}
filler_placement -prefix ${prefix}_FILLER_ $::env(FILL_CELLS)

# Fill that overlaps a cell after all
# Every row is scanned, and fill that overlaps another cell leaves. Start cells that repair had
# moved once took back four fill cells that the check above had kept.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set cleared 0
dict for {row cells} $rows {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    if {$previous ne "" && [lindex $cell 0] < [lindex $previous 1]} {
      set pair [list [lindex $previous 2] [lindex $cell 2]]
      set fill [lsearch -inline -glob [lmap inst $pair {expr {[is_fill $inst] ? $inst : ""}}] ?*]
      if {$fill ne ""} {
        note "fill [$fill getName] overlapped [join [lmap inst $pair {$inst getName}] { and }]"
        if {[dict exists $start_fill [$fill getName]]} {
          lappend displaced [$fill getName]
        }
        odb::dbInst_destroy $fill
        incr cleared
        if {$fill eq [lindex $previous 2]} {
          set previous $cell
        }
        continue
      }
    }
    if {$previous eq "" || [lindex $cell 1] > [lindex $previous 1]} {
      set previous $cell
    }
  }
}
note "fill cells over other cells removed: $cleared"
global_connect
check_placement -verbose

# Record of the change
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} {
    continue
  }
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] master_name x y
  if {[[$inst getMaster] getName] ne $master_name} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
note "cells added $added, removed [llength $removed], resized $resized, moved $moved"
note "fill displaced [llength $displaced], fill added [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] ${prefix}_FILLER_*]]"
set channel [open $::env(ECO_EXCEPT) w]
foreach name [lsort $removed] {
  puts $channel $name
}
close $channel

# Router rules on the whole layout
set drc_report $::env(REPORTS_DIR)/eco_rev1_check.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set text [read $channel]
close $channel
set violations [regexp -all -line {violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "$drc_report holds no violation that this script can read"
}
note "router violations: $violations"

read_parasitics $::env(RESULTS_DIR)/6_eco.spef
summary "revision 1 layout"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set misses [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
note "slew, capacitance and fanout misses: [join $misses { }]"
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

if {$violations > 0 || [tcl::mathop::+ {*}$misses] > 0} {
  error "revision 1 layout has $violations router violations and electrical misses $misses, listed in $report"
}

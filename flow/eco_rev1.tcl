# Revision 1 on the routed layout of release 1.1
# The changed registers take their new fan-in cones from the synthesized netlist of the patched
# RTL (the patch that scripts/eco/cone_patch.py writes), the old cones' gates that lose their
# loads go, registers that only the patched RTL has are added to the scan chains, and the new
# cells are placed, repaired and routed around cells that stay put.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc

# Workload power pricing of the layout tool
if {[info exists ::env(LAYOUT_TOOL_HOOK)]} {
  source $::env(LAYOUT_TOOL_HOOK)
}
source $::env(ECO_PATCH)
source [file join [file dirname [info script]] layout_plan.tcl]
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

# Start nets that keep their wires
# A start net with under ECO_KEEP_SLACK ps of setup slack at its driver, or with a pin within 10%
# of the slew limit, keeps its wires even near new cells, unless the patch changes its pins. Its
# driver is held as it is, so a longer route would lose slack or slew that nothing wins back.
set keep_wires [dict create]
set slew_limit [sta::max_slew_check_limit]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set critical 0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    set slew [get_property $pin slew_max]
    if {([$iterm isOutputSignal] && [string is double -strict $slack] && $slack < $::env(ECO_KEEP_SLACK)) ||
        ([string is double -strict $slew] && $slew > 0.9 * $slew_limit)} {
      set critical 1
      break
    }
  }
  if {$critical} {
    dict set keep_wires [$net getName] 1
  }
}
note "start nets that keep their wires near new cells: [dict size $keep_wires]"

# Fill leaves while cells are added, and what the new cells don't cover returns
remove_fillers
global_route -start_incremental

# New registers
# A new register is the scan twin of its synthesized master, as every flop of the layout is, and
# takes the clock and scan enable nets of the register that the patch names beside it. Both
# nets are routed again for the new pins, the clock net too.
set new_registers {}
foreach entry $patch_registers {
  lassign $entry name master_name neighbour_name
  set twin_name [scan_twin_name $master_name]
  set master [$db findMaster $twin_name]
  if {$twin_name eq "" || $master eq "NULL"} {
    error "new register $name: $master_name has no scan twin in the libraries"
  }
  set neighbour [$block findInst $neighbour_name]
  if {$neighbour eq "NULL"} {
    error "new register $name: no register $neighbour_name in the layout"
  }
  # The name is escaped as the netlist reader stores the names of the layout's registers
  set register [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "new register $name: $neighbour_name has no net on $pin"
    }
    [$register findITerm $pin] connect $net
  }
  lappend new_registers [list $register $neighbour]
}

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
foreach pair $new_registers {
  lappend new_cells [lindex $pair 0]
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

# Scan chains through the new registers
# A new register follows its neighbour in the neighbour's chain: the scan input or scan-out
# buffer that the neighbour's output drove moves to the new register's output.
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {([[$iterm getMTerm] getName] eq "SI" && [scan_is_scan_flop [[$inst getMaster] getName]]) ||
        [string match scan_out_buffer_* [$inst getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

foreach pair $new_registers {
  lassign $pair register neighbour
  set scan_net [[$neighbour findITerm QN] getNet]
  set successor [chain_loads $scan_net]
  if {[llength $successor] != 1} {
    error "[$neighbour getName] drives [llength $successor] scan chain loads, not one"
  }
  set output [[$register findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[slice_register_name [$register getName]]_scan"]
    [$register findITerm QN] connect $output
  }
  [$register findITerm SI] connect $scan_net
  set successor [lindex $successor 0]
  $successor disconnect
  $successor connect $output
  foreach net [list $scan_net $output [[$register findITerm CLK] getNet] [[$register findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
}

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
# registers. A new register starts as a new cell, from its cone and its neighbour in the chain.
# Detailed placement then moves only the new cells, since every start cell is held.
set anchors [dict create]
foreach entry $patch_nets {
  if {[lindex $entry 1] eq "leaf"} {
    dict set anchors [lindex $entry 2] 1
  }
}
foreach entry $patch_ends {
  dict set anchors [lindex $entry 0] 1
}
foreach pair $new_registers {
  dict unset anchors [string map {\\ {}} [[lindex $pair 0] getName]]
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
      dict set placed [string map {\\ {}} [$inst getName]] [list $x $y]
    }
  }
}
foreach inst $new_cells {
  set name [string map {\\ {}} [$inst getName]]
  set location [expr {[dict exists $placed $name] ? [dict get $placed $name] : $centre}]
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

# Drivers of wide new nets amid their loads
# The global placer leaves a driver anywhere in its loads' box, often at one end, and a net of
# over ECO_WIDE_LOADS loads along the counter rows then misses the slew limit behind the
# strongest size of its driver. Such a driver moves to the median place of its loads.
set centred 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > $::env(ECO_WIDE_LOADS)} {
      set middle [expr {[llength $xs] / 2}]
      $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
      incr centred
    }
  }
}
note "drivers of over $::env(ECO_WIDE_LOADS) loads moved amid their loads: $centred"

# New cells near the start nets that they load
# A start net's driver is held as it is, so nothing mends its slew once new loads lengthen it. A
# new cell on a start net therefore stays within ECO_START_REACH um of the net's start pins, and
# its own output, a new net that repair may size for, covers the distance instead.
set reach [expr {round($::env(ECO_START_REACH) * [$block getDbUnitsPerMicron])}]
set pulled 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set start_x $x
  set start_y $y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        ![dict exists $start_nets [$net getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      if {[dict exists $start [[$other getInst] getName]]} {
        lassign [[$other getInst] getLocation] other_x other_y
        lappend xs $other_x
        lappend ys $other_y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {min(max($x, [tcl::mathfunc::min {*}$xs] - $reach), [tcl::mathfunc::max {*}$xs] + $reach)}]
    set y [expr {min(max($y, [tcl::mathfunc::min {*}$ys] - $reach), [tcl::mathfunc::max {*}$ys] + $reach)}]
  }
  if {$x != $start_x || $y != $start_y} {
    $inst setLocation $x $y
    incr pulled
  }
}
note "new cells moved within $::env(ECO_START_REACH) um of the start nets that they load: $pulled"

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
# Clock nets keep their wires, but for the clock net of a new register.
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
    if {[$net getSigType] ne "SIGNAL" || [dict exists $::touched [$net getName]] ||
        [dict exists $::keep_wires [$net getName]]} {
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
# repair too, which otherwise moved six of them along late paths. Setup repair sizes and adds no
# buffers, since buffers for setup would be cells beyond the new cones.
global_route -start_incremental
hold_start_cells
repair_design
repair_timing -setup -setup_margin 10 -skip_buffering {*}$::env(ECO_SETUP_ARGS)
repair_timing -recover_power 100 -setup_margin 15 -skip_buffering {*}$::env(ECO_SETUP_ARGS)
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

# Chain of each new register, traced from the scan inputs through repeaters
proc chain_next {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chains [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set members {}
  set net [$scan_in getNet]
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      error "scan chain $chain forks or stops after [llength $members] flops"
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        error "scan chain $chain ends on [$next getName]"
      }
      break
    }
    lappend members [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  dict set chains $chain $members
}
set channel [open $::env(ECO_NEW_REGISTERS) w]
foreach pair $new_registers {
  lassign $pair register neighbour
  set name [string map {\\ {}} [$register getName]]
  set domain [clock_root_port [$register findITerm CLK]]
  set place "no chain"
  dict for {chain members} $chains {
    set position [lsearch -exact $members [$register getName]]
    if {$position >= 0} {
      if {($chain < 16) != ($domain eq "clk")} {
        error "new register $name on $domain went into chain $chain"
      }
      set place "chain $chain, flop [expr {$position + 1}] of [llength $members], after [string map {\\ {}} [lindex $members $position-1]]"
    }
  }
  if {$place eq "no chain"} {
    error "new register $name is in no scan chain"
  }
  lassign [$register getLocation] x y
  note [format "new register %s: %s at (%.3f, %.3f) um, clock net %s from %s, %s" $name \
    [[$register getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [[[$register findITerm CLK] getNet] getName] $domain $place]
  puts $channel $name
}
close $channel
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

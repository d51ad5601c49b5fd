# Gcells over the adjusted capacity, drawn on the layout's fixed flops and macros

# Markers are drawn only by the GUI, so an error must end the session here or it waits for input.
if {[catch {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_32x46.lef
  read_def $::env(PICTURE_DEF)
  set block [ord::get_db_block]

  # Congestion report as markers
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(CONGESTION_REPORT)]
  if {[$category getMarkerCount] == 0} {
    error "no gcell in $::env(CONGESTION_REPORT)"
  }
  gui::select_marker_category $category

  # Fixed flops by column group
  set groups {{u_regfile.*} 0 {*rr_operand*} 1 {*ex1_* *ex2_*} 2 {*result_data* u_load.*} 3}
  foreach inst [$block getInsts] {
    # read_def gives the DEF's FIXED as FIRM
    if {[$inst getPlacementStatus] ni {FIXED FIRM}} {
      continue
    }
    set name [$inst getName]
    foreach {patterns color} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          gui::highlight_inst $name $color
        }
      }
    }
  }

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  set die [$block getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} message]} {
  puts "FAIL congestion picture: $message"
  exit 1
}
exit

# Every mode of the partition in one session, each at the flow's corners, so that repair sees setup and
# hold of all of them. TIMING_MODES lists mode:constraints pairs, the flow's own mode first, which keeps the
# corners that the flow defined. A third field names the one corner of a mode whose constraints depend on
# the corner; they read it from TIMING_ROLE. A mode gets its scenes before its constraints are read,
# because at_mean_arrival measures the tree in the mode's own scenes and gives no reference pin without them.
proc read_timing_modes { } {
  set ::clock_tree_built 1
  set first ""
  foreach entry $::env(TIMING_MODES) {
    lassign [split $entry :] mode sdc corner
    set_mode $mode
    if { $first eq "" } {
      set first $mode
    } else {
      set corners [expr { $corner eq "" ? $::env(CORNERS) : $corner }]
      foreach scene_corner $corners {
        define_scene ${mode}_$scene_corner -mode $mode -liberty $::env([string toupper $scene_corner]_LIB_FILES)
      }
    }
    if { $corner ne "" } {
      set ::env(TIMING_ROLE) $corner
    }
    read_sdc $sdc
    unset -nocomplain ::env(TIMING_ROLE)
  }
  set_mode $first
  puts "Timing modes: [join [lmap scene [sta::scenes] { $scene name }] {, }]"
}

# Worst setup and hold slack of each scene
proc report_scene_slack { } {
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    foreach { side label } { max setup min hold } {
      set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
      set worst none
      foreach path $paths {
        set slack [get_property $path slack]
        if { $worst eq "none" || $slack < $worst } {
          set worst $slack
        }
      }
      puts [format "Scene %s: worst %s slack %s ps" $scene $label \
        [expr { $worst eq "none" ? "none" : [format %.1f $worst] }]]
    }
  }
}

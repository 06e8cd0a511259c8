# fast twins of the slow libraries that setup.tcl read (_FF_ for the kit, .fast.lib for a
# partition view); a macro with a typical view alone serves both
proc fast_libraries {slow_libs} {
  # the second library of a cell gives only its delays, as intended here
  suppress_message STA 9719
  suppress_message STA 1122
  set fast_libs {}
  foreach lib $slow_libs {
    set fast [file dirname $lib]/[string map {_SS_ _FF_ .slow.lib .fast.lib} [file tail $lib]]
    if {$fast ne $lib} {
      read_liberty $fast
    }
    lappend fast_libs $fast
  }
  return $fast_libs
}

# modes {name sdc ...}: the first is timed at the slow and the fast corner, the others at
# the fast corner alone, where their hold binds
proc define_timing {slow_libs modes} {
  set ::fast_libs [fast_libraries $slow_libs]
  set ::slow_libs $slow_libs
  set ::timing_scenes {}
  foreach {mode sdc} $modes {
    add_timing_mode $mode $sdc
  }
  set_mode [lindex $modes 0]
}

proc add_timing_mode {mode sdc} {
  set first [expr {[llength $::timing_scenes] == 0}]
  set_mode $mode
  read_sdc $sdc
  if {$first} {
    define_scene slow -mode $mode -liberty $::slow_libs
    define_scene fast -mode $mode -liberty $::fast_libs
    lappend ::timing_scenes slow fast
  } else {
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    lappend ::timing_scenes ${mode}_fast
  }
}

proc reread_constraints {modes} {
  foreach {mode sdc} $modes {
    set_mode $mode
    read_sdc $sdc
  }
  set_mode [lindex $modes 0]
}

# functional constraints and their shift mode twin
proc level_modes {sdc} {
  return [list func $sdc shift [string map {.func.sdc .shift.sdc} $sdc]]
}

# worst setup and hold slack of each scene, in ps
proc scene_slacks {{scenes ""}} {
  if {$scenes eq ""} {
    set scenes $::timing_scenes
  }
  set figures {}
  foreach scene $scenes {
    foreach check {max min} {
      set path [lindex [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      lappend figures "$scene [expr {$check eq "max" ? "setup" : "hold"}] $slack"
    }
  }
  return [join $figures {, }]
}

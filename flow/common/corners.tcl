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

# one corner a session for a block's views, since with several loaded every view gets
# the slow clock-to-output; the constraints are written again without the driving cell,
# which the model would otherwise count into every arc, and their path is returned
proc open_view_corner {corner views} {
  read_db $::build/final.odb
  set corner_libs {}
  foreach lib $::lib_files {
    set name [string map [list _SS_ [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]] [file tail $lib]]
    if {$name ne [file tail $lib]} {
      read_liberty [file dirname $lib]/$name
    }
    lappend corner_libs [file dirname $lib]/$name
  }
  suppress_message STA 9719
  suppress_message STA 1122
  define_scene $corner -mode default -liberty $corner_libs

  set view_sdc $views/$::design.views.sdc
  set input [open $::sdc]
  set output [open $view_sdc w]
  while {[gets $input line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  return $view_sdc
}

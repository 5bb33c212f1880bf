proc need {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# the kit's cells at one corner, the SRAMs' typical view and, at the top, the slice's view
proc read_corner {corner work {slice_lib ""}} {
  file mkdir $work
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  suppress_msg 1212
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty [need $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz]
    }

    # The clock gates' clock arcs carry the condition (ENA) + (!ENA * SE), under which the timer
    # stops the clock at the gates in shift mode. Sign-off reads the sequential cells without it,
    # and so do these sessions, from a run-time copy.
    set file [open [need $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]]
    set text [read $file]
    close $file
    set copy $work/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set file [open $copy w]
    puts -nonewline $file [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
    close $file
    read_liberty $copy
  }
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty [need $nldm/$macro.lib]
  }
  if {$slice_lib ne ""} {
    read_liberty [need $slice_lib]
  }
}

# sign-off times recovery, removal and clock gating checks besides setup and hold
proc timing_checks {} {
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

proc picoseconds {value} {
  if {![string is double -strict $value] || abs($value) > 1e29} {
    return INF
  }
  format %.3f [expr {[sta::time_ui_sta $value] * 1e12}]
}

# worst setup and hold slack through each port, and the least slack of the paths that the timer
# gives each endpoint and that start or end at the port, as sign-off lists them
# A port held by case analysis starts no path, though the timer still gives its pin a slack, and
# the slack at a clock port is that of the paths its clock launches.
proc write_port_slacks {path} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }

  set by_endpoint {}
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
      set slack [get_property $end slack]
      foreach pin [list [get_property $end endpoint] [get_property $end startpoint]] {
        if {![$pin is_top_level_port]} {
          continue
        }
        set key [get_full_name $pin],$side
        if {![dict exists $by_endpoint $key] || $slack < [dict get $by_endpoint $key]} {
          dict set by_endpoint $key $slack
        }
      }
    }
  }

  set rows {}
  foreach port [get_ports -filter "direction == input || direction == output || direction == bidirect" *] {
    set name [get_full_name $port]
    if {$name in $sources} {
      set slacks {clock clock}
    } elseif {[sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} {
      set slacks {constant constant}
    } else {
      set slacks [list [picoseconds [get_property $port slack_max]] [picoseconds [get_property $port slack_min]]]
    }
    foreach side {max min} {
      lappend slacks [expr {[dict exists $by_endpoint $name,$side] ? [picoseconds [dict get $by_endpoint $name,$side]] : "-"}]
    }
    lappend rows [list $name [get_property $port direction] {*}$slacks]
  }
  if {![llength $rows]} {
    error "no port to report"
  }
  set file [open $path w]
  puts $file "port\tdirection\tsetup_ps\thold_ps\tendpoint_setup_ps\tendpoint_hold_ps"
  foreach row [lsort -index 0 $rows] {
    puts $file [join $row \t]
  }
  close $file
  puts "[llength $rows] ports written to $path"
}

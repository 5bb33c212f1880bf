namespace eval port_timing {
  variable out

  proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
  }

  proc port_pin {name} {
    sta::get_port_pin [get_ports $name]
  }

  proc pin_slew {pin rf {side max}} {
    set vertex [lindex [$pin vertices] 0]
    ps [sta::Vertex_slew $vertex $rf $side]
  }

  # from the port ahead of its driver, in the cycle of the launching edge
  proc path_delay {end} {
    set path [$end path]
    set start [$path start_path]
    list [expr {[$path arrival] - [$start arrival]}] [get_full_name [$start pin]]
  }

  proc clock_delay {end} {
    set clock [$end target_clk_path]
    if {$clock eq "NULL"} {
      return 0.0
    }
    $end target_clk_delay
  }

  proc edge_name {end} {
    set edge [$end target_clk_edge]
    list [get_name [$edge clock]] [expr {[$edge transition] eq "^" || [$edge transition] eq "rise" ? "rise" : "fall"}]
  }

  variable kinds {}

  proc record {args} {
    variable out
    variable kinds
    if {![llength $kinds] || [lindex $args 1] in $kinds} {
      puts $out [join $args "\t"]
    }
  }

  # setup, hold, recovery and removal at the pin, as the worst over its endpoints
  proc inputs {ports} {
    foreach name $ports {
      set pin [port_pin $name]
      foreach rf {rise fall} {
        set worst [dict create]
        set ends [find_timing_paths -${rf}_from [get_ports $name] -path_delay min_max \
          -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
          if {[$end is_unconstrained]} continue
          lassign [path_delay $end] data start
          if {[$end is_output_delay]} {
            if {[$end min_max] ne "max" && [$end min_max] ne "min"} continue
            set kind [expr {[$end min_max] eq "max" ? "through_late" : "through_early"}]
            set key [list $kind [get_full_name [$end pin]]]
            set value $data
            set clock 0.0
            set related [list - -]
          } elseif {[$end is_check]} {
            set role [$end check_role]
            set clock [clock_delay $end]
            set margin [$end margin]
            if {[$end min_max] eq "max"} {
              set value [expr {$data - $clock + $margin}]
            } else {
              set value [expr {$clock - $data + $margin}]
            }
            set related [edge_name $end]
            set key [list $role [lindex $related 1]]
          } else {
            set key [list other [$end min_max]]
            set value $data
            set clock 0.0
            set related [list - -]
          }
          set earliest [expr {[lindex $key 0] eq "through_early"}]
          if {![dict exists $worst $key] || ($earliest ? [lindex [dict get $worst $key] 0] > $value
                                                        : [lindex [dict get $worst $key] 0] < $value)} {
            dict set worst $key [list $value $data $clock {*}$related]
          }
        }
        dict for {key item} $worst {
          lassign $key kind detail
          lassign $item value data clock clock_name clock_edge
          record $name $kind $rf [ps $value] [ps $data] [ps $clock] $clock_name $clock_edge $detail [pin_slew $pin $rf]
        }
      }
    }
  }

  # latest and earliest arrival at the pin after a clock edge at its source
  proc outputs {ports {detail ""}} {
    foreach name $ports {
      set pin [port_pin $name]
      foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_to [get_ports $name] -path_delay min_max \
          -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
          if {[$end is_unconstrained] || ![$end is_output_delay]} continue
          set path [$end path]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
            error "port_timing: no launching clock in the tag of the path to $name"
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set data [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          set start [expr {$detail eq "" ? [get_full_name [[$path start_path] pin]] : $detail}]
          set kind [expr {[$end min_max] eq "max" ? "clock_late" : "clock_early"}]
          record $name $kind $rf [ps $data] [ps $data] 0.000 $clock $edge $start [pin_slew $pin $rf]
        }
      }
    }
  }

  # the clock's arrival at each pin that the clock port drives, the driver's delay included; in the
  # netlist these are the tree's first cells, in a view the model's own clock pin. An ideal clock
  # arrives at its edge.
  proc clock_drive {name clock} {
    if {![$clock is_propagated]} {
      foreach rf {rise fall} {
        record $name drive $rf 0.000 0.000 0.000 - - ideal 0.000
      }
      return
    }
    foreach load [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set vertex [lindex [$load vertices] 0]
      foreach rf {rise fall} {
        set times {}
        foreach side {max min} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
          if {$path eq "NULL"} {
            error "port_timing: no arrival of $name at [get_full_name $load]"
          }
          lappend times [expr {[$path arrival] - [$clock time $rf]}]
        }
        record $name drive $rf [ps [lindex $times 0]] [ps [lindex $times 1]] 0.000 - - [get_full_name $load] 0.000
      }
    }
  }

  # the data's arrival at each pin that an input port drives, its driver's delay included, from the
  # clock's rising edge at which its input delay starts; in the netlist these are the port net's
  # loads, in a view the model's own pin. A load without an arrival (a constant net) is recorded
  # as nan, and the comparison fails on it where the port has a check.
  proc data_drive {names clock} {
    set edge [$clock time rise]
    foreach name $names {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        error "port_timing: no net $name at its port"
      }
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set vertex [lindex [$load vertices] 0]
        foreach rf {rise fall} {
          set times {}
          foreach side {max min} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
            if {$path eq "NULL"} {
              lappend times nan
            } else {
              lappend times [ps [expr {[$path arrival] - $edge}]]
            }
          }
          record $name drive $rf [lindex $times 0] [lindex $times 1] 0.000 - - [get_full_name $load] 0.000
        }
      }
    }
  }

  proc begin {file {access w}} {
    variable out
    set out [open $file $access]
    if {$access eq "w"} {
      puts $out [join {port kind rf value data clock clock_name clock_edge detail slew} "\t"]
    }
  }

  proc end {} {
    variable out
    close $out
  }
}

# The clock gates' clock arcs carry the condition (ENA) + (!ENA * SE), under which the timer stops
# the clock at the gates in shift mode. Sign-off reads the sequential cells without it, and so do
# these sessions, from a run-time copy of their own, since sessions run side by side in one folder.
proc read_sequential_cells {nldm vt corner work} {
  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set file [open $nldm/$name]
  set text [read $file]
  close $file
  set copy $work/[pid]_$name
  set file [open $copy w]
  puts -nonewline $file [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
  close $file
  read_liberty $copy
}

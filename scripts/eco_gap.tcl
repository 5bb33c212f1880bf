source flow/scripts/checks.tcl
set role $::env(GAP_ROLE)
set out $::env(GAP_OUT)

proc need {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

if {[catch {

if {$role eq "timing"} {
  set corner $::env(GAP_CORNER)
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty [need $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz]
    }
    read_liberty [need $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  foreach file $::env(GAP_LIBERTY) {
    read_liberty [need $file]
  }
}

read_db [need $::env(GAP_DB)]
set block [ord::get_db_block]

# connectivity
if {$role eq "pins"} {
  set file [open $out w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        puts $file "[$inst getName]/[[$iterm getMTerm] getName] [$net getName] $master"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      puts $file "[$bterm getName] [$net getName] port"
    }
  }
  close $file
  puts "eco gap: pins of [llength [$block getNets]] nets written"
  exit
}

# wires and vias of the listed nets, found by their names without escapes
# Segments are counted as the points of each path after its first, vias as the via codes.
if {$role eq "wires"} {
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [string map {\\ {}} [$net getName]] $net
  }
  set source [open [need $::env(GAP_NETS)]]
  set names [split [string trim [read $source]] "\n"]
  close $source
  set file [open $out w]
  set decoder [odb::dbWireDecoder]
  foreach name $names {
    set key [string map {\\ {}} $name]
    if {![dict exists $nets $key]} {
      puts $file "$key absent"
      continue
    }
    set wire [[dict get $nets $key] getWire]
    if {$wire eq "NULL"} {
      puts $file "$key unrouted"
      continue
    }
    set segments 0
    set vias 0
    $decoder begin $wire
    while {1} {
      set code [$decoder next]
      if {$code == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        incr segments -1
      } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        incr segments
      } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        incr vias
      }
    }
    puts $file "$key routed $segments $vias"
  }
  close $file
  puts "eco gap: wires of [llength $names] nets written"
  exit
}

# timing in one view
set view $::env(GAP_VIEW)
read_spef [need $::env(GAP_SPEF)]
set ::clock_tree_built 1
read_constraints [need $::env(GAP_SDC)]
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "unparsed annotation report"
}

set worst [sta::worst_slack_cmd min]
set total [sta::total_negative_slack_cmd min]
puts "eco gap: view $view worst hold [ps $worst] ps, total negative [ps $total] ps"

proc find_object {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  if {$found eq ""} {
    error "no pin or port $name"
  }
  return $found
}

# {from rise_or_fall {data pins}}: the launch clock pin (or the input port) and the data pins
proc path_key {path_end} {
  set path [$path_end path]
  set names [lreverse [lmap pin [$path pins] {get_full_name $pin}]]
  set start [get_full_name [[$path start_path] pin]]
  set index [lsearch -exact $names $start]
  if {$index < 0} {
    error "start $start not on its own path"
  }
  set from [lindex $names [expr {max(0, $index - 1)}]]
  set edge [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]
  return [list $from $edge [lrange $names $index end]]
}

proc retime {key} {
  lassign $key from edge data
  set through {}
  foreach name [lrange $data 0 end-1] {
    lappend through -through [find_object $name]
  }
  return [lindex [find_timing_paths -path_delay min -from [find_object $from] {*}$through \
                    -${edge}_to [find_object [lindex $data end]]] 0]
}

# The report's own JSON carries the arrival at every pin; backslashes in names are doubled for the
# parser.
set report_options {-format json -fields {cap slew net fanout}}
sta::parse_report_path_options report_checks report_options full 0
proc record {index key path_end endpoint_slack} {
  sta::redirect_string_begin
  sta::report_path_ends [list $path_end]
  set text [string map {\\ \\\\} [sta::redirect_string_end]]
  set exact [format {"slack_ps": %s, "arrival_ps": %s, "required_ps": %s, "margin_ps": %s} \
    [ps [$path_end slack]] [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]] [ps [$path_end margin]]]
  lassign $key from edge
  return [format {{"index": %d, "from": "%s", "edge": "%s", "endpoint_slack_ps": %s, %s, "report": %s}} \
    $index [string map {\\ \\\\} $from] $edge [ps $endpoint_slack] $exact $text]
}

set records {}
set count $::env(GAP_COUNT)
if {$::env(GAP_PATHS) eq ""} {
  set ends [lrange [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] \
              0 [expr {$count - 1}]]
  set keys [lmap path_end $ends {path_key $path_end}]
  set file [open $out.paths w]
  foreach key $keys {
    puts $file $key
  }
  close $file
  set index 0
  foreach path_end $ends key $keys {
    lappend records [record $index $key $path_end [$path_end slack]]
    incr index
  }
} else {
  set source [open [need $::env(GAP_PATHS)]]
  set keys [split [string trim [read $source]] "\n"]
  close $source
  set index 0
  set missing 0
  foreach key $keys {
    set endpoint [find_object [lindex $key 2 end]]
    # a search deletes the path ends of the one before, so the endpoint's slack is read first
    set own [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
    set own_slack [expr {$own eq "" ? "" : [$own slack]}]
    set path_end [retime $key]
    if {$path_end eq "" || $own_slack eq ""} {
      lappend records [format {{"index": %d, "missing": true}} $index]
      incr missing
    } else {
      lappend records [record $index $key $path_end $own_slack]
    }
    incr index
  }
  puts "eco gap: [llength $keys] paths timed again, $missing not found"
}

# worst input-port paths
set inputs {}
foreach path_end [lrange [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 5 \
                           -endpoint_path_count 1 -sort_by_slack] 0 4] {
  set clock [get_property $path_end startpoint_clock]
  lappend inputs [format {{"from": "%s", "to": "%s", "clock": "%s", "slack_ps": %s}} \
    [string map {\\ \\\\} [get_full_name [[[$path_end path] start_path] pin]]] \
    [string map {\\ \\\\} [get_full_name [$path_end pin]]] [expr {$clock eq "" ? "" : [get_name $clock]}] \
    [ps [$path_end slack]]]
}

set file [open $out.json w]
puts $file "\{"
puts $file [format {"view": "%s", "corner": "%s", "sdc": "%s", "spef": "%s", "worst_hold_ps": %s, "tns_hold_ps": %s, "unannotated_drivers": %d,} \
  $view $corner $::env(GAP_SDC) $::env(GAP_SPEF) [ps $worst] [ps $total] $unannotated]
puts $file "\"inputs\": \[[join $inputs ",\n"]\],"
puts $file "\"paths\": \[[join $records ",\n"]\]\}"
close $file
puts "eco gap: view $view written to $out.json"

} message]} {
  puts "FAIL eco gap/$role: $message"
  exit 1
}

# worst in-tile delay of each interface of the top at SS, functional mode, on the final layout's
# extraction: for inputs the delay from the pin to the capturing register, for outputs from the
# mean clock arrival, to which the SDC refers the port delays, through the launching register to
# the pin; the budget is what the port delay leaves of the cycle
#
#   INTERFACE_DB    final database      INTERFACE_SPEF  its SPEF
#   TILE_SLICE_VIEWS  the slice's hand-off views
source flow/scripts/checks.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $::env(TILE_SLICE_VIEWS)/nae_slice_SS.lib
read_db $::env(INTERFACE_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(INTERFACE_SPEF)] 1]
read_spef $::env(INTERFACE_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_constraints constraints/nae_tile.sdc

set interfaces {
  "edge stream" {edge_*}
  "AXI4 read" {m_axi_*}
  "result stream" {res_*}
  "pass-through" {pt_in_* pt_out_*}
  "AXI4-Lite" {s_axil_*}
}
puts [format "%-14s %-9s %-28s %-44s %9s %9s %9s" interface direction pin cell in-tile_ps budget_ps slack_ps]
dict for {name patterns} $interfaces {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {[llength $ports] == 0} {
      continue
    }
    sta::redirect_string_begin
    if {$direction eq "input"} {
      report_checks -from $ports -path_delay max -group_path_count 1 -digits 1
    } else {
      report_checks -to $ports -path_delay max -group_path_count 1 -digits 1
    }
    set text [sta::redirect_string_end]
    if {![regexp -line {^Startpoint: (\S+)} $text -> start] || ![regexp -line {^Endpoint: (\S+)} $text -> end]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $text -> arrival]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+data required time} $text -> required]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
      error "no timed path at the $direction pins of the $name interface:\n$text"
    }
    if {$direction eq "input"} {
      if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^] input external delay} $text -> delay external]} {
        error "no external delay on the path from $start:\n$text"
      }
      set pin $start
      set register $end
      set in_tile [expr {$arrival - $external}]
      set budget [expr {$required - $external}]
    } else {
      if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+output external delay} $text -> delay external]} {
        error "no external delay on the path to $end:\n$text"
      }
      # against the mean clock arrival, to which the SDC refers the output delay
      set edges [regexp -all -inline -line {^\s*(?:-?[0-9.]+\s+)?(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
      set capture [lindex $edges end]
      set mean_latency [expr {$required - $capture - $delay}]
      set pin $end
      set register $start
      set in_tile [expr {$arrival - $mean_latency}]
      set budget [expr {$required - $mean_latency}]
    }
    puts [format "%-14s %-9s %-28s %-44s %9.1f %9.1f %9.1f" [string map {" " _} $name] $direction $pin $register \
      $in_tile $budget $slack]
  }
}

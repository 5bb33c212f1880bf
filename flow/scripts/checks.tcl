proc read_constraints {file} {
  utl::redirectStringBegin
  read_sdc $file
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) STA-} $messages]} {
    error "$file does not read cleanly"
  }
}

proc unconstrained_endpoints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "unconstrained endpoints"
  }
}

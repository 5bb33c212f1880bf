source flow/scripts/kit.tcl
source flow/plan.tcl

set build $::env(BUILD)

# the fakeram macros have only a typical view, which serves both corners under a wider derate;
# OpenSTA keeps one library of a name, so the fast corner reads a renamed run-time copy
file mkdir $build/views
foreach macro {fakeram_256x128 fakeram_256x64} {
  set file [open $nldm/$macro.lib]
  set text [read $file]
  close $file
  regsub {library\s*\(\s*\w+\s*\)} $text "library(${macro}_fast)" text
  set file [open $build/views/${macro}_fast.lib w]
  puts -nonewline $file $text
  close $file
  read_liberty -corner slow $nldm/$macro.lib
  read_liberty -corner fast $build/views/${macro}_fast.lib
}

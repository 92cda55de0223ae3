# Hand-off session setup

set level $::env(LEVEL)
set handoff_dir $::env(HANDOFF_DIR)

source flow/platform.tcl
source flow/$level/config.tcl

# Liberty of one corner: cells, memories and, at the top, the partitions'
# hand-off views of the same revision
proc corner_views {corner} {
  global macro_libs partitions handoff_dir
  set views [concat [corner_libs $corner] $macro_libs]
  foreach partition $partitions {
    lappend views [file dirname $handoff_dir]/$partition/${partition}_$corner.lib
  }
  return $views
}

# copy a sequential Liberty without the SE condition of its clock gates
# Each ICG has an unconditional CLK to GCLK arc, the only one with a rising
# edge, and a falling arc on (ENA) + (!ENA * SE). OpenSTA drops the
# unconditional arc once that condition holds, and in shift mode SE is 1, so
# every register behind a gate would see only the falling clock edge and go
# untimed. The condition is removed, as sign-off does with the kit's Liberty.
proc clear_gate_condition {source target} {
  set stream [open $source]
  set lines [split [read $stream] \n]
  close $stream

  set cell ""
  set gates {}
  set cleared {}
  set depth 0
  set pin_depth 0
  set timing_depth 0
  set kept [list "/* Copy of $source written by flow/scripts/handoff_setup.tcl," \
    "   with the SE condition of each clock gate's CLK to GCLK arc removed */"]
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
    }
    if {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
      lappend gates $cell
    }
    if {[regexp {^\s*pin\s*\(\s*"?GCLK"?\s*\)} $line]} {
      set pin_depth [expr {$depth + 1}]
    }
    if {$pin_depth && [regexp {^\s*timing\s*\(\s*\)} $line]} {
      set timing_depth [expr {$depth + 1}]
    }
    if {$timing_depth && $cell in $gates
        && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} $line]} {
      lappend cleared $cell
      continue
    }
    lappend kept $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$timing_depth && $depth < $timing_depth} {
      set timing_depth 0
    }
    if {$pin_depth && $depth < $pin_depth} {
      set pin_depth 0
    }
  }

  # every gate must lose exactly one condition
  if {![llength $gates] || [lsort $cleared] ne [lsort -unique $gates]} {
    error "$source: [llength $gates] clock gates, [llength $cleared] SE conditions cleared"
  }
  set stream [open $target.new w]
  puts -nonewline $stream [join $kept \n]
  close $stream
  file rename -force $target.new $target
  return [llength $cleared]
}

# Liberty of one corner for timing the constraints
# The kit's sequential libraries are replaced by copies without the clock
# gates' SE condition, written into the revision's own folder.
proc constraint_views {corner} {
  global handoff_dir
  set folder [file dirname $handoff_dir]/kit_liberty
  file mkdir $folder
  set views {}
  foreach view [corner_views $corner] {
    if {[string match *_SEQ_* [file tail $view]]} {
      set copy $folder/[file tail $view]
      set count [clear_gate_condition $view $copy]
      puts "Cleared the SE condition of $count clock gates in $copy"
      set view $copy
    }
    lappend views $view
  }
  return $views
}

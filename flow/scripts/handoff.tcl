# Hand-off views of one level

source flow/scripts/handoff_setup.tcl
set started [clock seconds]
set database [file normalize $::env(HANDOFF_DB)]
set parasitics [file normalize $::env(HANDOFF_SPEF)]
set layout [file rootname $database].gds
set views_dir [file dirname $database]/views
set revision [file tail [file dirname $handoff_dir]]
set is_top [expr {[llength $partitions] > 0}]
set corners {SS TT FF}
set modes {func shift}
set threads 2
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

foreach file [list $database $parasitics $layout] {
  if {![file isfile $file]} {
    error "The hand-off of $level needs $file"
  }
}

# clear what an earlier hand-off of this level left
file mkdir $handoff_dir
foreach file [glob -nocomplain -directory $handoff_dir ${level}* README.rst] {
  file delete $file
}

# copy the stream and the parasitics
puts "Copying $layout"
file copy $layout $handoff_dir/$level.gds
puts "Copying $parasitics"
file copy $parasitics $handoff_dir/$level.spef

puts "Reading $database"
read_db $database
puts "Writing $handoff_dir/$level.v"
write_verilog $handoff_dir/$level.v

# copy a partition's abstract and timing views
# The views stage wrote them from this database and parasitics, which its
# input record lists by hash. They are the views that the top was built and
# signed off with, input slew limits included, so they are copied rather than
# written again.
if {!$is_top} {
  set record $views_dir/$level.lef.sha256
  if {![file isfile $record]} {
    error "$views_dir has no input record, so its views can't be traced to $database"
  }
  set stream [open $record]
  set listed [lmap line [split [read $stream] \n] {lindex $line 0}]
  close $stream
  foreach file [list $database $parasitics] {
    if {[lindex [exec sha256sum $file] 0] ni $listed} {
      error "The views in $views_dir were not written from $file: write them from it first"
    }
  }
  set views_script_current [expr {[lindex [exec sha256sum flow/scripts/write_views.tcl] 0] in $listed}]
  foreach view [concat $level.lef [lmap corner $corners {format %s_%s.lib $level $corner}]] {
    puts "Copying $views_dir/$view"
    file copy $views_dir/$view $handoff_dir/$view
  }
}

# find the partitions whose hand-off stream the top's stream does not hold
# The top's stream merged the partitions' streams that its input record
# lists by hash. Revision B hands off revision A's top with a new group, so
# its stream still holds revision A's group.
set stale_streams {}
if {$is_top} {
  set record [file rootname $database].odb.sha256
  if {![file isfile $record]} {
    error "$database has no input record, so its stream can't be traced to the partitions' streams"
  }
  set stream [open $record]
  set listed [lmap line [split [read $stream] \n] {lindex $line 0}]
  close $stream
  foreach partition $partitions {
    set partition_stream [file dirname $handoff_dir]/$partition/$partition.gds
    if {![file isfile $partition_stream]} {
      error "The hand-off of $level needs $partition_stream: hand off $partition first"
    }
    if {[lindex [exec sha256sum $partition_stream] 0] ni $listed} {
      puts "Note: $layout was not merged with $partition_stream"
      lappend stale_streams $partition
    }
  }
}

# write the top's abstract and a session of its own for each corner's view
# With several corners loaded, every view would get the slow corner's
# clock-to-output.
if {$is_top} {
  puts "Writing $handoff_dir/$level.lef"
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
  foreach corner $corners {
    puts "Starting the $corner timing view session"
    set ::env(CORNER) $corner
    exec openroad -threads $threads -no_init -exit flow/scripts/handoff_liberty.tcl >@ stdout 2>@ stderr
  }
}

# run a check, keeping its PASS and FAIL lines for the README
proc run_check {name args} {
  set failed [catch {exec {*}$args 2>@1} output]
  puts $output
  set lines [regexp -all -inline -line {^\s*(?:PASS|FAIL)\M.*$} $output]
  if {$failed && ![regexp {FAIL} $lines]} {
    lappend lines "FAIL: [lindex [split $output \n] end]"
  }
  return [list $name [expr {$failed ? "FAIL" : "PASS"}] [lmap line $lines {string trim $line}]]
}

# write, check and read back each mode's constraints
# A check that misses is recorded, and fails the hand-off once the README
# is written.
set checks {}
foreach mode $modes {
  puts "Starting the $mode constraints session"
  set ::env(HANDOFF_MODE) $mode
  exec openroad -threads $threads -no_init -exit flow/scripts/handoff_sdc.tcl >@ stdout 2>@ stderr
  lappend checks [run_check "$mode constraints, text" \
    tclsh flow/scripts/handoff_sdc_check.tcl $handoff_dir/$level.$mode.sdc]
  puts "Starting the $mode read-back session"
  lappend checks [run_check "$mode constraints, read-back" \
    sta -threads $threads -no_init -exit flow/scripts/handoff_read_back.tcl]
}

# list the files with their hashes
set commit [exec git rev-parse HEAD]
set changes [exec git status --porcelain -- flow Makefile]
set descriptions [dict create \
  $level.gds "layout stream" \
  $level.v "netlist" \
  $level.spef "parasitics" \
  $level.lef "abstract"]
foreach corner $corners {
  dict set descriptions ${level}_$corner.lib "timing view, $corner"
}
foreach mode $modes {
  dict set descriptions $level.$mode.sdc "constraints, $mode mode"
}
set file_rows {}
dict for {name description} $descriptions {
  if {![file isfile $handoff_dir/$name]} {
    error "The hand-off of $level has no $name"
  }
  lappend file_rows [list $name $description [lindex [exec sha256sum $handoff_dir/$name] 0]]
}

# read each corner's conditions from its view
set corner_rows {}
foreach corner $corners {
  set stream [open $handoff_dir/${level}_$corner.lib]
  set header [read $stream 4000]
  close $stream
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage]
      || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $header -> temperature]} {
    error "${level}_$corner.lib gives no nominal voltage and temperature"
  }
  lappend corner_rows [list $corner $voltage $temperature ${level}_$corner.lib]
}

# format a reStructuredText table
proc rst_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
    if {$row eq $header} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

set title "$level, $revision"
set readme [list \
  $title \
  [string repeat = [string length $title]] \
  "" \
  "Generated by flow/scripts/handoff.tcl, which make handoff runs. Edits are lost" \
  "when it runs again." \
  "" \
  "Source" \
  "------" \
  "" \
  [rst_table {Input Path} [list \
    [list Commit $commit] \
    [list Database $database] \
    [list Parasitics $parasitics] \
    [list Stream $layout]]] \
  ""]
if {$changes ne ""} {
  lappend readme \
    "The flow files in the working tree differed from that commit:" \
    "" \
    {*}[lmap line [split $changes \n] {format "- ``%s``" [string trim $line]}] \
    ""
}
lappend readme \
  "Files" \
  "-----" \
  "" \
  [rst_table {File Contents SHA-256} $file_rows] \
  "" \
  "The netlist was written from the database. The parasitics come from one" \
  "extraction with the kit's only RC rule set and serve every corner."
if {$is_top} {
  lappend readme \
    "The stream holds the partitions' layouts, and the netlist instantiates" \
    "[join $partitions " and "], whose netlists are handed off with them. The" \
    "memories have no layout and stay empty cells."
  if {[llength $stale_streams]} {
    lappend readme \
      "" \
      "Note that the stream was merged with a layout of [join $stale_streams " and "]" \
      "other than the one handed off beside it, so it does not match the netlists" \
      "of this revision. Merge the partitions' streams of this folder into it" \
      "before you use it."
  }
}
lappend readme \
  "" \
  "Corners" \
  "-------" \
  "" \
  [rst_table {Corner Voltage\ (V) Temperature\ (C) {Timing view}} $corner_rows] \
  ""
if {$is_top} {
  lappend readme \
    "The timing views were written with write_timing_model, one session a" \
    "corner, from the database and parasitics above and the partitions'" \
    "hand-off views of the same corner. They are nominal, without derates, and" \
    "were timed with the functional constraints, without a driving cell," \
    "with scan_en free and test_mode at 0."
} else {
  lappend readme \
    "The abstract and the timing views are copies of those in" \
    "$views_dir, whose input record lists the database and" \
    "parasitics above. The timing views are nominal, without derates, and" \
    "were timed with the functional constraints, without a driving cell and" \
    "with scan_en free."
  if {!$views_script_current} {
    lappend readme \
      "" \
      "Note that those views were written by a flow/scripts/write_views.tcl" \
      "other than the one of this commit."
  }
}
lappend readme \
  "" \
  "Constraints" \
  "-----------" \
  "" \
  "Each mode's constraints were read from the flow's own, as sign-off reads" \
  "them, and written again with write_sdc, so that they read in OpenSTA or" \
  "OpenROAD without the flow. The flow's own repair margins are left out. The" \
  "port delays count from the mean clock arrival of the level's own registers," \
  "and each names as its reference pin the register clock pin nearest that" \
  "mean at SS, TT and FF together." \
  "" \
  "Each file was checked for environment references, sourced scripts and" \
  "clock uncertainty above the specification's 32 ps setup or 8 ps hold. It" \
  "was then read back in OpenSTA with the SS Liberty and the netlist alone," \
  "where every object query must match and check_setup must be clean." \
  "" \
  "The kit's sequential libraries were read, there and where the constraints" \
  "were written, as the copies in ../kit_liberty, in which the clock gates'" \
  "falling CLK to GCLK arc has lost its condition (ENA) + (!ENA * SE), as in" \
  "sign-off. With the kit's own files, OpenSTA drops the gates' unconditional" \
  "arc, the only one with a rising edge, while scan_en is 1, so in shift mode" \
  "every register behind a clock gate is left untimed. You must remove that" \
  "condition in the same way to time the shift constraints." \
  "" \
  [rst_table {Check Result} [lmap entry $checks {
    lassign $entry name result lines
    list $name [join $lines "; "]
  }]]

set readme_file $handoff_dir/README.rst
puts "Writing $readme_file"
set stream [open $readme_file w]
puts $stream [join $readme \n]
close $stream
puts "Hand-off of $level written to $handoff_dir in [expr {[clock seconds] - $started}] s"

set misses [lsearch -all -inline -index 1 $checks FAIL]
if {[llength $misses]} {
  error "The hand-off of $level misses [join [lmap entry $misses {lindex $entry 0}] {, }]"
}

# Arbiter revision B on the routed layout

source flow/scripts/load.tcl
source flow/scripts/floorplan_rules.tcl
source flow/scripts/scan_procs.tcl
set start_dir $::env(REVISION_A_DIR)
set started [clock seconds]
set summary $report_dir/eco_b_route.rpt
file delete $summary
proc note {line} {
  global summary
  puts $line
  set stream [open $summary a]
  puts $stream $line
  close $stream
}

puts "Reading $start_dir/10_eco.odb"
read_db $start_dir/10_eco.odb
set db [ord::get_db]
set block [ord::get_db_block]
set arbiter [module_instance $arbiter_module [list $start_dir/1_synth.v]]

# find the arbiter's fence by the group of its cells
set group NULL
foreach inst [$block getInsts] {
  if {[string match $arbiter/* [$inst getName]] && [$inst getGroup] ne "NULL"} {
    set group [$inst getGroup]
    break
  }
}
if {$group eq "NULL"} {
  error "No cell of $arbiter lies in a fence"
}
set fence [lindex [[$group getRegion] getBoundaries] 0]
note [format "Fence %s: %.3f %.3f %.3f %.3f um, %d cells" [[$group getRegion] getName] \
  [ord::dbu_to_microns [$fence xMin]] [ord::dbu_to_microns [$fence yMin]] \
  [ord::dbu_to_microns [$fence xMax]] [ord::dbu_to_microns [$fence yMax]] [llength [$group getInsts]]]

# record the placement that must stay
set before_places {}
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Start the incremental global route ahead of the first change, so that it
# routes again every net that the patch touches.
set_routing_layers -signal $routing_layers -clock $clock_layers
global_route -start_incremental

# nets whose pins change lose their wires before the route
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# apply the netlist patch
set stream [open $build_dir/eco_b/patch.tsv]
set lines [split [read $stream] \n]
close $stream
set removed {}
set added {}
set merged 0
foreach line $lines {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    remove {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} {
        error "No cell [lindex $fields 1] to remove"
      }
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    add {
      lassign $fields - name master_name

      # Flops are added as their scan twins, as the scan swap does.
      if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        set master_name SDFH${drive}_ASAP7_75t_$flavour
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "No master $master_name for $name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $group addInst $inst
      lappend added $inst
    }
    connect {
      lassign $fields - name pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "No net $net_name for $name/$pin"
      }
      attach [$block findInst $name] $pin $net
    }
    merge {
      lassign $fields - from_name into_name
      set from [$block findNet $from_name]
      set into [$block findNet $into_name]
      foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
          attach [$iterm getInst] [[$iterm getMTerm] getName] $into
        }
      }
      incr merged
    }
  }
}
note "Patch: [llength $removed] cells removed, [llength $added] added, $merged nets merged"

# find the ungated clock leaf of the arbiter's registers
# The new flops count and compare every cycle, so their leaf must pass no
# clock gate on its way from the clock port.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match $arbiter/* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] \
      && $inst ni $added} {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
if {![dict size $leaves]} {
  error "No register of $arbiter to share a clock leaf with"
}
set neighbours {}
dict for {name registers} $leaves {
  if {[llength $registers] > [llength $neighbours]} {
    set leaf_name $name
    set neighbours $registers
  }
}
set leaf [$block findNet $leaf_name]
set net $leaf
set path {}
while {[llength [$net getBTerms]] == 0} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "Clock leaf $leaf_name has no driver on its way to the port"
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master_name]} {
    error "Clock leaf $leaf_name passes [$inst getName] ($master_name), which is no buffer"
  }
  lappend path [$inst getName]
  set net [[$inst findITerm A] getNet]
}
note "Clock leaf $leaf_name: [llength $neighbours] arbiter registers, [llength [$leaf getITerms]] pins, [llength $path] buffers from [[lindex [$net getBTerms] 0] getName]"

# hang the new flops on the leaf and on its registers' scan enable
set flops {}
foreach inst $added {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set scan_enable [[[lindex $neighbours 0] findITerm SE] getNet]
foreach flop $flops {
  attach $flop CLK $leaf
  attach $flop SE $scan_enable
}
note "Flops [join [lmap flop $flops {$flop getName}] {, }] on $leaf_name, scan enable [$scan_enable getName]"

# place each new cell at the centre of the cells on its nets, inside the fence
# A second pass counts the first pass's places of the other new cells.
set fence_x0 [$fence xMin]
set fence_y0 [$fence yMin]
set fence_x1 [$fence xMax]
set fence_y1 [$fence yMax]
set targets {}
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach inst $added {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
        if {$pass == 1 && $other_inst in $added} continue
        lassign [centre $other_inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    set x [ord::dbu_to_microns [expr {($fence_x0 + $fence_x1) / 2}]]
    set y [ord::dbu_to_microns [expr {($fence_y0 + $fence_y1) / 2}]]
    if {$count} {
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
    }
    set master [$inst getMaster]
    set x [expr {max($fence_x0, min($fence_x1 - [$master getWidth], [ord::microns_to_dbu $x] - [$master getWidth] / 2))}]
    set y [expr {max($fence_y0, min($fence_y1 - [$master getHeight], [ord::microns_to_dbu $y] - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set targets [$inst getName] [list $x $y]
  }
}

# legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set displacement 0.0
set largest 0.0
foreach inst $added {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] legal_x legal_y
  set distance [ord::dbu_to_microns [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]
  set displacement [expr {$displacement + $distance}]
  set largest [expr {max($largest, $distance)}]
  set box [$inst getBBox]
  if {[$box xMin] < $fence_x0 || [$box xMax] > $fence_x1 || [$box yMin] < $fence_y0 || [$box yMax] > $fence_y1} {
    error "[$inst getName] was legalized outside the fence"
  }
}
note [format "Legalized %d new cells in the fence: displacement %.2f um in all, %.2f um at most" \
  [llength $added] $displacement $largest]

# read revision A's chain order
set stream [open $start_dir/scan_chains.txt]
set records {}
foreach line [split [read $stream] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[lindex $line 0] eq "chain"} {
    lappend records [list [lrange $line 1 end] {}]
  } else {
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} {
      error "Chain member [lindex $line 1] is not in the layout"
    }
    lset records end 1 [concat [lindex $records end 1] [list $inst]]
  }
}
close $stream

# stitch the new flops in after the nearest register of their leaf
# They share its clock arrival, so the chain steps to no flop that the tree
# clocks later, which is what holds the shift on the scan inputs.
set flop_x 0.0
set flop_y 0.0
foreach flop $flops {
  lassign [centre $flop] x y
  set flop_x [expr {$flop_x + $x / [llength $flops]}]
  set flop_y [expr {$flop_y + $y / [llength $flops]}]
}
set best Inf
foreach neighbour $neighbours {
  lassign [centre $neighbour] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$distance < $best} {
    set best $distance
    set previous $neighbour
  }
}
set chain_index -1
foreach record $records {
  incr chain_index
  set position [lsearch -exact [lindex $record 1] $previous]
  if {$position >= 0} break
}
if {$position < 0} {
  error "[$previous getName] is in no recorded chain"
}
lassign [lindex $records $chain_index] header order

# order the new flops by nearest neighbour from there
set remaining $flops
set inserted {}
set from [centre $previous]
while {[llength $remaining]} {
  set best Inf
  foreach flop $remaining {
    lassign [centre $flop] x y
    set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
    if {$distance < $best} {
      set best $distance
      set next $flop
    }
  }
  lappend inserted $next
  set remaining [lsearch -all -inline -not -exact $remaining $next]
  set from [centre $next]
}

# The next stage's scan input, or the scan output's sink after the last
# stage, moves to the last new flop, with the hold buffers in front of it.
if {$position == [llength $order] - 1} {
  set sink [inner_sink [$block findBTerm [lindex $header 2]]]
} else {
  set sink [[lindex $order [expr {$position + 1}]] findITerm SI]
}
set link [[$previous findITerm QN] getNet]
while {[$sink getNet] ne $link} {
  set driver [[$sink getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    error "The scan link from [$previous getName] passes no buffers alone"
  }
  set sink [[$driver getInst] findITerm A]
}
foreach flop $inserted {
  attach $flop SI $link
  set link [[$flop findITerm QN] getNet]
}
touch [$sink getNet]
$sink disconnect
$sink connect $link
touch $link
set order [linsert $order [expr {$position + 1}] {*}$inserted]
set length [llength $order]
lset header 3 $length
lset header 4 [expr {$length % 2 ? "yes" : "no"}]
lset records $chain_index [list $header $order]
write_chain_file $build_dir/scan_chains.txt [lmap record $records {list [list chain {*}[lindex $record 0]] [lindex $record 1]}]
note "Scan chain [lindex $header 1] to [lindex $header 2]: [join [lmap flop $inserted {$flop getName}] {, }] after [$previous getName] at position [expr {$position + 1}], $length flops, inverting [lindex $header 4]"

# remove cells left without loads
# Repair buffers behind a removed gate or an old chain link drive nothing now.
set swept {}
set found 1
while {$found} {
  set found 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$loads || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    set found 1
  }
}
note "Swept [llength $swept] cells left without loads: [join $swept {, }]"

# check the touched nets and drop the empty ones
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers + $loads + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  } elseif {![llength [$net getBTerms]] && $drivers != 1} {
    error "Net $name has $drivers drivers after the patch"
  }
}
note "[dict size $touched] nets changed pins, $emptied left empty"

# count the moved cells
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_places $name] && [dict get $before_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
note "Existing cells moved: $moved"

# connect the new cells' supplies
global_connect

# route the changed nets again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# route in detail, and again after each stop on a pin without access
# The incremental route can stop on a pin of a net that the patch did not
# touch (DRT-1231), and another such pin can stop the next round. After the
# first stop every signal net that has guides loses its wires, so the second
# round routes them all from their guides around the kept clock and supply
# wires. After a second stop only the named nets lose their wires. A stop for
# another reason, or a third stop, ends the stage.
set rounds 0
while 1 {
  incr rounds
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter 10 -output_drc $report_dir/eco_b_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins {}
  foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    lappend pins $pin_name
  }
  set pins [lsort -unique $pins]
  if {![string match *DRT-1231* $message] || ![llength $pins] || $rounds == 3} {
    error "Detailed routing stopped in round $rounds: $message"
  }
  if {$rounds == 1} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getGuides]]} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    note "Detailed routing round 1 stopped on [llength $pins] pins without access ([join $pins {, }]), rerouting all $cleared signal nets with guides"
    continue
  }
  set rerouted {}
  foreach pin_name $pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "Detailed routing names a pin of no instance: $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
  }
  if {![llength $rerouted]} {
    error "Detailed routing stopped on pins whose nets have no wires left: [join $pins {; }]"
  }
  note "Detailed routing round $rounds stopped on [llength $pins] pins without access, rerouting nets [join $rerouted {, }]"
}
check_antennas -report_file $report_dir/eco_b_antennas.rpt
set stream [open $report_dir/eco_b_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
note "Detailed routing leaves $violations violations"
note "Took [expr {[clock seconds] - $started}] s"

puts "Writing $build_dir/9_route.odb"
write_db $build_dir/9_route.odb

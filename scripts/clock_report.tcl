source flow/settings.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}
proc setting {name {default ""}} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# INPUTS
set corner [setting CLOCK_CORNER]
set out [setting CLOCK_OUT]
set db [setting CLOCK_DB]
set def [setting CLOCK_DEF]
set spef [setting CLOCK_SPEF]
set max_skew [setting CLOCK_MAX_SKEW $clock_max_skew]
if {$corner ni {slow typical fast}} {
  stop "inputs: CLOCK_CORNER is '$corner', not slow, typical or fast"
}
if {$out eq ""} {
  stop "inputs: CLOCK_OUT not set"
}
if {($db eq "") == ($def eq "")} {
  stop "inputs: set exactly one of CLOCK_DB and CLOCK_DEF"
}
foreach file [list $db $def $spef] {
  if {$file ne "" && ![file readable $file]} {
    stop "inputs: $file missing"
  }
}
if {![string is double -strict $max_skew] || $max_skew <= 0} {
  stop "inputs: skew bound '$max_skew'"
}

# DESIGN
if {$db ne ""} {
  if {[catch {read_db $db} message]} {
    stop "inputs: $db: $message"
  }
  set layout $db
} else {
  # OpenROAD can't read the layout tool's database, only the DEF beside it.
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
    read_lef $lef_dir/$memory.lef
  }
  if {[catch {read_def $def} message]} {
    stop "inputs: $def: $message"
  }
  set layout $def
}

# LIBERTY
# One corner to a session, since the arrivals of several corners would be
# merged in every pin's min and max.
suppress_message STA 1212
set kit_corners [list $corner]
source flow/kit.tcl

# CONSTRAINTS
set clock_tree_built 1
read_sdc constraints/hpe_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The estimates price clock wires on the trunk layer, as the tree stage does.
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    stop "inputs: $spef: $message"
  }
  set parasitics "SPEF $spef"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# A SPEF from another layout leaves clock nets bare, and their arrivals early.
# The drivers left bare on a good layout are tie cells and clock gates with no
# load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0 || ![sta::is_clock $pin]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] > 0} {
    stop "parasitics: none on the clock net driven by $name"
  }
}

# REGISTERS
# A register's insertion delay is the arrival of the rising clock edge at its
# clock pin, midway between the early and late arrivals, so that the derates
# add nothing to the skew.
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    stop "arrival: none at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
if {"clk" ni $clocks} {
  stop "constraints: no clock clk"
}
set flops {}
set memory_pins {}
foreach clock $clocks {
  set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
  if {[llength $falling] > 0} {
    stop "registers: [llength $falling] on the falling edge of $clock, such as [get_full_name [lindex $falling 0]]"
  }
  dict set flops $clock {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      dict set memory_pins [get_full_name $cell] [list $clock $pin]
    } else {
      dict set flops $clock [get_full_name $cell] $pin
    }
  }
  if {[dict size [dict get $flops $clock]] == 0} {
    stop "registers: none on $clock"
  }
}

# PORT REGISTERS
# Clocks, resets and scan are left out. The resets enter synchronizers and
# are timed without clock latency.
set skipped_ports {ring_clk ring_rst_n}
set inputs {}
set outputs {}
foreach port [get_ports {in_* out_* ring_*}] {
  set name [get_full_name $port]
  if {$name in $skipped_ports} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  stop "ports: [llength $inputs] inputs and [llength $outputs] outputs"
}
set port_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    dict set port_pins [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  dict set port_pins [get_full_name [get_cells -of_objects $pin]] 1
}

# MEMORY INPUT FLOPS
set memory_flops {}
dict for {memory entry} $memory_pins {
  lassign $entry clock clock_pin
  set memory_inputs {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend memory_inputs $pin
    }
  }
  set found {}
  foreach pin [get_fanin -to $memory_inputs -startpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $flops $clock $cell]} {
      lappend found [dict get $flops $clock $cell]
    }
  }
  if {[llength $found] == 0} {
    stop "memories: no input flop of $clock at $memory"
  }
  dict set memory_flops $memory $found
}

# FIGURES
# Each group is {name insertion} pairs.
proc figures {clock subject group} {
  set sorted [lsort -real -index 1 $group]
  lassign [lindex $sorted 0] first low
  lassign [lindex $sorted end] last high
  puts "figure $::corner $clock $subject count [llength $group]"
  foreach {quantity value} [list min_ps $low max_ps $high skew_ps [expr {$high - $low}]] {
    puts [format "figure %s %s %s %s %.2f" $::corner $clock $subject $quantity $value]
  }
  list [llength $group] $low $high [expr {$high - $low}] $first $last
}

set table {}
set memory_table {}
foreach clock $clocks {
  set all {}
  set ports {}
  dict for {cell pin} [dict get $flops $clock] {
    set time [insertion $pin]
    lappend all [list $cell $time]
    if {[dict exists $port_pins $cell]} {
      lappend ports [list $cell $time]
    }
  }
  if {[llength $ports] == 0} {
    stop "registers: no port register on $clock"
  }
  dict set table $clock port_registers [figures $clock port_registers $ports]
  dict set table $clock all_registers [figures $clock all_registers $all]

  set memories_of_clock {}
  dict for {memory entry} $memory_pins {
    lassign $entry memory_clock clock_pin
    if {$memory_clock ne $clock} {
      continue
    }
    set time [insertion $clock_pin]
    set earliest [tcl::mathfunc::min {*}[lmap pin [dict get $memory_flops $memory] { insertion $pin }]]
    lappend memories_of_clock [list $memory $time]
    lappend memory_table [list $memory $clock $time $earliest [expr {$earliest - $time}]]
    puts [format "figure %s %s memory:%s arrival_ps %.2f" $corner $clock $memory $time]
    puts [format "figure %s %s memory:%s lead_ps %.2f" $corner $clock $memory [expr {$earliest - $time}]]
  }
  if {[llength $memories_of_clock] > 0} {
    dict set table $clock memories [figures $clock memories $memories_of_clock]
  } else {
    puts "figure $corner $clock memories count 0"
  }
}
if {[llength $memory_table] == 0} {
  stop "memories: no fakeram clock pin on a clock"
}

# BOUND
lassign [dict get $table clk port_registers] count low high skew
if {$skew > $max_skew} {
  set verdict [format "FAIL skew: clk port registers %.2f ps over %g ps at %s" $skew $max_skew $corner]
} else {
  set verdict [format "PASS skew: clk port registers %.2f ps within %g ps at %s" $skew $max_skew $corner]
}

# REPORT
file mkdir $out
set channel [open $out/clock_$corner.txt w]
puts $channel "Clock insertion delay at the $corner corner ([dict get {slow SS typical TT fast FF} $corner]), with $parasitics"
puts $channel "Layout: $layout"
puts $channel "Rising edge at the clock pins in ps, midway between early and late arrival.\n"
puts $channel [format "%-9s %-15s %6s %8s %8s %8s  %s" Clock Group Count Min Max Skew "Earliest / latest"]
dict for {clock groups} $table {
  dict for {group row} $groups {
    lassign $row count low high skew first last
    puts $channel [format "%-9s %-15s %6d %8.2f %8.2f %8.2f  %s / %s" $clock [string map {_ " "} $group] \
      $count $low $high $skew $first $last]
  }
}
puts $channel ""
puts $channel [format "%-48s %-5s %8s %12s %8s" Memory Clock Arrival "First flop" Lead]
foreach row [lsort -index 0 $memory_table] {
  puts $channel [format "%-48s %-5s %8.2f %12.2f %8.2f" {*}$row]
}
puts $channel "\n$verdict"
close $channel

puts $verdict
if {[string match FAIL* $verdict]} {
  exit 1
}

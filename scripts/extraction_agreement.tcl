source flow/settings.tcl
set database $::env(AGREE_DB)
set start_def $::env(AGREE_START_DEF)
set own $::env(AGREE_OWN)
set reference $::env(AGREE_REFERENCE)
set constraints [split $::env(AGREE_SDC) ,]
set limit $::env(AGREE_LIMIT)
set style [expr {[info exists ::env(AGREE_STYLE)] ? $::env(AGREE_STYLE) : "order"}]
set out $::env(AGREE_OUT)

foreach input [concat [list $database $start_def $own $reference] $constraints] {
  if {![file exists $input]} {
    puts "FAIL inputs: $input missing"
    exit 1
  }
}
if {$style ni {order single}} {
  puts "FAIL inputs: AGREE_STYLE is '$style', not order or single"
  exit 1
}
read_db $database
set kit_corners {fast}
source flow/kit.tcl
set clock_tree_built 1
set scan_en_free 1
set block [ord::get_db_block]

# CELLS
# Components of the final layout that the start layout lacks, or with
# AGREE_CELLS=spares, the spares whose outputs drive a net
set channel [open $start_def]
set text [read $channel]
close $channel
set first [string first "\nCOMPONENTS " $text]
set last [string first "\nEND COMPONENTS" $text]
if {$first < 0 || $last < 0} {
  puts "FAIL inputs: no COMPONENTS section in $start_def"
  exit 1
}
set known {}
foreach {line name} [regexp -all -inline -line {^\s+- (\S+) \S+} [string range $text $first $last]] {
  dict set known [string map {\\ {}} $name] 1
}
set cells [expr {[info exists ::env(AGREE_CELLS)] ? $::env(AGREE_CELLS) : "added"}]
set added {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$cells eq "spares"} {
    if {![string match spare_* $name] || [string match *_tie $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1
          && ![regexp {^(SDF|TIE)} [[$inst getMaster] getName]]} {
        lappend added $inst
      }
    }
    continue
  }
  if {![dict exists $known $name] && ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend added $inst
  }
}
if {[llength $added] == 0} {
  puts "FAIL added cells: none in $database against $start_def"
  exit 1
}

# PARASITICS AND CONSTRAINTS
# order: each corner's parasitics, then the constraints, as sign-off and the
# change orders read them. single: the constraints, then one read of the
# parasitics for all corners, as the second revision's order did up to
# release 1.1. The reference is always read the first way.
proc load {spef how} {
  if {$how eq "single"} {
    foreach file $::constraints {
      read_sdc $file
    }
    read_spef $spef
    return
  }
  read_spef -corner fast $spef
  foreach file $::constraints {
    read_sdc $file
  }
}

# ENDS
# The end of the worst hold path through each added cell, and that end's own
# worst hold slack at FF. An end is a register pin or an output port.
proc end_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] > 0} {
    return $pins
  }
  return [get_ports $name]
}

load $own $style
set ends {}
foreach inst $added {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set pins [get_pins -quiet [string map {\\ {}} $output]]
  if {[llength $pins] == 0 || [catch {find_timing_paths -path_delay min -through $pins -scenes fast} paths]
      || [llength $paths] == 0} {
    puts "extraction agreement: no hold path behind $output"
    continue
  }
  set end [get_full_name [get_property [lindex $paths 0] endpoint]]
  set path [lindex [find_timing_paths -path_delay min -to [end_object $end] -scenes fast] 0]
  dict set ends $end [get_property $path slack]
}

load $reference order
set worst 0.0
set worst_end ""
set channel [open $out w]
puts $channel "end\town_ps\treference_ps\tdifference_ps"
dict for {end slack} $ends {
  set path [lindex [find_timing_paths -path_delay min -to [end_object $end] -scenes fast] 0]
  set other [get_property $path slack]
  set difference [expr {$slack - $other}]
  puts $channel [format "%s\t%.2f\t%.2f\t%.2f" $end $slack $other $difference]
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_end $end
  }
}
close $channel
puts [format "extraction agreement: %d ends behind %d added cells, worst difference %.2f ps at %s (%s)" \
  [dict size $ends] [llength $added] $worst $worst_end $style]
if {abs($worst) > $limit} {
  puts [format "FAIL extraction agreement: %.2f ps at %s, limit %s ps" $worst $worst_end $limit]
  exit 1
}
puts [format "PASS extraction agreement: within %.2f ps, limit %s ps" [expr {abs($worst)}] $limit]

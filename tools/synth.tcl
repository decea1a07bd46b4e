set options [dict create {*}$argv]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# LIBRARIES
# The first library sets the units (ps, fF). LVT comes first so that flops
# and clock gates are LVT, and the memories come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# LEF
# The technology and cell views give the wires of the layout estimate.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $lef_dir/$macro.lef
}

# CELLS
# Flops without a scan twin (x4) are barred, and so are the scan flops
# themselves, which layout swaps in. The flop with a clear serves only the
# clk reset synchronizer, the one register with an asynchronous reset.
# Sequential cells stay LVT. The x1p and xp cells are barred as in the
# platform, for routability.
set_dont_use {
  DFFHQx4_* DFFLQx4_* SDF*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL
  *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# DESIGN
read_rtl -top [dict get $options top] -parameter NUM_CORES=[dict get $options cores] [dict get $options files]

# REGISTERS
# Registers keep their names and are never merged or held as their complement,
# so that sign-off's register checks and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Left to drive, one enable got a gate for every seven registers or so
# (2,469 gates for 763 enables). Each gate's clock pin loads the free-running
# tree with 2.27 fF, four and a half register pins, so up to 16 registers of
# one enable share a gate. With 32, the deeper branches behind the gates put
# the port registers 34 ps apart.
set_clock_gating -cells ICGx1_ASAP7_75t_L -max_bits 16

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# SYNTHESIS
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/[dict get $options top].v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt

set counts [dict create total 0 flops 0 gates 0 lvt 0 rvt 0 slvt 0 macros 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  set area [expr {$area + [get_property $cell area]}]
  if {[string match fakeram* $master]} { dict incr counts macros; continue }
  if {[string match DFF* $master]} { dict incr counts flops }
  if {[string match ICG* $master]} { dict incr counts gates }
  switch -glob $master {
    *_ASAP7_75t_L { dict incr counts lvt }
    *_ASAP7_75t_R { dict incr counts rvt }
    *_ASAP7_75t_SL { dict incr counts slvt }
  }
}
set cells [expr {[dict get $counts total] - [dict get $counts macros]}]
set slvt_share [expr {100.0 * [dict get $counts slvt] / $cells}]
set summary [open $out/summary.txt w]
puts $summary [format "cells %d\nflops %d\nclock_gates %d\nmacros %d\narea_um2 %.1f\nlvt %d\nrvt %d\nslvt %d\nslvt_pct %.1f" \
  $cells [dict get $counts flops] [dict get $counts gates] [dict get $counts macros] $area \
  [dict get $counts lvt] [dict get $counts rvt] [dict get $counts slvt] $slvt_share]
close $summary

# SLVT is held under 35% of the cells.
if {$slvt_share >= 35.0} {
  puts stderr [format "SLVT share %.1f%% is over the 35%% limit" $slvt_share]
  exit 1
}

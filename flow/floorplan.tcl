source flow/settings.tcl
set build $::env(BUILD_DIR)

# KIT AND NETLIST
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $lef_dir/$memory.lef
}
source flow/kit.tcl
read_verilog $build/synth/hpe.v
link_design hpe
set scan_en_free 1
read_sdc constraints/hpe_func.sdc
source flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc microns {value} {
  expr {$value / $::dbu}
}

# OUTLINE
# Cells, taps and macros fill the core to the target utilization. Each flop
# counts as the scan flop that replaces it below, and taps are estimated from
# the rows and the tap distance.
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tap_area [expr {[microns [[$db findMaster TAPCELL_ASAP7_75t_L] getWidth]] * $row_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set height [expr {sqrt($core_area / $core_aspect)}]
  set width [expr {$core_aspect * $height}]
  set taps [expr {round($height / $row_height) * ($width / (2.0 * $tap_distance) + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
}
# The height is a multiple of both the row height and the memories' M4 pin
# pitch, so that memories flush with the north edge stay on their tracks.
proc gcd {a b} {
  expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}
}
set rows_dbu [$site getHeight]
set pitch_dbu [[[ord::get_db_tech] findLayer M4] getPitch]
set height_step [microns [expr {$rows_dbu * $pitch_dbu / [gcd $rows_dbu $pitch_dbu]}]]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $height_step) * $height_step}]
utl::report [format "floorplan: cells %.0f um2, macros %.0f um2, outline for %.0f%% %.2f x %.2f um" \
  $cell_area $macro_area [expr {100 * $core_utilization}] $width $height]

# The outline was fixed at RTL freeze from the frozen netlist, as computed
# above.
set width $frozen_core_width
set height $frozen_core_height
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$width + $core_margin}] [expr {$height + $core_margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
utl::report [format "floorplan: core %.2f x %.2f um" $width $height]

# MACROS
# Memories are found by their master and the module that holds them.
set memory_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend memory_insts [[$inst getMaster] getName] $inst
  }
}
proc memory_size {name} {
  set master [$::db findMaster $name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}
proc place_memory {inst x y orient} {
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {$x + $::core_margin}] [expr {$y + $::core_margin}]]
}
proc one_memory {master pattern} {
  set found [lsearch -all -inline -glob [lmap inst [dict get $::memory_insts $master] { $inst getName }] $pattern]
  if {[llength $found] != 1} {
    error "floorplan: expected one $master in $pattern, found [llength $found]"
  }
  $::block findInst [lindex $found 0]
}

# Region widths follow the core: the west and east shares hold the ingress
# with the extractor and the modifier with the egress. Each flank of the
# centre holds a flow-table pair (two bank columns with a wire channel
# between them) and, in front of its inner column, a column of core memories.
lassign [memory_size fakeram_256x128] bank_width bank_height
lassign [memory_size fakeram7_256x32] memory_width memory_height
set west [expr {$west_share * $width}]
set east [expr {$east_share * $width}]
set pair [expr {2 * $bank_width + $channel_width + 2 * $macro_halo}]
set flank [expr {$pair + $memory_width + $macro_halo}]
set centre_west [expr {$west + $flank}]
set centre_east [expr {$width - $east - $flank}]
utl::report [format "floorplan: west %.1f, flanks %.1f, centre %.1f, east %.1f um" $west $flank [expr {$centre_east - $centre_west}] $east]

# West region: the delay buffer in the south-west corner and the parse graph
# in the north-west corner, both with their pins facing east.
lassign [memory_size fakeram7_128x64] table_width table_height
place_memory [one_memory fakeram7_64x256 *] 0 0 MY
place_memory [one_memory fakeram7_128x64 *u_extractor*] 0 [expr {$height - $table_height}] MY

# East region: the edit program in the north-east corner, pins facing west.
place_memory [one_memory fakeram7_128x64 *u_modifier*] [expr {$width - $table_width}] [expr {$height - $table_height}] R0

# Flow-table banks, flush with the north edge. The west pair faces east and
# the east pair faces west. The outer columns face the channel of their pair,
# and the inner columns face the gap in front of them, where their pins rise
# to M6 and cross the core memories.
set banks [lsort -dictionary [lmap inst [dict get $memory_insts fakeram_256x128] { $inst getName }]]
if {[llength $banks] != 8} {
  error "floorplan: expected 8 flow-table banks, found [llength $banks]"
}
set west_inner [expr {$west + $macro_halo + $bank_width + $channel_width}]
set east_inner [expr {$centre_east + $memory_width + 2 * $macro_halo}]
set columns [list \
  [list [expr {$west + $macro_halo}] MY] \
  [list $west_inner MY] \
  [list $east_inner R0] \
  [list [expr {$east_inner + $bank_width + $channel_width}] R0]]
foreach {upper lower} $banks column $columns {
  lassign $column x orient
  place_memory [$block findInst $upper] $x [expr {$height - $bank_height}] $orient
  place_memory [$block findInst $lower] $x [expr {$height - 2 * $bank_height - $macro_stack_gap}] $orient
}
set channels {}
foreach x [list [expr {$west + $macro_halo + $bank_width}] [expr {$east_inner + $bank_width}]] {
  lappend channels [list $x [expr {$height - 2 * $bank_height - $macro_stack_gap}] [expr {$x + $channel_width}] $height]
}

# Core memories, in one column on each flank, flush with the north edge and
# with their pins facing the centre. The first half of the cores use the west
# column and the rest the east column, each core's imem above its dmem. The
# centre is then free of macros, so that the crossbar and the header fields
# cross it on every layer.
set cores {}
foreach inst [dict get $memory_insts fakeram7_256x32] {
  if {![regexp {g_core\\?\[([0-9]+)\\?\]} [$inst getName] -> core] || ![regexp {(imem|dmem)} [$inst getName] -> role]} {
    error "floorplan: can't tell the core and role of [$inst getName]"
  }
  dict set cores $core $role $inst
}
set core_count [dict size $cores]
set west_count [expr {($core_count + 1) / 2}]
set memory_step [expr {$memory_height + $macro_stack_gap}]
if {2 * $west_count * $memory_step - $macro_stack_gap > $height} {
  error "floorplan: [expr {2 * $west_count}] core memories don't fit one column of the core's height"
}
foreach core [lsort -integer [dict keys $cores]] {
  set west_side [expr {$core < $west_count}]
  set slot [expr {$west_side ? $core : $core - $west_count}]
  foreach role {imem dmem} row [list [expr {2 * $slot}] [expr {2 * $slot + 1}]] {
    set y [expr {$height - $row * $memory_step - $memory_height}]
    if {$west_side} {
      place_memory [dict get $cores $core $role] [expr {$centre_west - $memory_width}] $y MY
    } else {
      place_memory [dict get $cores $core $role] $centre_east $y R0
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
# The channels carry the outer banks' wires. They are kept free of cells, so
# that the flops at those banks' pins go to the centre, within reach of the
# pins over the inner column and the core memories.
proc keep_out {x1 y1 x2 y2} {
  odb::dbBlockage_create $::block \
    [expr {round(($x1 + $::core_margin) * $::dbu)}] [expr {round(($y1 + $::core_margin) * $::dbu)}] \
    [expr {round(($x2 + $::core_margin) * $::dbu)}] [expr {round(($y2 + $::core_margin) * $::dbu)}]
}
foreach channel $channels {
  keep_out {*}$channel
}

# The gcells at the core memories' pin edge take their pins and the bank
# wires that come down from M6. A strip there, twice the halo wide, is kept
# clear by the global placer. It is soft, since the rows' end caps lie in it.
foreach x1 [list $centre_west [expr {$centre_east - 2 * $macro_halo}]] count [list $west_count [expr {$core_count - $west_count}]] {
  set bottom [expr {$height - 2 * $count * $memory_step + $macro_stack_gap}]
  [keep_out $x1 $bottom [expr {$x1 + 2 * $macro_halo}] $height] setSoft
}

# ROWS AND TAPS
# Row pieces under 14 um would get no taps, so they are dropped, and with them
# the rows of the channels.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# SCAN FLOPS
scan_swap

# POWER
source flow/pdn.tcl

# PINS
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/pins.tcl

# RESULTS
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
utl::report [format "floorplan: utilization %.1f%%" [expr {100.0 * $placed_area / ($width * $height)}]]
file mkdir $build/floorplan
write_db $build/floorplan/hpe.odb
write_def $build/floorplan/hpe.def

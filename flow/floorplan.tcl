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
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$width + $core_margin}] [expr {$height + $core_margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
utl::report [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $width $height]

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
# with the extractor and the modifier with the egress, and each flow-table
# pair is two bank columns with a wire channel between them.
lassign [memory_size fakeram_256x128] bank_width bank_height
set west [expr {$west_share * $width}]
set east [expr {$east_share * $width}]
set pair [expr {2 * $bank_width + $channel_width + 2 * $macro_halo}]
set centre_west [expr {$west + $pair}]
set centre_east [expr {$width - $east - $pair}]
set middle [expr {($centre_west + $centre_east) / 2}]
utl::report [format "floorplan: west %.1f, pairs %.1f, centre %.1f, east %.1f um" $west $pair [expr {$centre_east - $centre_west}] $east]

# West region: the delay buffer in the south-west corner and the parse graph
# in the north-west corner, both with their pins facing east.
lassign [memory_size fakeram7_128x64] table_width table_height
place_memory [one_memory fakeram7_64x256 *] 0 0 MY
place_memory [one_memory fakeram7_128x64 *u_extractor*] 0 [expr {$height - $table_height}] MY

# East region: the edit program in the north-east corner, pins facing west.
place_memory [one_memory fakeram7_128x64 *u_modifier*] [expr {$width - $table_width}] [expr {$height - $table_height}] R0

# Flow-table banks, flush with the north edge. The west pair faces east and
# the east pair faces west: the inner columns face the centre and the outer
# columns face the channel of their pair.
set banks [lsort -dictionary [lmap inst [dict get $memory_insts fakeram_256x128] { $inst getName }]]
if {[llength $banks] != 8} {
  error "floorplan: expected 8 flow-table banks, found [llength $banks]"
}
set columns [list \
  [list [expr {$west + $macro_halo}] MY] \
  [list [expr {$west + $macro_halo + $bank_width + $channel_width}] MY] \
  [list [expr {$centre_east + $macro_halo}] R0] \
  [list [expr {$centre_east + $macro_halo + $bank_width + $channel_width}] R0]]
foreach {upper lower} $banks column $columns {
  lassign $column x orient
  place_memory [$block findInst $upper] $x [expr {$height - $bank_height}] $orient
  place_memory [$block findInst $lower] $x [expr {$height - 2 * $bank_height}] $orient
}
set channels {}
foreach x [list [expr {$west + $macro_halo + $bank_width}] [expr {$centre_east + $macro_halo + $bank_width}]] {
  lappend channels [list $x [expr {$height - 2 * $bank_height}] [expr {$x + $channel_width}] $height]
}

# Core memories, back to back at the middle of the centre: cores of the west
# column have theirs on the east side with pins facing west, and the other way
# round. Each core's imem sits above its dmem. Where one column of stacks is
# too tall, the imems form a second column behind a wire channel.
lassign [memory_size fakeram7_256x32] memory_width memory_height
set cores {}
foreach inst [dict get $memory_insts fakeram7_256x32] {
  if {![regexp {g_core\\?\[([0-9]+)\\?\]} [$inst getName] -> core] || ![regexp {(imem|dmem)} [$inst getName] -> role]} {
    error "floorplan: can't tell the core and role of [$inst getName]"
  }
  dict set cores $core $role $inst
}
set core_count [dict size $cores]
set west_count [expr {($core_count + 1) / 2}]
set stacked [expr {2 * $west_count * $memory_height <= $height - $channel_width}]
foreach core [lsort -integer [dict keys $cores]] {
  set slot [expr {$core < $west_count ? $core : $core - $west_count}]
  set side [expr {$core < $west_count ? -1 : 1}]
  set orient [expr {$side < 0 ? "R0" : "MY"}]
  set back [expr {$side < 0 ? $middle - $memory_width : $middle}]
  if {$stacked} {
    set top [expr {$height - 2 * $slot * $memory_height}]
    place_memory [dict get $cores $core imem] $back [expr {$top - $memory_height}] $orient
    place_memory [dict get $cores $core dmem] $back [expr {$top - 2 * $memory_height}] $orient
  } else {
    set top [expr {$height - $slot * $memory_height}]
    set front [expr {$back + $side * ($memory_width + $channel_width)}]
    place_memory [dict get $cores $core imem] $back [expr {$top - $memory_height}] $orient
    place_memory [dict get $cores $core dmem] $front [expr {$top - $memory_height}] $orient
  }
}
if {!$stacked} {
  foreach x [list [expr {$middle - $memory_width - $channel_width}] [expr {$middle + $memory_width}]] {
    lappend channels [list $x [expr {$height - $west_count * $memory_height}] [expr {$x + $channel_width}] $height]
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
# pins over the inner column.
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  odb::dbBlockage_create $block \
    [expr {round(($x1 + $core_margin) * $dbu)}] [expr {round(($y1 + $core_margin) * $dbu)}] \
    [expr {round(($x2 + $core_margin) * $dbu)}] [expr {round(($y2 + $core_margin) * $dbu)}]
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

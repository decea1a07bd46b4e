set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $lef_dir/$memory.lef
}
read_def $::env(PICTURE_DEF)
set stem $::env(PICTURE_STEM)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set margin [expr {0.03 * $width}]
set area [list -$margin -$margin [expr {$width + $margin}] [expr {$height + $margin}]]

# MARKERS
# The router reports each gcell over its capacity as a marker, in the form of
# a DRC report, and the markers are drawn over the macros and pins. The cells
# that a change order adds or resizes are drawn the same way.
if {$::env(PICTURE_KIND) in {congestion changes}} {
  set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] $::env(PICTURE_KIND) $::env(PICTURE_MARKERS)]
  gui::select_marker_category $markers
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/*" visible false
}

# CLOCK TREE
# Tree cells and clock wires alone over the macros: the free-running part in
# one colour, the gated part and the clock gates in others.
if {$::env(PICTURE_KIND) eq "clock"} {
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Layers/*" visible true
  set tree {}
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {[regexp {^(clkbuf|memory_clock)} [$inst getName]]} {
      lappend tree $inst
    }
  }
  foreach inst $tree {
    gui::highlight_inst [$inst getName] 0
  }
  foreach inst $gates {
    gui::highlight_inst [$inst getName] 2
  }
}

# SPARES
# Spare gates and their ties in one colour, spare flops in another, over the
# macros and pins.
if {$::env(PICTURE_KIND) eq "spares"} {
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/*" visible false
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] [expr {[string match SDF* [[$inst getMaster] getName]] ? 5 : 0}]
    }
  }
}

# CHANGED NETS
# The nets that a metal-only change order routes again, with their wires,
# and the spares that it uses, over the macros and pins. PICTURE_NETS and
# PICTURE_INSTS name files with one name a line.
if {$::env(PICTURE_KIND) eq "nets"} {
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach {variable kind} {PICTURE_NETS net PICTURE_INSTS inst} {
    set channel [open $::env($variable)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    # In the viewer an error would leave the window open: print and exit.
    if {![llength $names]} {
      puts "pictures: $::env($variable) names no $kind"
      exit 1
    }
    foreach name $names {
      if {$kind eq "net"} {
        if {[[ord::get_db_block] findNet $name] eq "NULL"} {
          puts "pictures: no net $name"
          exit 1
        }
        gui::highlight_net $name 0
      } else {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} {
          puts "pictures: no instance $name"
          exit 1
        }
        gui::highlight_inst $name 2
      }
    }
  }
}

# VIEW
# The supply grid is left out, so that macros, pins, keep-outs and cells stay
# readable. An image needs an area when the view has no window, and the pin
# markers lie just outside the die. Cells under a pixel are not drawn, so
# the layout is drawn at twice the width that the picture is given later.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible [expr {$::env(PICTURE_KIND) eq "floorplan"}]
gui::set_display_controls "Blockages/*" visible true
save_image -area $area -width 1800 $stem.png

# DENSITY
if {$::env(PICTURE_KIND) eq "place"} {
  gui::set_display_controls "Instances/*" visible false
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -area $area -width 900 ${stem}_density.png
}
exit

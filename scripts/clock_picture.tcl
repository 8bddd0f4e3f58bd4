# Top clock tree picture
# Usage: DATABASE=... PICTURE=... PIXELS=... openroad -exit -no_init scripts/clock_picture.tcl
set database $::env(DATABASE)
set picture $::env(PICTURE)
set pixels $::env(PIXELS)
if {![file exists $database]} {
  puts "clock_picture: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "clock_picture: drawing the clock tree of [$block getName] from $database"

# Check for the hand-built stages
set missing {}
set phases {}
if {[$block findBTerm clk] eq "NULL" || [[$block findBTerm clk] getNet] eq "NULL"} {
  lappend missing "clk port"
}
foreach name {clock_trunk_0 clock_trunk_1 u_test_clock.u_gate_a.u_icg u_test_clock.u_gate_b.u_icg u_test_clock.u_gate_c.u_icg} {
  if {[$block findInst $name] eq "NULL"} {
    lappend missing $name
  }
}
foreach gate {a b c} {
  set inst [$block findInst u_test_clock.u_gate_$gate.u_icg]
  if {$inst eq "NULL"} {
    continue
  }
  if {[[$inst findITerm GCLK] getNet] eq "NULL"} {
    lappend missing "output net of [$inst getName]"
  } else {
    lappend phases [[[$inst findITerm GCLK] getNet] getName]
  }
}
set names [lmap inst [$block getInsts] {$inst getName}]
foreach phase $phases {
  if {[llength [lsearch -all -glob $names clock_branch_${phase}_*]] == 0} {
    lappend missing clock_branch_${phase}_*
  }
  if {[$block findInst clock_partition_$phase] eq "NULL"} {
    lappend missing clock_partition_$phase
  }
}
if {[llength [lsearch -all -glob $names clock_top_*]] == 0} {
  lappend missing clock_top_*
}
if {[llength $missing] > 0} {
  puts "clock_picture: FAIL, $database lacks the clock trunk, phase branches and partition drivers of the top's clock tree: no [join $missing {, }]"
  exit 1
}

# Sort every clock net by the stage that drives it
proc stage_of {inst net} {
  set name [$inst getName]
  if {[string match clock_trunk_* $name]} {
    return trunk
  }
  if {[string match u_test_clock.u_gate_?.u_icg $name] || [string match clock_branch_* $name]} {
    return phase
  }
  if {[string match clock_partition_* $name]} {
    return partition
  }
  foreach iterm [$net getITerms] {
    if {[string match clock_partition_* [[$iterm getInst] getName]]} {
      return partition
    }
  }
  return tree
}

# Walk the tree from the clock port through buffers, inverters and clock gates
set clk_net [[$block findBTerm clk] getNet]
set stages [dict create [$clk_net getName] trunk]
set cells [dict create]
set pending [list $clk_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$out eq "NULL" || [dict exists $stages [$out getName]]} {
      continue
    }
    set stage [stage_of $inst $out]
    dict set stages [$out getName] $stage
    dict set cells [$inst getName] $stage
    lappend pending $out
  }
}
set counts [dict create trunk 0 phase 0 partition 0 tree 0]
dict for {name stage} $stages {
  dict incr counts $stage
}
set wired 0
dict for {name stage} $stages {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    incr wired
  }
}
puts "clock_picture: [dict get $counts trunk] trunk nets, [dict get $counts phase] phase nets, [dict get $counts partition] partition nets, [dict get $counts tree] nets of the top's trees, $wired of [dict size $stages] routed"

# Draw three layers in the GUI and stack them: the partitions and legend,
# the top's trees, and the hand-built stages on top. The GUI draws its
# highlight groups in a fixed order and colour, so the trees are dimmed and the
# stages thickened afterwards. Nets without wires are drawn as flight lines.
set die [$block getDieArea]
set dbu [$block getDefUnits]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set band [expr {$width / 16.0}]
set area [list 0 [expr {-$band}] $width $height]
set resolution [expr {$width / $pixels}]
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_picture_[pid]]
file mkdir $work
set colours {trunk {4 red} phase {1 yellow} partition {2 cyan} tree {0 #008c00}}

proc highlight_stages {stage_list} {
  global stages cells colours
  foreach stage $stage_list {
    set group [lindex [dict get $colours $stage] 0]
    dict for {name net_stage} $stages {
      if {$net_stage eq $stage} {
        gui::highlight_net $name $group
      }
    }
    dict for {name cell_stage} $cells {
      if {$cell_stage eq $stage} {
        gui::highlight_inst $name $group
      }
    }
  }
}

proc draw_layers {} {
  global block dbu colours width band area resolution work
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Regions" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  # Draw the partitions with their names, the clock port and the legend
  # under the die, which spaces its entries by the length of their text
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [$inst getName] center gray 13
    }
  }
  set port [[$block findBTerm clk] getBBox]
  gui::add_label [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu}] -1.0 clk "top center" red 13
  set x [expr {$width / 40.0}]
  foreach {stage text} {trunk "clock trunk" phase "phase gates and branches" partition "partition drivers" tree "top register trees"} {
    gui::add_label $x [expr {-0.65 * $band}] $text "left center" [lindex [dict get $colours $stage] 1] 13
    set x [expr {$x + ([string length $text] * 10 + 40) * $resolution}]
  }
  save_image -area $area -resolution $resolution $work/base.png
  gui::clear_labels

  # Draw the top's trees, then the hand-built stages, alone
  gui::set_display_controls "Instances/*" visible false
  highlight_stages tree
  save_image -area $area -resolution $resolution $work/tree.png
  for {set group 0} {$group < 8} {incr group} {
    gui::clear_highlights $group
  }
  highlight_stages {phase partition trunk}
  save_image -area $area -resolution $resolution $work/stages.png
}
gui::show draw_layers false
foreach layer {base tree stages} {
  if {![file exists $work/$layer.png]} {
    puts "clock_picture: FAIL, the GUI drew no $layer layer"
    file delete -force $work
    exit 1
  }
}

# Dim the trees to the legend's green and thicken the stages. Only the
# coloured pixels of each are kept, which drops the die outline that every
# layer has. The GUI fills highlighted wires at about half strength, so both
# layers are first brought up to full.
set chroma {( +clone -colorspace HCL -channel G -separate +channel -threshold 25% ) -alpha off -compose copy_opacity -composite}
exec convert $work/base.png \
  ( $work/tree.png -level 0%,52% -evaluate multiply [expr {0x8c / 255.0}] {*}$chroma ) -compose over -composite \
  ( $work/stages.png -level 0%,52% -morphology Dilate Square:1 {*}$chroma ) -compose over -composite \
  $picture
file delete -force $work
puts "clock_picture: $picture from $database"

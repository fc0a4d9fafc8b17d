# Power grid

source $::env(FLOW_SETUP)
set stage 3_grid

read_stage_db 2_scan
read_constraints

# Domains
set_voltage_domain -power $core_power_net -ground $ground_net
set_voltage_domain -name $aon_region_name -region $aon_region_name -power $aon_power_net -ground $ground_net

# Rails and the lower mesh in each domain
foreach {grid domain m7_pitch} [list core_grid Core $m7_pitch aon_grid $aon_region_name $m7_pitch_aon] {
  define_pdn_grid -name $grid -voltage_domains $domain
  add_pdn_stripe -grid $grid -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid $grid -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
  add_pdn_stripe -grid $grid -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
  add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}

  # Space the V6 cuts to the deck's rule, which the default array breaks
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $v6_cut_pitch
}

# SRAM supply pins to the mesh above them
define_pdn_grid -name sram_grid -voltage_domains Core -macro -default -halo $macro_row_halo
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

# Upper grid and bump pads
#
# The router's grid generator makes one set of straps per domain, so the M8 and M9 straps, the VDD
# link from the strip to its bump and the landing pads are drawn here.

set core [[block] getCoreArea]
set die [[block] getDieArea]
set spacing [um $top_spacing]
set pad [um $bump_pad]
set pitch [um $bump_pitch]

proc net_named {name} {
  return [[block] findNet $name]
}

proc swire_of {net} {
  foreach swire [$net getSWires] {
    return $swire
  }
  return [odb::dbSWire_create $net ROUTED]
}

set via_cache [dict create]
proc cut_array_via {cut_layer width height cut_pitch} {
  global via_cache
  set key "$cut_layer.$width.$height"
  if {[dict exists $via_cache $key]} {
    return [dict get $via_cache $key]
  }
  set tech [ord::get_db_tech]
  set cut [$tech findLayer $cut_layer]
  set below [$cut getLowerLayer]
  set above [$cut getUpperLayer]
  set via [odb::dbVia_create [block] "grid_${cut_layer}_${width}_${height}"]
  set half_width [expr {$width / 2}]
  set half_height [expr {$height / 2}]
  odb::dbBox_create $via $below [expr {-$half_width}] [expr {-$half_height}] $half_width $half_height
  odb::dbBox_create $via $above [expr {-$half_width}] [expr {-$half_height}] $half_width $half_height
  set size [$cut getWidth]
  set margin [um 0.03]
  set columns [expr {max(1, ($width - 2 * $margin - $size) / $cut_pitch + 1)}]
  set rows [expr {max(1, ($height - 2 * $margin - $size) / $cut_pitch + 1)}]
  set x0 [expr {-(($columns - 1) * $cut_pitch + $size) / 2}]
  set y0 [expr {-(($rows - 1) * $cut_pitch + $size) / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + $column * $cut_pitch}]
      set y [expr {$y0 + $row * $cut_pitch}]
      odb::dbBox_create $via $cut $x $y [expr {$x + $size}] [expr {$y + $size}]
    }
  }
  dict set via_cache $key $via
  return $via
}

proc add_rect {net layer x0 y0 x1 y1} {
  global top_shapes
  set sbox [odb::dbSBox_create [swire_of [net_named $net]] [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 STRIPE]
  lappend top_shapes($layer) [list $net $x0 $y0 $x1 $y1 $sbox]
}

proc connect_layers {lower upper cut_layer cut_pitch} {
  global top_shapes joined_shapes
  set count 0
  foreach low $top_shapes($lower) {
    lassign $low net lx0 ly0 lx1 ly1
    foreach high $top_shapes($upper) {
      lassign $high other hx0 hy0 hx1 hy1 sbox
      if {$other ne $net} {
        continue
      }
      set x0 [expr {max($lx0, $hx0)}]
      set x1 [expr {min($lx1, $hx1)}]
      set y0 [expr {max($ly0, $hy0)}]
      set y1 [expr {min($ly1, $hy1)}]
      if {$x1 - $x0 < [um 0.1] || $y1 - $y0 < [um 0.1]} {
        continue
      }
      set width [expr {(($x1 - $x0) / 2) * 2}]
      set height [expr {(($y1 - $y0) / 2) * 2}]
      set via [cut_array_via $cut_layer $width $height $cut_pitch]
      odb::dbSBox_create [swire_of [net_named $net]] $via [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}] STRIPE
      dict set joined_shapes $sbox 1
      incr count
    }
  }
  return $count
}

# Collect the M7 straps that the generator made
set top_shapes(M7) {}
foreach net_name [list $aon_power_net $core_power_net $ground_net] {
  foreach swire [[net_named $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
        lappend top_shapes(M7) [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

# Bump sites on the die's own grid, one pad at the centre of each cell
set bumps {}
for {set column 0} {[expr {$pitch / 2 + $column * $pitch + $pad / 2}] <= [$core xMax]} {incr column} {
  for {set row 0} {[expr {$pitch / 2 + $row * $pitch + $pad / 2}] <= [$core yMax]} {incr row} {
    if {[list $column $row] eq $vdd_bump} {
      set net $aon_power_net
    } elseif {($column + $row) % 2 == $switched_parity} {
      set net $core_power_net
    } else {
      set net $ground_net
    }
    lappend bumps [list $net [expr {$pitch / 2 + $column * $pitch}] [expr {$pitch / 2 + $row * $pitch}]]
  }
}
set vdd_east [expr {$pitch / 2 + [lindex $vdd_bump 0] * $pitch + $pad / 2}]

# M8 straps: VSS and VDD_SW in turn, with every second VDD_SW track given to VDD west of its bump
set width [um $m8_width]
set track 0
set top_shapes(M8) {}
for {set y [expr {[$core yMin] + $spacing}]} {$y + $width <= [$core yMax]} {set y [expr {$y + $width + $spacing}]} {
  switch [expr {$track % 4}] {
    0 - 2 {
      add_rect $ground_net M8 [$core xMin] $y [$core xMax] [expr {$y + $width}]
    }
    1 {
      add_rect $core_power_net M8 [$core xMin] $y [$core xMax] [expr {$y + $width}]
    }
    3 {
      add_rect $aon_power_net M8 [$core xMin] $y $vdd_east [expr {$y + $width}]
      add_rect $core_power_net M8 [expr {$vdd_east + $spacing}] $y [$core xMax] [expr {$y + $width}]
    }
  }
  incr track
}

# M9 straps, broken around the pads of other nets
proc strap_pieces {net x0 x1 y0 y1} {
  global bumps pad spacing
  set cuts {}
  foreach bump $bumps {
    lassign $bump bump_net bump_x bump_y
    set overlaps [expr {$x1 > $bump_x - $pad / 2 && $x0 < $bump_x + $pad / 2}]
    if {$bump_net eq $net && $overlaps} {
      continue
    }

    # Cut a strap of the pad's own net too where it passes the pad closer than the spacing rule
    if {$x1 + $spacing > $bump_x - $pad / 2 && $x0 - $spacing < $bump_x + $pad / 2} {
      lappend cuts [list [expr {$bump_y - $pad / 2 - $spacing}] [expr {$bump_y + $pad / 2 + $spacing}]]
    }
  }
  set pieces {}
  set start $y0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_y0 cut_y1
    if {$cut_y0 > $start} {
      lappend pieces [list $start $cut_y0]
    }
    set start [expr {max($start, $cut_y1)}]
  }
  if {$y1 > $start} {
    lappend pieces [list $start $y1]
  }
  return $pieces
}

set width [um $m9_width]
set track 0
set top_shapes(M9) {}
for {set x [expr {[$core xMin] + $spacing}]} {$x + $width <= [$core xMax]} {set x [expr {$x + $width + $spacing}]} {
  switch [expr {$track % 4}] {
    0 - 2 {
      set net $ground_net
    }
    1 {
      set net $core_power_net
    }
    3 {
      set net [expr {$x + $width <= $vdd_east ? $aon_power_net : $core_power_net}]
    }
  }
  foreach piece [strap_pieces $net $x [expr {$x + $width}] [$core yMin] [$core yMax]] {
    add_rect $net M9 $x [lindex $piece 0] [expr {$x + $width}] [lindex $piece 1]
  }
  incr track
}

set joined_shapes [dict create]
set v7 [connect_layers M7 M8 V7 [um $v7_cut_pitch]]
set v8 [connect_layers M8 M9 V8 [um $v8_cut_pitch]]

# Drop the short M9 pieces left between a pad and the core edge that cross no strap of their own net
set kept {}
foreach shape $top_shapes(M9) {
  set sbox [lindex $shape end]
  if {[dict exists $joined_shapes $sbox]} {
    lappend kept $shape
  } else {
    odb::dbSBox_destroy $sbox
  }
}
stage_log "[expr {[llength $top_shapes(M9)] - [llength $kept]}] unconnected M9 pieces dropped"
set top_shapes(M9) $kept
stage_log "upper grid: [llength $top_shapes(M8)] M8 and [llength $top_shapes(M9)] M9 shapes, $v7 V7 and $v8 V8 arrays"

# Landing pads, which are also the block's supply pins
#
# M9 may be at most 2 um wide, so a pad is three bars across the straps of its own net, which the other nets' straps
# leave clear. A bar joins those straps on M9 itself and gets no V8 array of its own, because such an array would
# overlap the straps' arrays under it.
set bar_half [expr {[um $m9_width] / 2}]
foreach bump $bumps {
  lassign $bump net x y
  set x0 [expr {$x - $pad / 2}]
  set x1 [expr {$x + $pad / 2}]
  set bterm [[block] findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [net_named $net] $net]
    $bterm setIoType INOUT
    $bterm setSigType [[net_named $net] getSigType]
    $bterm setSpecial
  }
  foreach offset $pad_bars {
    set y0 [expr {$y + [um $offset] - $bar_half}]
    set y1 [expr {$y + [um $offset] + $bar_half}]
    set covered 0
    foreach shape $top_shapes(M9) {
      lassign $shape strap_net sx0 sy0 sx1 sy1
      if {$strap_net eq $net && $sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
        incr covered
      }
    }
    if {$covered == 0} {
      fail [format "a bar of the %s pad at %.1f %.1f crosses no strap of its net" $net [dbu_um $x] [dbu_um $y]]
    }
    add_rect $net M9 $x0 $y0 $x1 $y1
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer M9] $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
  }
  stage_log [format "bump %-7s at %.1f %.1f" $net [dbu_um $x] [dbu_um $y]]
}

# Check every supply net in one piece
foreach net_name [list $aon_power_net $core_power_net $ground_net] {
  check_power_grid -net $net_name -floorplanning
}
check_supplies
save_stage $stage

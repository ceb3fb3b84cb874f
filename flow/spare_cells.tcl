# spare cells for metal-only changes
# Each group holds one cell of every kind below and a tie-low cell that holds all their inputs, so that a later
# change can take any of them by its wires alone. The groups stand on a lattice over the standard-cell area. Their
# names start with spare_, which the loadless check reads, and they are kept from every repair. The tree and the repairs add about a fifth to the cells counted
# here, so 1.2% now is about 1% of the finished block.
set spare_kinds {INVx2 BUFx4 NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 XOR2x1}
set spare_share 0.012
set spare_halo 4.0

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set logic_cells 0
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $micron}
    }]
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr logic_cells
  }
}
set groups_wanted [expr {int(ceil($spare_share * $logic_cells / [llength $spare_kinds]))}]

proc on_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left - $::spare_halo && $x < $right + $::spare_halo && $y > $bottom - $::spare_halo
        && $y < $top + $::spare_halo} {
      return 1
    }
  }
  return 0
}

# A point on a macro moves to the nearest free place within half a lattice step, so that the strips and channels
# beside the macros keep their groups.
proc free_point {x y} {
  if {![on_macro $x $y]} {
    return [list $x $y]
  }
  for {set step 1} {$step <= $::spare_reach} {incr step} {
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set near_x [expr {$x + $dx * $step}]
      set near_y [expr {$y + $dy * $step}]
      if {$near_x > $::core_left && $near_x < $::core_left + $::core_width && $near_y > $::core_bottom
          && $near_y < $::core_bottom + $::core_height && ![on_macro $near_x $near_y]} {
        return [list $near_x $near_y]
      }
    }
  }
  return {}
}

# the lattice, made finer until it has room for every group
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
set columns 4
while 1 {
  set rows [expr {int(round($columns * $core_height / $core_width))}]
  set spare_reach [expr {int($core_width / $columns / 2)}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_left + ($column + 0.5) * $core_width / $columns}]
      set y [expr {$core_bottom + ($row + 0.5) * $core_height / $rows}]
      set point [free_point $x $y]
      if {[llength $point]} {
        lappend points $point
      }
    }
  }
  if {[llength $points] >= $groups_wanted} {
    break
  }
  incr columns
}

# the finest lattice that fits has some points over, so every group keeps an even share of them
set lattice $points
set spread {}
for {set group 0} {$group < $groups_wanted} {incr group} {
  lappend spread [lindex $points [expr {$group * [llength $points] / $groups_wanted}]]
}
set points $spread

# In a narrow strip beside a macro the even share can leave a stretch of the core edge out of reach. While a core
# point outside the macros' halos is farther than the reach from every group, the nearest lattice point left over
# joins, or the point itself where no left-over point is near enough.
if {$spare_fill_reach > 0} {
  set added 0
  while {$added < 12} {
    set worst 0.0
    set worst_point {}
    for {set x $core_left} {$x <= $core_left + $core_width} {set x [expr {$x + 5.0}]} {
      for {set y $core_bottom} {$y <= $core_bottom + $core_height} {set y [expr {$y + 5.0}]} {
        if {[on_macro $x $y]} {
          continue
        }
        set nearest 1e9
        foreach point $points {
          lassign $point point_x point_y
          set nearest [expr {min($nearest, hypot($x - $point_x, $y - $point_y))}]
        }
        if {$nearest > $worst} {
          set worst $nearest
          set worst_point [list $x $y]
        }
      }
    }
    if {$worst <= $spare_fill_reach} {
      break
    }
    lassign $worst_point x y
    set best {}
    set best_distance $spare_fill_reach
    foreach point $lattice {
      lassign $point point_x point_y
      set distance [expr {hypot($x - $point_x, $y - $point_y)}]
      if {$point ni $points && $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    if {![llength $best]} {
      set best [list [expr {min($x, $core_left + $core_width - 6.0)}] [expr {min($y, $core_bottom + $core_height - 1.0)}]]
    }
    lappend points $best
    incr added
  }
  puts [format "spare cells: %d groups added for core points over %.1f um from every group" $added $spare_fill_reach]
}

set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set group 0
foreach point $points {
  lassign $point x y
  set prefix spare_g${group}
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation [expr {int($x * $micron)}] [expr {int($y * $micron)}]
  $tie setPlacementStatus PLACED
  set cells [list $tie]
  set offset 0
  foreach kind $spare_kinds {
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        $term connect $tie_net
      }
    }
    incr offset [$master getWidth]
    $inst setLocation [expr {int($x * $micron) + $offset}] [expr {int($y * $micron)}]
    $inst setPlacementStatus PLACED
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr group
}
puts [format "spare cells: %d groups of %d cells and a tie, a lattice of %d by %d over %d logic cells" $group \
  [llength $spare_kinds] $columns $rows $logic_cells]

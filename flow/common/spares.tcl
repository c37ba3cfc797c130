# SPARE CELL CLUSTERS
# A regular grid of clusters over the region (x0 y0 x1 y1 in database units). A grid point is dropped when its
# cluster would touch a macro with its halo, or a channel narrower than SPARE_CHANNEL_MAX between two macros. The
# settings SPARE_MIX, SPARE_PITCH, SPARE_CLUSTERS, SPARE_TIE_CELL and SPARE_TIE_FANOUT come from the level.
proc insert_spare_cells {region halo} {
  upvar #0 SPARE_MIX mix SPARE_PITCH pitch SPARE_CLUSTERS expected SPARE_CHANNEL_MAX channel_max
  upvar #0 SPARE_TIE_CELL tie_name SPARE_TIE_FANOUT tie_fanout
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign $region x0 y0 x1 y1
  lassign [lmap value $halo {ord::microns_to_dbu $value}] halo_x halo_y
  lassign [lmap value $pitch {ord::microns_to_dbu $value}] pitch_x pitch_y

  # Cluster footprint
  set cells {}
  set width 0
  foreach {name count} $mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare cell $name is not in the loaded libraries"
    }
    for {set k 0} {$k < $count} {incr k} {
      lappend cells $master
      incr width [$master getWidth]
    }
  }
  set tie_master [$db findMaster $tie_name]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_width [expr {($width / 2 / $site_width + 4) * $site_width}]

  # Keep-outs
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
  }
  set limit [ord::microns_to_dbu $channel_max]
  set channels {}
  foreach a $blocked {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $blocked {
      lassign $b bx0 by0 bx1 by1
      set low [expr {max($ay0, $by0)}]
      set high [expr {min($ay1, $by1)}]
      if {$bx0 > $ax1 && $bx0 - $ax1 < $limit && $high > $low} {
        lappend channels [list $ax1 $low $bx0 $high]
      }
      set low [expr {max($ax0, $bx0)}]
      set high [expr {min($ax1, $bx1)}]
      if {$by0 > $ay1 && $by0 - $ay1 < $limit && $high > $low} {
        lappend channels [list $low $ay1 $high $by0]
      }
    }
  }
  lappend blocked {*}$channels

  # Grid points
  set columns [expr {($x1 - $x0) / $pitch_x}]
  set rows [expr {($y1 - $y0) / $pitch_y}]
  set left [expr {$x0 + ($x1 - $x0 - $columns * $pitch_x + $pitch_x) / 2}]
  set bottom [expr {$y0 + ($y1 - $y0 - $rows * $pitch_y + $pitch_y) / 2}]
  set points {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$left + $i * $pitch_x}]
      set y [expr {$bottom + $j * $pitch_y}]
      set footprint [list [expr {$x - $row_width / 2}] [expr {$y - 2 * $row_height}] \
        [expr {$x + $row_width / 2}] [expr {$y + 2 * $row_height}]]
      lassign $footprint fx0 fy0 fx1 fy1
      if {$fx0 < $x0 || $fy0 < $y0 || $fx1 > $x1 || $fy1 > $y1} {
        continue
      }
      set clear 1
      foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$fx0 < $bx1 && $bx0 < $fx1 && $fy0 < $by1 && $by0 < $fy1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] != $expected} {
    error "spare grid gives [llength $points] clusters, settings ask for $expected"
  }

  # Cells
  # Two rows a cluster, from the row boundary at the grid point, in the rows' own orientation. Legalization
  # later moves them by a few sites at most.
  set core [$block getCoreArea]
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  set created 0
  set ties 0
  set cluster 0
  foreach point $points {
    lassign $point x y
    set start_x [expr {($x - $row_width / 2 - [$core xMin]) / $site_width * $site_width + [$core xMin]}]
    set place_x $start_x
    set place_y [expr {($y - [$core yMin]) / $row_height * $row_height + [$core yMin]}]
    set loads {}
    set kept {}
    set counts [dict create]
    foreach master $cells {
      regexp {^([A-Z0-9]+?)x} [$master getName] -> type
      set type [string tolower $type]
      dict incr counts $type
      set number [expr {[dict get $counts $type] - 1}]
      set inst [odb::dbInst_create $block $master spare_${cluster}_${type}_$number]
      if {$place_x + [$master getWidth] > $start_x + $row_width} {
        set place_x $start_x
        incr place_y $row_height
      }
      $inst setOrient [dict get $orients $place_y]
      $inst setLocation $place_x $place_y
      $inst setPlacementStatus PLACED
      incr place_x [$master getWidth]

      if {![regexp {^(SDF|DFF)} [$master getName]]} {
        lappend kept $inst
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      incr created
    }

    # Ties
    for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
      set number [expr {$first / $tie_fanout}]
      set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$number]
      set net [odb::dbNet_create $block spare_${cluster}_low_$number]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $tie setOrient [dict get $orients $place_y]
      $tie setLocation $place_x $place_y
      $tie setPlacementStatus PLACED
      lappend kept $tie
      $net setDoNotTouch 1
      incr place_x [$tie_master getWidth]
      incr ties
    }

    # An instance takes no new connection once it is dont_touch, so this comes last. Flops are left free,
    # because the tree builder stops on a dont_touch flop (ODB-0370).
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    incr cluster
  }
  puts "spare cells: $created in $cluster clusters, with $ties ties"
  return $created
}

# Top level partition and band placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Find the partitions, u_port0 to u_port5 in name order
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]

# Place the partitions west to east in one row on the south strip, flush east
# All six keep R0, so each sees the same tracks and one abstract serves them.
set pitch [expr {$partition_width + $::env(TOP_CHANNEL)}]
set row_x [expr {$core_ux - [llength $partitions] * $pitch + $::env(TOP_CHANNEL)}]
set row_y [expr {$core_ly + $::env(TOP_SOUTH_STRIP)}]
set index 0
foreach inst $partitions {
  set x [expr {$row_x + $index * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-8s at %8.3f %8.3f R0" [$inst getName] $x $row_y]
  incr index
}

# Collect a group's registers by name and the logic in front of them
# Band stages also hold the gates that feed their registers, such as the
# valid masks and the merge of the read returns. Those gates carry no stage
# name, so they are found by walking back from each register's data input to
# the registers, ports and partitions that drive them, taking a gate only
# where it feeds this group alone.
proc band_members {block pattern depth_limit} {
  set members [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      dict set members [$inst getName] $inst
      set data [$inst findITerm D]
      if {$data ne "NULL" && [$data getNet] ne "NULL"} {
        lappend nets [$data getNet]
      }
    }
  }
  for {set depth 0} {$depth < $depth_limit && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $members [$driver getName]]
            || [$driver getRegion] ne "NULL"} {
          continue
        }
        set private 1
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
            set private 0
          }
        }
        if {!$private} {
          continue
        }
        dict set members [$driver getName] $driver
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $members]
}

# Fence a group into a box of the band, centred on an x position
# The box is as wide as the group needs at half density, and at least 12 um
# or the width given.
set band_ly [expr {$row_y + $partition_height + $::env(MACRO_ROWS_HALO_Y)}]
proc fence_band {block name pattern centre band_ly band_uy {depth_limit 8} {least_width 12.0}} {
  set dbu [$block getDbUnitsPerMicron]
  set members [band_members $block $pattern $depth_limit]
  if {[llength $members] == 0} {
    error "macros: no registers match $pattern for $name"
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set width [expr {max($least_width, $area / 0.5 / ($band_uy - $band_ly))}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round(($centre - $width / 2) * $dbu)}] [expr {round($band_ly * $dbu)}] \
    [expr {round(($centre + $width / 2) * $dbu)}] [expr {round($band_uy * $dbu)}]
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "macros: %-14s %4d cells, %6.1f um2 in %5.1f um at x %8.3f" $name \
    [llength $members] $area $width $centre]
}

# Give each band stage its place from the data flow
# The hub stands over the channel between u_port1 and u_port2 and the east
# stage over the channel after u_port3, so no hop is longer than about 400 um.
# The west stage stands right beside the hub rather than after u_port0: its
# output spans feeds 0 to 2 wherever it stands, and beside the hub the band
# carries two copies of the bus at any point instead of three.
proc channel_after {partitions index} {
  set box [[lindex $partitions $index] getBBox]
  set next [[lindex $partitions [expr {$index + 1}]] getBBox]
  set dbu [[[lindex $partitions 0] getBlock] getDbUnitsPerMicron]
  return [expr {([$box xMax] + [$next xMin]) / 2.0 / $dbu}]
}
set hub_x [channel_after $partitions 1]
fence_band $block band_hub {^u_distribute\.u_band_hub\.} $hub_x $band_ly $core_uy
fence_band $block band_west {^u_distribute\.u_band_west\.} [expr {$hub_x - 15.0}] $band_ly $core_uy
fence_band $block band_east {^u_distribute\.u_band_east\.} [channel_after $partitions 3] $band_ly $core_uy
# Spread each feed stage along its partition's pins in the lower third of the band
# Each feed register sits over the pin that it drives, and the upper part of
# the band stays free for the buses that pass over the partition.
set feed_uy [expr {$band_ly + ($core_uy - $band_ly) / 3.0}]
for {set port 0} {$port < [llength $partitions]} {incr port} {
  set box [[lindex $partitions $port] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  fence_band $block band_feed$port "^u_distribute\\.u_band_feed$port\\." $centre $band_ly $feed_uy \
    8 [expr {$partition_width - 36.0}]
}

# Give the gates that a stage's registers alone drive to that stage
# Synthesis shares one inverter between the hub and both side stages, for
# example, which no single stage's input cone can claim.
proc claim_forward {block region} {
  set claimed 0
  for {set round 0} {$round < 3} {incr round} {
    set found {}
    foreach inst [$region getRegionInsts] {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set gate [$load getInst]
          set master [$gate getMaster]
          if {![$load isInputSignal] || [$gate getRegion] ne "NULL" || [$master isBlock]
              || [$master isSequential]} {
            continue
          }
          set inside 1
          foreach input [$gate getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
              continue
            }
            foreach source [[$input getNet] getITerms] {
              if {[$source isOutputSignal] && [[$source getInst] getRegion] ne $region} {
                set inside 0
              }
            }
            if {[llength [[$input getNet] getBTerms]] > 0} {
              set inside 0
            }
          }
          if {$inside} {
            lappend found $gate
          }
        }
      }
    }
    foreach gate [lsort -unique $found] {
      if {[$gate getRegion] eq "NULL"} {
        $region addInst $gate
        incr claimed
      }
    }
  }
  puts "macros: [$region getName] takes $claimed gates that its registers drive"
}
foreach region [$block getRegions] {
  claim_forward $block $region
}

# Put the launch registers at the west block's east edge, level with the band
# Their logic stays free in the west block, so only the registers are fenced.
set launch_x [expr {$row_x - $::env(MACRO_ROWS_HALO_X) - 8.0}]
fence_band $block band_launch \
  {^(u_ingress\.ing_|u_registers\.cfg_|u_distribute\.time_advanced|core_rst_n)} \
  $launch_x [expr {$band_ly - 20.0}] $core_uy 0

# Keep the west block's logic out of the band, the channels and the south strip
# Global placement would spread it along the free rows of the band. Soft
# blockages leave the fenced band stages, the MAC port buffers under each
# partition's egress pins, and later repair buffers, which legalization may
# put there, while global placement keeps to the west block.
proc soft_blockage {block lx ly ux uy} {
  set dbu [$block getDbUnitsPerMicron]
  if {$ux - $lx < 0.5} {
    return
  }
  set blockage [odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  $blockage setSoft
}
proc open_spans {lx ux openings} {
  set spans {}
  set from $lx
  foreach opening [lsort -real -index 0 $openings] {
    lassign $opening open_lx open_ux
    lappend spans [list $from $open_lx]
    set from $open_ux
  }
  lappend spans [list $from $ux]
  return $spans
}
# Block the band in two layers, the feed stages' lower third and the rest
set layers [list [list $band_ly $feed_uy] [list $feed_uy $core_uy]]
foreach layer $layers {
  lassign $layer layer_ly layer_uy
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box yMin] < $layer_uy * $dbu - 1 && [$box yMax] > $layer_ly * $dbu + 1
          && [$box xMin] >= $row_x * $dbu} {
        lappend fences [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      }
    }
  }
  foreach span [open_spans $row_x $core_ux $fences] {
    soft_blockage $block {*}[lindex $span 0] $layer_ly [lindex $span 1] $layer_uy
  }
}
set egress_windows {}
foreach inst $partitions {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend egress_windows [list [expr {$centre - 30.0}] [expr {$centre + 30.0}]]
}
foreach span [open_spans $row_x $core_ux $egress_windows] {
  soft_blockage $block {*}[lindex $span 0] $core_ly [lindex $span 1] $row_y
}
for {set port 0} {$port < [llength $partitions] - 1} {incr port} {
  set west [[lindex $partitions $port] getBBox]
  set east [[lindex $partitions [expr {$port + 1}]] getBBox]
  soft_blockage $block [expr {double([$west xMax]) / $dbu}] $row_y \
    [expr {double([$east xMin]) / $dbu}] [expr {$row_y + $partition_height}]
}
puts "macros: [llength [$block getBlockages]] soft blockages over the band, channels and south strip"

# Place the pins now that the partitions stand where the MAC ports follow them
source $::env(TOP_FLOW_DIR)/pins.tcl

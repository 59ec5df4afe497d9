set block [ord::get_db_block]
set shortest [ord::microns_to_dbu 1.0]

# rows are cut around each macro by its own halo, so that a halo can be dropped on one edge
proc cut_rows_around {block xl yl xh yh shortest} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $yl || [$box yMin] >= $yh || [$box xMax] <= $xl || [$box xMin] >= $xh} {
      continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set name [$row getName]
    set row_end [$box xMax]
    set west_sites [expr {max(0, ($xl - $x) / $pitch)}]
    set east_x [expr {$x + (($xh - $x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {max(0, ($row_end - $east_x) / $pitch)}]
    odb::dbRow_destroy $row
    if {$west_sites * $pitch >= $shortest} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites * $pitch >= $shortest} {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set keepout [odb::dbStringProperty_find $inst keepout]
  if {$keepout eq "NULL"} {
    utl::error FLW 911 "[$inst getName] has no halo"
  }
  lassign [lmap margin [$keepout getValue] {ord::microns_to_dbu $margin}] west south east north
  cut_rows_around $block [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}] $shortest
}

# the rows are already clear of the macros, so tapcell cuts nothing more
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 \
  -halo_width_y 0

# ============================================================================
# macros_wide.tcl : macro placement of the wide derivative
# ============================================================================

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# Neighbours stand five rows of 2.16 um apart, which leaves room for both
# halos, for the address pins that meet between two macros of a stack and
# for the wiring that crosses the stack between them.
set gap 10.8

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Snaps a macro to whole sites in x and to whole rows in y, taking the row
# nearest the wanted place at which its M4 pins lie on the M4 tracks.
proc place_on_grid {inst x y orientation} {
  set block  [ord::get_db_block]
  set master [$inst getMaster]
  set site   [[lindex [$block getRows] 0] getSite]
  set origin [[$block getCoreArea] xMin]
  set track  [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$track getGridPatternY 0] track_origin track_count track_pitch

  set pin   [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$orientation in {MX R180}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }

  set step [$site getWidth]
  set x    [expr {$origin + round(([ord::microns_to_dbu $x] - $origin) / double($step)) * $step}]
  set row  [expr {round([ord::microns_to_dbu $y] / double([$site getHeight]))}]
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set y [expr {($row + $shift) * [$site getHeight]}]
    if {($y + $pin_y - $track_origin) % $track_pitch == 0} break
  }
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# ---------------------------------------------------------------- macros by role
set rob     [macros_of fakeram7_64x256]
set data    [macros_of $::env(DATA_MACRO_MASTER)]
set tags    [macros_of fakeram7_64x28]
set restart [macros_of fakeram_32x46]
if {[llength $data] != 2} {
  error "macros_wide: [llength $data] macros of $::env(DATA_MACRO_MASTER), not 2"
}

lassign [size_of [lindex $rob 0]]     rob_width rob_height
lassign [size_of [lindex $data 0]]    data_width data_height
lassign [size_of [lindex $tags 0]]    tag_width tag_height
lassign [size_of [lindex $restart 0]] restart_width restart_height

# ---------------------------------------------------------------- columns
# One data column replaces the base's two. Its pin edge faces the reorder
# buffer across a channel that holds the fill and hit line registers, the
# replay slots and the reorder buffer's write muxes, so that no wide bus
# crosses a data macro. The tags and the L1 compare stand east of it,
# where only the way select and chip enable cross back to the address
# pins.
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set free_width  [expr {$core_width - $rob_width - $data_width - $tag_width}]

set host_band     [expr {$::env(WIDE_HOST_BAND) * $free_width}]
set rob_channel   [expr {$::env(WIDE_ROB_CHANNEL) * $free_width}]
set cache_channel [expr {$::env(WIDE_CACHE_CHANNEL) * $free_width}]

set rob_x         [expr {$core_lx + $host_band}]
set data_x        [expr {$rob_x + $rob_width + $rob_channel}]
set tag_x         [expr {$data_x + $data_width + $cache_channel}]
set channel_mid_x [expr {$tag_x + $tag_width / 2}]

# ---------------------------------------------------------------- rows
set cluster_height [expr {2 * $data_height + $gap}]
set free_height    [expr {$core_height - $cluster_height}]
set cluster_y      [expr {$core_ly + $::env(WIDE_CLUSTER_Y) * $free_height}]
set cluster_mid_y  [expr {$cluster_y + $cluster_height / 2}]

# ---------------------------------------------------------------- reorder buffer
set rob_y [expr {$cluster_mid_y - $rob_height - $gap / 2}]
place_on_grid [lindex $rob 0] $rob_x $rob_y MY
place_on_grid [lindex $rob 1] $rob_x [expr {$rob_y + $rob_height + $gap}] R180

# ---------------------------------------------------------------- cache data
# The north macro is turned upside down, so that both address groups meet
# in the middle of the column and the read data lie at its ends.
foreach inst $data {
  set data_[lindex [regexp -inline {u_data_(lo|hi)} [$inst getName]] 1] $inst
}
place_on_grid $data_lo $data_x $cluster_y R0
place_on_grid $data_hi $data_x [expr {$cluster_y + $data_height + $gap}] MX

# ---------------------------------------------------------------- cache tags
set tag_gap 4.32
set tag_y   [expr {$cluster_mid_y - (4 * $tag_height + 3 * $tag_gap) / 2}]
foreach inst $tags {
  place_on_grid $inst $tag_x $tag_y R0
  set tag_y [expr {$tag_y + $tag_height + $tag_gap}]
}

# ---------------------------------------------------------------- restart table
set restart_y [expr {$cluster_y + $cluster_height + $gap}]
place_on_grid [lindex $restart 0] [expr {$channel_mid_x - $restart_width / 2}] $restart_y R0

# ---------------------------------------------------------------- pin escape
# The read and write buses leave the macros on every M4 track of a short
# stretch of edge (256 pins in 12.2 um on the reorder buffer), which fills
# the horizontal tracks beside it. Cells are kept out of a band in front
# of each bus, so that its wires can turn north and south before other
# wiring joins them. The band is soft, since the row end caps stand in it.
proc keep_clear {inst bus depth} {
  set block [ord::get_db_block]
  set y_min {}
  set y_max {}
  foreach iterm [$inst getITerms] {
    if {![string match "$bus\\\[*" [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend y_min [$box yMin]
    lappend y_max [$box yMax]
  }
  set box    [$inst getBBox]
  set margin [ord::microns_to_dbu 0.54]
  set depth  [ord::microns_to_dbu $depth]
  if {[$inst getOrient] in {MY R180}} {
    set x_low  [$box xMax]
    set x_high [expr {[$box xMax] + $depth}]
  } else {
    set x_low  [expr {[$box xMin] - $depth}]
    set x_high [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x_low [expr {[tcl::mathfunc::min {*}$y_min] - $margin}] \
                   $x_high [expr {[tcl::mathfunc::max {*}$y_max] + $margin}]]
  $blockage setSoft
}

foreach inst $rob {
  keep_clear $inst rd_out $::env(ESCAPE_BAND_ROB)
  keep_clear $inst wd_in  $::env(ESCAPE_BAND_ROB)
}
foreach inst $data {
  keep_clear $inst rd_out $::env(ESCAPE_BAND_DATA)
  keep_clear $inst wd_in  $::env(ESCAPE_BAND_DATA)
}

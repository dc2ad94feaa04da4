# Floorplan stage, first hook after the netlist is read (FOOTPRINT_TCL)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell and SRAM area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  utl::error FLW 701 "expected eight SRAM macros, found [llength $macros]"
}

# Placement grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]

# Rows and M4 tracks line up every 2.16 um (8 rows, 45 tracks). The corners
# sit on that step and the core is 312 rows plus whole steps high, so an SRAM
# flush with the north edge has its pins on M4 tracks and its lower edge
# 0.24 um above a row boundary, clear of the rails.
set align $row_height
while {$align % $m4_pitch != 0} {
  incr align $row_height
}

# Frozen outline
# Sized once for release 1.4 from the 1.3 netlist and held from then on, so a
# change of synthesis moves the utilization and never the outline. The core
# is the SRAM's 312 rows plus 48 alignment steps high (187.92 um) and 4134
# sites wide, for 52% utilization about 1.19 to 1 east-west.
set core_width [expr {round(223.236 * $dbu)}]
set core_height [expr {round(187.92 * $dbu)}]

# The sizing rule on this netlist, for a re-size once the utilization leaves
# 51.5 to 52.5%: the width at 52% to the nearest site, at the frozen height.
set sized_width [expr {round(($cell_area + $macro_area) * $dbu * $dbu / (0.52 * $core_height) / $site_width) * $site_width}]
utl::info FLW 704 [format "sizing rule: core %.3f x %.3f um at 52%%, frozen %.3f x %.3f um" \
  [expr {$sized_width / double($dbu)}] [expr {$core_height / double($dbu)}] \
  [expr {$core_width / double($dbu)}] [expr {$core_height / double($dbu)}]]

set margin $align
set macro_master [[lindex $macros 0] getMaster]
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set macro_rows [expr {int(ceil(double($macro_height) / $row_height))}]
if {$core_width % $site_width != 0 || ($core_height - $macro_rows * $row_height) % $align != 0} {
  utl::error FLW 703 "frozen core [expr {$core_width / double($dbu)}] x [expr {$core_height / double($dbu)}] um is off the site and row grid"
}
set core_lx $margin
set core_ly $margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]

initialize_floorplan \
  -die_area [list 0 0 [expr {$die_ux / double($dbu)}] [expr {$die_uy / double($dbu)}]] \
  -core_area [list [expr {$core_lx / double($dbu)}] [expr {$core_ly / double($dbu)}] \
                   [expr {$core_ux / double($dbu)}] [expr {$core_uy / double($dbu)}]] \
  -site $::env(PLACE_SITE)

# Tracks for the new outline
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)

utl::info FLW 702 [format "core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2, SRAM %.1f um2, utilization %.2f%%" \
  [expr {$core_width / double($dbu)}] [expr {$core_height / double($dbu)}] \
  [expr {$die_ux / double($dbu)}] [expr {$die_uy / double($dbu)}] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ($core_width * $core_height)}]]

# SRAM row along the north edge
# Each pair faces a 10 um channel for both banks' registers, clock gates and
# hold buffers, so the west SRAM is mirrored (MY) to turn its pins east. The
# pairs are packed against the east edge, near the predictor, which leaves the
# west end of the row to the TAP and BIST controller.
set channel [expr {10 * $dbu}]
set halo_side [expr {1 * $dbu}]
set halo_south $align
set pair_pitch [expr {2 * $macro_width + $channel + 2 * $halo_side}]
set macro_y [expr {$core_uy - $macro_height}]
set banks {}
foreach inst $macros {
  lappend banks [list [$inst getName] $inst]
}
set banks [lsort -dictionary -index 0 $banks]

for {set pair 0} {$pair < 4} {incr pair} {
  set east_x [expr {$core_ux - $macro_width - (3 - $pair) * $pair_pitch}]
  set east_x [expr {$core_lx + (($east_x - $core_lx) / $site_width) * $site_width}]
  set west_x [expr {$east_x - $channel - $macro_width}]
  set west_x [expr {$core_lx + (($west_x - $core_lx) / $site_width) * $site_width}]

  set west [lindex $banks [expr {2 * $pair}] 1]
  $west setOrient MY
  $west setLocation $west_x $macro_y
  $west setPlacementStatus FIRM

  set east [lindex $banks [expr {2 * $pair + 1}] 1]
  $east setOrient R0
  $east setLocation $east_x $macro_y
  $east setPlacementStatus FIRM
}

# Halos; the one above reaches past the core edge, where nothing is placed
foreach inst $macros {
  odb::dbBox_create $inst $halo_side $halo_south $halo_side $halo_south
}

# M7 bands for the top
# A third of the M7 tracks, 4.8 um on a 14.4 um pitch from x = 4.8 um, carry
# the top's buses across the block. They are blocked for every wire and via of
# the block, its grid included.
set band_width 4.8
set band_pitch 14.4
set band_start 4.8
set die_width [expr {$die_ux / double($dbu)}]
set die_height [expr {$die_uy / double($dbu)}]
for {set x $band_start} {$x < $die_width} {set x [expr {$x + $band_pitch}]} {
  create_obstruction -layer M7 -region [list $x 0 [expr {min($x + $band_width, $die_width)}] $die_height]
}

# Row cuts, end caps and taps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [expr {$halo_side / double($dbu)}] \
  -halo_width_y [expr {$halo_south / double($dbu)}]

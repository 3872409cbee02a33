# ============================================================================
# make_tracks.tcl                 Top routing tracks on the banks' grid
# ============================================================================

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# A top wire over a bank runs on one of the M6 tracks that the bank keeps
# free, so the top's M6 tracks must lie on the banks'. A bank's tracks start
# from its own origin, and every bank stands on the core's lower edge plus a
# whole number of pitches, so the top's M6 grid starts from the core's
# lower edge. The bank placement checks that this holds.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M6]
set grid  [$block findTrackGrid $layer]

lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
set core_bottom [[$block getCoreArea] yMin]
set y_start [expr {($core_bottom + $y_origin) % $y_step}]

odb::dbTrackGrid_destroy $grid
make_tracks M6 -x_offset [expr {$x_origin / double($dbu)}] -x_pitch [expr {$x_step / double($dbu)}] \
  -y_offset [expr {$y_start / double($dbu)}] -y_pitch [expr {$y_step / double($dbu)}]
utl::info FLW 955 [format "M6 tracks from y %.3f um, every %.3f um, on the banks' grid." \
                     [expr {$y_start / double($dbu)}] [expr {$y_step / double($dbu)}]]

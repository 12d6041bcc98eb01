# ============================================================================
# floorplan.tcl
# Scan swap and outline of the top
# ============================================================================

source $::env(FLOW_LIBRARY)/scan_swap.tcl
source $::env(BLOCK_DIR)/geometry.tcl

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

utl::info FLW 943 [format "Tile %.3f x %.3f um, channel %.3f um, west and east margins %.3f um." \
  $tile_width $tile_height $channel_width $west_margin]
utl::info FLW 944 [format "Spine %.3f um high for %.3f um needed, from %.3f to %.3f um." \
  $spine_height $spine_needed $spine_low $spine_high]
utl::info FLW 945 [format "Die %.3f x %.3f um." $die_width $die_height]

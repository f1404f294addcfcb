# ============================================================================
# finish.tcl     serow_mxu supply pins and final database
# ============================================================================

source flow/top/session.tcl
read_db $top_out/5_sign.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The H-tree and padding buffers are dont_touch, and global_connect left
# their supply pins on no net (1,360 pins in the sign-off of run e6). Every
# supply pin still open is tied here to the net of its kind.
set nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set tied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $nets $type] || [$iterm getNet] ne "NULL"} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [dict get $nets $type]
    $inst setDoNotTouch $held
    incr tied
  }
}
puts "supply pins tied: $tied"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db      $top_out/6_final.odb
write_def     $top_out/6_final.def
write_verilog $top_out/6_final.v
file copy -force $top_out/5_sign.spef $top_out/6_final.spef

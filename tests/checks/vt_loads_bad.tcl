# ============================================================================
# vt_loads_bad.tcl     Damaged tile copies for the Vt and load checks
# ============================================================================

read_db $::env(TILE_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

# Load copy: the scan enables of 30 flops moved onto exp_wgt_q[0]'s output
set register [$block findInst {exp_wgt_q\[0\]_reg}]
set net [[$register findITerm QN] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {$moved == 30} break
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ne $register} {
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $net
    incr moved
  }
}
write_db build/checks/bad/tile_loads.odb

# Vt copy: every second LVT or RVT cell swapped for its SLVT twin
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base vt] || [string match TAPCELL* $name]} continue
  if {[incr index] % 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db build/checks/bad/tile_vt.odb

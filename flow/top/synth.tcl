# ============================================================================
# synth.tcl     Synthesis of serow_mxu at the SS corner
# ============================================================================

yosys -import
source flow/common/kit.tcl

set out build/serow_mxu
set rtl_top [expr {[info exists ::env(TOP_RTL)] ? $::env(TOP_RTL) : "rtl/serow_mxu.sv"}]

# SLVT stays out of synthesis, so that only timing repair spends it
set liberty [kit_liberty SS {L R}]
set liberty_args {}
foreach lib $liberty {
  lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach cell [concat $kit_dont_use {SDF* ICG* DFFL* DHL* DLL*}] {
  lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

foreach lib $liberty {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
read_liberty -lib $kit_dir/lib/NLDM/fakeram_256x64.lib

# The tile is a hardened block: only its ports are elaborated here.
set sources [lsort [glob rtl/*.sv]]
set sources [lsearch -all -inline -not -exact $sources rtl/serow_mxu.sv]
read_slang --top serow_mxu --ignore-assertions --no-implicit-memories \
  --blackboxed-module mxu_tile \
  {*}$sources $rtl_top {*}[lsort [glob rtl/tile/*.sv]]

hierarchy -check -top serow_mxu
blackbox mxu_tile

# The reader tags each tile instance with the tile's own genvars as
# parameters, which no netlist reader accepts on a black box: drop them.
set dump_file $out/reports/tile_cells.il
tee -q -o $dump_file dump t:mxu_tile
set dump_text [read [set dump_channel [open $dump_file]]]
close $dump_channel
foreach name [lsort -unique [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump_text]] {
  if {[string match "parameter*" [string trim $name]]} continue
  setparam -unset $name t:mxu_tile
}

# ----------------------------------------------------------------------------
# Generic synthesis, flat
# ----------------------------------------------------------------------------

synth -flatten -top serow_mxu -run :fine
synth -top serow_mxu -run fine:check -noabc
opt -purge

# Register names
# Flops are named after their Q net before mapping, so that the flow finds
# the input registers and equivalence checking pairs them with the RTL.
splitnets
yosys rename -wire -suffix _reg {t:$_DFF_*} {t:$_SDFF_*} {t:$_DFFE_*} {t:$_SDFFE_*} {t:$_SDFFCE_*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Flops on DFFHQN, which the place step swaps for SDFH of the same drive.
# The reset synchronizers keep DFFASRHQN.
dfflibmap -liberty [kit_seq_liberty SS L] -dont_use DFFHQx4* -dont_use DFFHQNx2* -dont_use DFFHQNx3*
opt

setundef -zero

# Delay-driven mapping against the 1 ns clock
abc {*}$liberty_args {*}$dont_use_args -D 1000 \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

check -assert -mapped

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

tee -o $out/reports/synth_stat.txt stat {*}$liberty_args

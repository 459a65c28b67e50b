yosys -import

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set cell_lib $::env(SLOW_STDCELL_LIB)

# KIT CELLS AS BLACKBOXES
read_liberty -lib $cell_lib
foreach lib [concat $::env(SLOW_MACRO_LIBS) $::env(SLOW_IO_LIB)] {
  read_liberty -lib $lib
}

# ELABORATION
read_slang -j $::env(THREADS) --top $top --ignore-assertions {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# Pads, macros and the kit cells that the RTL names keep their instances and names.
setattr -set keep 1 t:sg13g2_*
setattr -set keep 1 t:RM_IHPSG13_*

synth -top $top -flatten -run :fine
synth -top $top -run fine:check
chformal -remove
delete t:\$print

# Registers take the names of the wires that they drive, so that the equivalence check can pair them.
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# FLOPS AND LATCHES
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
techmap -map $::env(LATCH_MAP)
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# LOGIC
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
# The script maps for delay like the platform's area script but inserts no buffers, since repair_design buffers
# with the placement in view and the cell count should be that of the logic.
abc -script $::env(ABC_SCRIPT) -liberty $cell_lib {*}$dont_use -constr $constraints -D $::env(ABC_PERIOD_PS)

# NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
tee -o $out/check.txt check
tee -o $out/stat.txt stat -liberty $cell_lib
write_verilog -noexpr -nohex -nodec $out/$top.v

# CELL COUNT
proc count {selection} {
  regexp {(\d+) objects} [tee -q -s result.string select -count {*}$selection] -> number
  return $number
}

set cells [count {t:sg13g2_* t:sg13g2_IOPad* %d}]
set buffers [count {t:sg13g2_buf_* t:sg13g2_tiehi t:sg13g2_tielo}]
regexp {Chip area for module [^:]*: ([0-9.]+)} [tee -q -s result.string stat -liberty $cell_lib] -> area
set file [open $out/cells.txt w]
puts $file "cells                   $cells"
puts $file "cells_without_buffers   [expr {$cells - $buffers}]"
puts $file "flops                   [count {t:sg13g2_dfrbpq_1}]"
puts $file "cell_area_um2           [format %.0f $area]"
close $file

# Kerikeri synthesis
yosys -import
package require json

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)
set slow_libs $::env(SLOW_LIBS)
set cell_lib [lindex $slow_libs 0]

# Read kit cells, pads and SRAMs as black boxes
foreach lib $slow_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL named in the design file
set includes {}
foreach folder [dict get $design inc] {
    lappend includes -I $folder
}
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$includes {*}[dict get $design files]
hierarchy -check -top $top

# Keep every kit cell that the RTL instantiates: pads, SRAMs and the wrappers' cells
setattr -set keep 1 {t:sg13g2_* t:RM_IHPSG13_*}

# Elaborate and flatten
synth -flatten -top $top -run :fine -extra-map $::env(ADDER_MAP)
synth -top $top -run fine:check -noabc -extra-map $::env(ADDER_MAP)
chformal -remove
delete {t:$print}

# Name each flop after the register it holds
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# Gate every register enable, with SCE tied low until the floorplan joins it to scan_en
clockgate -pos {*}$::env(CLOCK_GATE) -tie_lo SCE

# Map flops, then replace each with its scan twin
set dont_use {}
foreach cell $::env(DONT_USE) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
techmap -map $::env(SCAN_MAP)
opt

# Map logic for the slow corner
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
abc -script $::env(ABC_SCRIPT) -liberty $cell_lib {*}$dont_use -constr $out/abc.constr -D $::env(ABC_CLOCK_PS)
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf sg13g2_buf_1 A X

# Check and report
tee -o $out/check.txt check
check -assert -mapped
set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
tee -o $out/stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v

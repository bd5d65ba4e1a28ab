# Coder lane synthesis for the timing check
yosys -import

set out $::env(LANE_BUILD)
set cell_lib $::env(CELL_LIB)
set sram_lib $::env(SRAM_LIB)

# Read the kit cells and the SRAM macro as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
read_liberty -overwrite -setattr liberty_cell -lib $sram_lib

# Read the lane with its wrapper
read_slang -D SYNTHESIS --ignore-assertions -I $::env(RTL_DIR) --top $::env(LANE_TOP) {*}$::env(LANE_FILES)
hierarchy -check -top $::env(LANE_TOP)
setattr -set keep 1 {t:sg13g2_* t:RM_IHPSG13_*}

# Elaborate and flatten
synth -flatten -top $::env(LANE_TOP) -run :fine -extra-map $::env(ADDER_MAP)
synth -top $::env(LANE_TOP) -run fine:check -noabc -extra-map $::env(ADDER_MAP)
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# Gate register enables, as the chip flow does
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE

# Map flops to scan flops
set dont_use {-dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2}
dfflibmap -liberty $cell_lib {*}$dont_use
techmap -map $out/scan_map.v
opt

# Map logic for the slow corner
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(ABC_SCRIPT) -liberty $cell_lib {*}$dont_use -constr $out/abc.constr -D 7500
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Report
check -assert -mapped
tee -o $out/stat.txt stat -liberty $cell_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$::env(LANE_TOP).v

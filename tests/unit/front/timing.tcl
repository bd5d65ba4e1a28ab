# Front-end unit timing at the slow corner

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design $::env(UNIT)

# Clock the core domain
create_clock -name core -period 7.5 [get_ports clock]
set core_inputs [lsearch -all -inline -not [all_inputs] [get_ports clock]]

# Clock the sensor domain where the unit has one
set sensor_port [get_ports -quiet sensor_clock]
if {[llength $sensor_port] > 0} {
    create_clock -name sensor -period 20.0 $sensor_port

    # Time the crossings to one core period, as the project's sensor constraints do
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks sensor] -to [get_clocks core]
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core] -to [get_clocks sensor]
    set_false_path -hold -from [get_clocks sensor] -to [get_clocks core]
    set_false_path -hold -from [get_clocks core] -to [get_clocks sensor]
    set pads [get_ports {sensor_data[*] sensor_fval sensor_lval}]
    set_input_delay 4.5 -clock sensor $pads
    set_input_delay 4.5 -clock sensor -clock_fall -add_delay $pads
    set_input_delay 0.6 -clock sensor [get_ports sensor_reset_n]
    foreach port [concat $pads $sensor_port [get_ports sensor_reset_n]] {
        set core_inputs [lsearch -all -inline -not $core_inputs $port]
    }
}

# Budget the ports for registers in the neighbouring units
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_input_delay 0.6 -clock core $core_inputs
set_output_delay 0.5 -clock core [all_outputs]
set reset_ports [get_ports -quiet {reset_n sensor_reset_n}]
set data_inputs [all_inputs]
foreach port [concat $reset_ports [get_ports -quiet {clock sensor_clock}]] {
    set data_inputs [lsearch -all -inline -not $data_inputs $port]
}
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.01 [all_outputs]

# Report the reset recovery apart, with the reset net ideal until placement buffers it
set_ideal_network $reset_ports
set_input_transition 0.2 $reset_ports
report_checks -path_delay max -from $reset_ports -digits 3
set worst_reset 1e9
foreach path [find_timing_paths -path_delay max -from $reset_ports -group_path_count 1] {
    set worst_reset [expr {min($worst_reset, [get_property $path slack])}]
}
set_false_path -from $reset_ports

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
puts "worst slack reset [format %.3f $worst_reset] ns"
foreach clock_name {core sensor} {
    if {[llength [get_clocks -quiet $clock_name]] > 0} {
        set worst 1e9
        foreach path [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock_name]] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        puts "worst slack $clock_name [format %.3f $worst] ns"
    }
}
report_tns

# Static IR drop of a workload

# Read the typical corner, where the specification judges power
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(IR_DB)
source $platform/setRC.tcl
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
if {$::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
    puts "ir: parasitics extracted, from $::env(IR_SPEF)"
} else {
    estimate_parasitics -placement
    puts "ir: parasitics estimated from placement"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set the workload's activity
switch $::env(IR_WORKLOAD) {
    shift {
        # Random fill: every net toggles with probability one half in each shift cycle
        set_power_activity -global -activity 0.5 -duty 0.5
        set_power_activity -input -activity 0.5 -duty 0.5
    }
    func {
        # The activity of the bench's sustained workload on the final netlist
        read_vcd -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
    }
    default {
        error "ir: unknown workload $::env(IR_WORKLOAD)"
    }
}
report_power

# Feed each rail at its core supply pads, where the pad's pin meets the core ring
proc pad_sources {block net master volts path} {
    set dbu [$block getDbUnitsPerMicron]
    set file [open $path w]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {$::env(IR_ONLY_PAD) ne "" && [lsearch -exact $::env(IR_ONLY_PAD) [$inst getName]] < 0} continue
        set term [$inst findITerm [string tolower $net]]
        if {$term eq "NULL"} {
            error "ir: [$inst getName] has no [string tolower $net] pin"
        }
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $file [format "%.3f,%.3f,20.0,%.3f" $x $y $volts]
        puts [format "ir: source %s at %.1f %.1f" [$inst getName] $x $y]
        incr count
    }
    close $file
    if {$count == 0} {
        error "ir: no $master pad found"
    }
}

foreach {net master volts} [list VDD sg13g2_IOPadVdd $::env(IR_VOLTS) VSS sg13g2_IOPadVss 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    pad_sources $block $net $master $volts $::env(IR_OUT)/$net.vsrc
    analyze_power_grid -net $net -corner default -vsrc $::env(IR_OUT)/$net.vsrc \
        -voltage_file $::env(IR_OUT)/$net.voltage.csv
}

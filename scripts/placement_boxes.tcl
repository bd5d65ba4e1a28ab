# Placement outline dump
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# Label the cells by unit as the placement regions do
source flow/lane_regions.tcl
set unit_of_cell {}
foreach inst $cells unit $label {
    dict set unit_of_cell $inst $unit
}
set front_end {u_sensor_rx u_stabilizer u_wavelet_v u_wavelet_h_low u_wavelet_h_high}

set out [open $::env(PICTURE_BOXES) w]

# Write the die and every placed instance by kind
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind cell
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match "PAD*" [$master getType]] || [string match "sg13g2_IOPad*" [$master getName]] || [string match "sg13g2_Corner" [$master getName]]} {
        set kind pad
    } elseif {[string match "sg13g2_fill*" [$master getName]] || [string match "sg13g2_decap*" [$master getName]]} {
        continue
    }
    if {$kind eq "cell" && [dict exists $unit_of_cell $inst]} {
        set unit [dict get $unit_of_cell $inst]
        if {[string match lane* $unit]} {
            set kind $unit
        } elseif {$unit in $front_end} {
            set kind front
        } elseif {$unit in {u_dispatch u_context_store u_packer u_spi_regs}} {
            set kind [string range $unit 2 end]
        }
    }
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out

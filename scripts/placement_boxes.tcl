# Placement outline dump
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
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
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out

# Scan pins before stitching

# Find the scan enable behind its pad
set block [ord::get_db_block]
set scan_enable NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn"} continue
    set pad [$inst findITerm pad]
    if {[$pad getNet] ne "NULL" && [[$pad getNet] getName] eq "scan_en"} {
        set scan_enable [[$inst findITerm p2c] getNet]
    }
}
if {$scan_enable eq "NULL"} {
    error "scan pins: no pad reads port scan_en"
}

# Find the nets that tie cells drive
set tied {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                dict set tied [[$pin getNet] getName] 1
            }
        }
    }
}
proc on_tie {pin} {
    upvar #0 tied tied
    set net [$pin getNet]
    return [expr {$net ne "NULL" && [dict exists $tied [$net getName]]}]
}

# Join the test enables that synthesis tied low to scan_en
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set pin [$inst findITerm SCE]
        if {[on_tie $pin]} {
            $pin disconnect
            $pin connect $scan_enable
            incr gates
        }
    }
}

# Free the scan flops' SCE and SCD, which chain stitching drives after placement
set flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        foreach name {SCE SCD} {
            set pin [$inst findITerm $name]
            if {[on_tie $pin]} {
                $pin disconnect
            }
        }
        incr flops
    }
}
puts "scan pins: $gates clock gates on [$scan_enable getName], $flops scan flops left for stitching"

# Lockup latches at the chain heads

# A lockup latch feeds only a scan flop's SCD input, which the flop takes only while scan_en is 1. In operation and
# capture nothing that reaches a latch is captured, so the shift hold buffers ahead of it may stretch its path from
# the scan input pad. The equivalence of the final netlist with the RTL, with scan_en held at 0, shows that the latches
# change no function. The latches exist only once the chains are stitched.
set lockup_latches [get_cells -quiet scan_lockup_latch_*]
if {[llength $lockup_latches] > 0} {
    set_false_path -to [get_pins -of_objects $lockup_latches -filter "lib_pin_name == D"]
}

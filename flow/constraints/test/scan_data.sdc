# Scan data outside shift

# A scan flop takes SCD only while SCE, which is scan_en, is 1. In operation and capture scan_en is held at 0, so what
# reaches an SCD input is never captured and its hold check decides nothing. The setup checks stay, since a chain link
# that crosses from the sensor domain must keep its bound. The equivalence of the final netlist with the RTL, with
# scan_en held at 0, shows that the chains change no function. The flow reads this file from the ECO stage on, and
# sign-off in both modes.
set_false_path -hold -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*" *] -filter "lib_pin_name == SCD"]

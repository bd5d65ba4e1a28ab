# Kerikeri ECO, first session: extract the routed wires
#
# The extraction runs in a session of its own and writes the parasitics for the ECO session to read. Extracted in the
# ECO's own session, the router's off-track pieces at pad and SRAM pins were dropped from its wires, and the ECO's
# detailed route then stopped on them (DRT-1010).
source flow/setup.tcl
read_db $::env(FINAL_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $out/$top.routed.spef

# Functional mode

source flow/constraints/clocks.sdc

# Hold the test pins at their operating values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/board.sdc
source flow/constraints/sensor.sdc
source flow/constraints/spi.sdc
source flow/constraints/output.sdc
source flow/constraints/reset.sdc

# The flow reads a copy of this file from its results folder, and sign-off
# reads it from the project root.
set constraints [expr {[info exists ::env(PROJECT_ROOT)] ? "$::env(PROJECT_ROOT)/constraints" : "constraints"}]

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/ime_top_common.sdc
source $constraints/ime_top_functional.sdc
source $constraints/ime_top_crossings.sdc

# SCAN PORTS
# The tester holds scan_in low outside shift, and samples scan_out only in
# shift, so scan_out keeps only its hold check here.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival 0 [get_ports {scan_out[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# The scan inputs are selected only with scan_en high. The chains pass from
# one clock domain to another, so their links would otherwise be timed as
# crossings.
set_false_path -to [get_pins -hierarchical */SI]

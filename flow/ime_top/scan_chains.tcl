# The lanes carry chains 0 to 15 through their own ports, so the top's own
# flops go on chains 16 to 19.
set scan_chain_ports {16 17 18 19}
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# Two chains, scan_in[1:0] to scan_out[1:0].
set scan_chain_ports {0 1}
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

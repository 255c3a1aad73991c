set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set step $::env(VIEW_STEP)
set out $::env(VIEW_DIR)

# LIBRARIES
# One corner a session: with several corners loaded, write_timing_model gives
# every view the slow clock-to-output.
if {$step ne "netlist"} {
  set corner $::env(VIEW_CORNER)
  set flavour [dict get {slow SS typical TT fast FF} $corner]
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_${flavour}_nldm_2*.lib*]] {
    read_liberty $library
  }
  if {$level eq "ime_top"} {
    read_liberty $::env(LANE_VIEWS)/ime_lane_${corner}.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  }
}

read_db $::env(VIEW_DATABASE)

# NETLIST AND ABSTRACT
if {$step eq "netlist"} {
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {!$signal_pins && ![$master isBlock]} {
        lappend physical_only [$master getName]
      }
    }
  }
  set used {}
  foreach instance [[ord::get_db_block] getInsts] {
    set name [[$instance getMaster] getName]
    if {$name in $physical_only} {
      dict incr used $name
    }
  }
  dict for {name count} $used {
    puts "HANDOFF removed $name $count"
  }
  write_verilog -remove_cells $physical_only $out/$level.v
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  exit
}

# PARASITICS
# The kit has one set of extraction rules, so the corners differ only in the
# libraries loaded.
if {$step eq "parasitics"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${level}_$corner.spef
  exit
}

# Timing reads the written SPEF back. Timed straight after extract_parasitics,
# the lane's clk_core net had 4.5 fF instead of 10.0 fF and its views came out
# about 115 ps faster at SS.
read_spef $out/${level}_$corner.spef
set ::clock_tree_built 1

# CONSTRAINTS OF ONE MODE
if {$step eq "constraints"} {
  read_sdc $::env(PROJECT_ROOT)/constraints/${level}_$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $out/${level}_$::env(VIEW_MODE).sdc
  exit
}

# TIMING MODEL
if {$level eq "ime_lane"} {
  set ::env(TIMING_VIEWS) 1
  read_sdc $::env(PROJECT_ROOT)/constraints/ime_lane_flow.sdc

  # The clk_core pin sees the edge of the top's tap buffer beside it (ps), as
  # the lane's own views do.
  set_input_transition [dict get {slow 18 typical 13 fast 11} $corner] [get_ports clk_core]
} else {
  # The top's common constraints put a driving cell on every input, which
  # write_timing_model would count into every arc, and this OpenSTA has no
  # command that takes a driving cell off again (set_input_transition does not
  # override one). set_driving_cell is therefore a no-op while they are read,
  # and the inputs keep an ideal edge.
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  read_sdc $::env(PROJECT_ROOT)/constraints/ime_top_func.sdc
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

# PORT BUFFERS IN REPAIR
# The buffer beside each port is dont_touch, and repair_design stops with
# RSZ-3006 where it would buffer a net ahead of one. The buffers are freed
# for a repair and held again after it, each on its own cell: a buffer that
# the repair resized is put back, so that every port keeps the same buffer.
proc free_port_buffers {} {
  set freed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *port_buffer* [$inst getName]] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend freed [list $inst [[$inst getMaster] getName]]
    }
  }
  return $freed
}

proc hold_port_buffers {freed} {
  set restored 0
  foreach entry $freed {
    lassign $entry inst master_name
    if {[[$inst getMaster] getName] ne $master_name} {
      replace_cell [$inst getName] $master_name
      incr restored
    }
    $inst setDoNotTouch 1
  }
  utl::info FLW 958 "Port buffers: [llength $freed] held again, $restored put back on their own cell."
}

# HOLD REPAIR
# The hold repair stopped at its first endpoint with RSZ-3009 on the closure
# build, trying to buffer the net from scan_in[16] to its port buffer, and
# repaired nothing (7,518 endpoints left). The nets between the ports and
# their buffers are held, and the buffers themselves are freed, because an
# output's hold buffers go between its driver and its port buffer (the
# register port's read data). A net that still stops the repair is held and
# the repair runs again, and RSZ-0060 at the buffer limit ends it with what
# was inserted.
proc hold_port_nets {} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr held
    }
  }
  utl::info FLW 954 "Hold repair: $held port nets held."
}

proc repair_hold {args} {
  hold_port_nets
  set freed [free_port_buffers]
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {repair_timing -hold {*}$args -verbose} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {[regexp {RSZ-0060} $log]} {
      utl::warn FLW 919 "Hold repair stopped at the buffer limit: $message"
      break
    }
    if {![regexp {insert_buffer failed on drvr_pin '([^']+)'} $log -> driver_pin] || $attempt == 6} {
      hold_port_buffers $freed
      error "hold repair: $message"
    }
    set driver [get_pins -quiet $driver_pin]
    if {$driver eq ""} {
      set driver [get_ports $driver_pin]
    }
    set_dont_touch [get_nets -of_objects $driver]
    utl::warn FLW 955 "Hold repair stopped at $driver_pin (attempt $attempt); its net is held and the repair runs again."
  }
  hold_port_buffers $freed
}

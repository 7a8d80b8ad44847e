# Pins: inputs and the register port west, outputs east

source flow/settings.tcl
read_views
read_db $build/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set height [expr {double([$die yMax]) / $dbu}]

proc span {from to} {
  return [format "%.2f-%.2f" [expr {$from * $::height}] [expr {$to * $::height}]]
}

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# The clock enters at the middle of the west edge.
place_pin -pin_name clk -layer $pin_layer -location [list 0 [expr {$height / 2}]] -force_to_die_boundary

# west edge
set_io_pin_constraint -region left:[span 0.56 0.82] \
  -pin_names [ports reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*]
set_io_pin_constraint -region left:[span 0.36 0.48] \
  -pin_names [ports rst_n in_valid in_i* in_q*]
set_io_pin_constraint -region left:[span 0.14 0.30] \
  -pin_names [ports test_mode scan_en scan_in*]

# east edge
set_io_pin_constraint -region right:[span 0.40 0.60] \
  -pin_names [ports out_*]
set_io_pin_constraint -region right:[span 0.14 0.30] \
  -pin_names [ports scan_out*]

place_pins -hor_layers $pin_layer -ver_layers Metal2 \
  -exclude top:* -exclude bottom:* -corner_avoidance 50

save_stage pins

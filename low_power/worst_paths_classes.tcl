frame_timing {
  title "frame timing, with the search and confirmation"
  to {get_pins {u_frame_timing.*/D u_header_correlator.peak_magnitude*/D}}
}
correlator_cordic {
  title "correlator CORDIC"
  to {get_pins u_header_correlator.u_cordic_vectoring.*/D}
}
sram_read {
  title "SRAM read to capture registers"
  through {get_pins u_slot_buffer.u_bank*.u_macro/A_DOUT*}
  to {get_pins u_slot_buffer.g_capture*/D}
}

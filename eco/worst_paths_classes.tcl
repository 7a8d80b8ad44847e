frame_timing {
  title "frame timing, with the search and confirmation"
  to {get_pins {u_frame_timing.*/D u_header_correlator.peak_magnitude*/D}}
}

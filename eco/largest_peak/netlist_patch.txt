# Release 1.3 netlist patch on release 1.2's routed netlist
#
# Each change names nets and pins of release 1.2's routed netlist. New nets
# start with eco_. A gate line gives its output net, the spare cell type and
# its input pins. A register line names the RTL register that a spare flop
# becomes, its D and reset nets, and the release flop whose clock kind it must
# share. A move line takes one input pin of a release cell off its net and puts
# it on another. The build maps each gate and register onto the nearest free
# spare of its type.

# window state, held while a window is open
gate eco_confirming_or_locked_n = nor2 A=u_frame_timing.confirming B=_0419_|net1137
gate eco_holding_n = o21ai A1=u_frame_timing.confirming A2=_0419_|net1137 B1=u_frame_timing.in_window
gate eco_holding = inv A=eco_holding_n
gate eco_peak_outside_n = nand2 A=_0422_ B=u_frame_timing.in_window
gate eco_held_peak = nor2 A=eco_peak_outside_n B=eco_confirming_or_locked_n
gate eco_held_peak_n = inv A=eco_held_peak
gate eco_window_peak_n = inv A=eco_window_peak

# A held peak is taken as the window's best unless it is not larger than the
# best so far. The comparator's output arrives late and the stream's restart
# follows it through deep release logic, so the take is made next to each
# group of loads, in both polarities, from the comparator's net directly.
gate eco_larger_n = inv A=u_frame_timing._0254_ weight=6
gate eco_take_stream = a21oi A1=eco_window_peak A2=eco_larger_n B1=eco_held_peak_n weight=6
gate eco_take_n_stream = o21ai A1=eco_window_peak_n A2=u_frame_timing._0254_ B1=eco_held_peak weight=6
gate eco_take = a21oi A1=eco_window_peak A2=eco_larger_n B1=eco_held_peak_n weight=2
gate eco_take_n = o21ai A1=eco_window_peak_n A2=u_frame_timing._0254_ B1=eco_held_peak weight=2
gate eco_seed_drop = nor2 A=eco_held_peak_n B=eco_take

# decided peak: the raw peak outside windows, the noted best at a window's close
gate eco_close_n = nand2 A=u_frame_timing._0141_|net1516|net4749 B=_0423_|net10366|net12465
gate eco_no_peak = nor2 A=_0422_ B=eco_window_peak
gate eco_close_found = nor2 A=eco_close_n B=eco_no_peak
gate eco_decided_peak_n = a22oi A1=eco_holding A2=eco_close_found B1=eco_holding_n B2=_0422_
gate eco_decided_peak = inv A=eco_decided_peak_n
move _0698_ A eco_decided_peak
move u_frame_timing._0878_ A eco_decided_peak
move u_frame_timing._1113_ B eco_decided_peak
move u_frame_timing._1118_ B eco_decided_peak
move u_header_correlator._10414_ A2 eco_decided_peak

# stream and frame position restart on a new best or a flywheel
# The release logic of both takes a frame start as its ~frame_start net, or as
# a detected start (u_frame_timing._0021_, low) beside a flywheel.
gate eco_restart_stream_a = nand2 A=eco_take_n_stream B=u_frame_timing._0018_ weight=6
gate eco_restart_stream_b = nand2 A=eco_take_n_stream B=u_frame_timing._0018_ weight=6
gate eco_restart_n_stream = nor2 A=eco_take_stream B=u_frame_timing._0567_ weight=6
gate eco_flywheel_n = inv A=u_frame_timing._0567_ weight=3
gate eco_restart_position = nand2 A=eco_take_n B=eco_flywheel_n weight=3
gate eco_restart_n_position = inv A=eco_restart_position weight=3
move u_frame_timing._1013_ C eco_take_n_stream
move u_frame_timing._1053_ A eco_restart_stream_a
move u_frame_timing._1497_ A eco_restart_stream_a
move u_frame_timing._1585_ B1 eco_restart_stream_a
move u_frame_timing._1590_ B2 eco_restart_stream_a
move u_frame_timing._1599_ B eco_restart_stream_b
move u_frame_timing._1604_ A eco_restart_stream_b
move u_frame_timing._1723_ B1 eco_restart_stream_b
move u_frame_timing._1579_ B1 eco_restart_stream_b
move u_frame_timing._1585_ A1 eco_restart_n_stream
move u_frame_timing._1596_ B eco_restart_n_stream
move u_frame_timing._1602_ B eco_restart_n_stream
move u_frame_timing._1725_ A2 eco_restart_n_stream
move u_frame_timing._1163_ A2 eco_take_n
move u_frame_timing._1156_ A eco_restart_position
move u_frame_timing._1167_ A eco_restart_position
move u_frame_timing._1168_ A2 eco_restart_position
move u_frame_timing._1162_ A2 eco_restart_n_position

# decision index of a frame that starts at the window's best
gate eco_held_not_taken_n = nand2 A=eco_window_peak B=eco_take_n weight=2
gate eco_from_best = nor2 weight=2 A=u_frame_timing._0024_|u_frame_timing._0025_|u_frame_timing._0303_ B=eco_held_not_taken_n
gate eco_from_best_n = inv A=eco_from_best
gate eco_index0_n = a22oi A1=eco_from_best A2=eco_since_best0 B1=eco_from_best_n B2=@D:u_frame_timing.decision_index[0]$_DFFE_PP0P_
gate eco_index0 = inv A=eco_index0_n
gate eco_index1_n = a22oi A1=eco_from_best A2=eco_since_best1 B1=eco_from_best_n B2=@D:u_frame_timing.decision_index[1]$_DFFE_PP0P_
gate eco_index1 = inv A=eco_index1_n
gate eco_index2_n = a22oi A1=eco_from_best A2=eco_since_best2 B1=eco_from_best_n B2=@D:u_frame_timing.decision_index[2]$_DFFE_PP0P_
gate eco_index2 = inv A=eco_index2_n
move u_frame_timing.decision_index[0]$_DFFE_PP0P_ D eco_index0
move u_frame_timing.decision_index[1]$_DFFE_PP0P_ D eco_index1
move u_frame_timing.decision_index[2]$_DFFE_PP0P_ D eco_index2

# best-peak register loads on a window's best too
gate eco_not_opened_or_taken = nor2 A=u_frame_timing._0261_ B=eco_take
move u_frame_timing._1121_ B eco_not_opened_or_taken

# window_peak
gate eco_not_cleared = nor2 A=_0426_|net1147|net1148|net7131|net12025|net1145 B=u_frame_timing._0022_|u_frame_timing._0026_|net2967|net8704
gate eco_no_take_held = nor2 A=eco_take B=eco_window_peak
gate eco_best = nand2 A=u_frame_timing._0262_ B=u_frame_timing._0255_
gate eco_kept = nor2 A=eco_best B=eco_no_take_held
gate eco_window_peak_next_n = nand2 A=eco_not_cleared B=eco_kept
gate eco_window_peak_next = inv A=eco_window_peak_next_n
register eco_window_peak = u_frame_timing.window_peak D=eco_window_peak_next like=u_frame_timing.locked$_DFFE_PP0P_

# since_best, decisions from the window's best plus one
gate eco_since0_toggle_n = xnor2 A=eco_since_best0 B=u_frame_timing._0141_|net1516|net4749
gate eco_since_best0_next = nor2 A=eco_take B=eco_since0_toggle_n
gate eco_carry1_n = nand2 A=u_frame_timing._0141_|net1516|net4749 B=eco_since_best0
gate eco_since1_sum_n = xor2 A=eco_since_best1 B=eco_carry1_n
gate eco_since_best1_next = nand2 A=eco_take_n B=eco_since1_sum_n
gate eco_since_best1_n = inv A=eco_since_best1
gate eco_carry2 = nor2 A=eco_carry1_n B=eco_since_best1_n
gate eco_since2_toggle_n = xnor2 A=eco_since_best2 B=eco_carry2
gate eco_since_best2_next = nor2 A=eco_take B=eco_since2_toggle_n
register eco_since_best0 = u_frame_timing.since_best[0] D=eco_since_best0_next like=u_frame_timing.locked$_DFFE_PP0P_
register eco_since_best1 = u_frame_timing.since_best[1] D=eco_since_best1_next like=u_frame_timing.locked$_DFFE_PP0P_
register eco_since_best2 = u_frame_timing.since_best[2] D=eco_since_best2_next like=u_frame_timing.locked$_DFFE_PP0P_

# seed of a window peak that is not the best is dropped
gate eco_seed_kept = nor2 A=net1147 B=eco_seed_drop
move u_header_correlator._10637_ A eco_seed_kept

# ID bit 0
gate eco_id_term_n = inv A=u_register_port._0117_
gate eco_id_term = nor2 A=eco_id_term_n B=u_register_port._0132_
move u_register_port._0815_ A eco_id_term

# Report window fix on spare cells

# New registers
# Each is a spare flop of a clk_core group, renamed to the register that synthesis of the patched RTL gives, and
# its D takes the net of the gate named last. Names are as the database holds them, with escaped brackets.
set fix_flops {
  {flag       {u_ring.u_scheduler.events\[2\]$_DFF_PP0_}            {u_ring.u_scheduler.events\[2\]}            flag_next}
  {clear_last {u_ring.u_scheduler.events_clear_last\[2\]$_DFF_PP0_} {u_ring.u_scheduler.events_clear_last\[2\]} clear}
}

# Spare gates
# Inputs name a function net of the base (find_nets.py), a new register, another gate's output, the read pin of
# bit 2 that the mux takes over, or a tie of the gate's group (low, high). The flag follows
#   flag <= report_close | (flag & ~(clear & ~clear_last))
# and the read term passes the inverted flag in place of the read pin while the held address is EVENTS.
set fix_gates {
  {write_data_n   sg13g2_inv_1   {A hold_data_2}                           Y}
  {clear          sg13g2_nor2_1  {A write_events B write_data_n}           Y}
  {clear_last_n   sg13g2_inv_1   {A clear_last}                            Y}
  {flag_n         sg13g2_xor2_1  {A flag B high}                           X}
  {flag_kept      sg13g2_a21oi_1 {A1 clear A2 clear_last_n B1 flag_n}      Y}
  {flag_kept_n    sg13g2_nor2_1  {A flag_kept B low}                       Y}
  {report_close_n sg13g2_nand2_1 {A window_close B report}                 Y}
  {flag_next      sg13g2_nand2_1 {A report_close_n B flag_kept_n}          Y}
  {read_term      sg13g2_mux2_1  {A0 read_pin A1 flag_n S events_address}  X}
}

# Function nets and the sense that the gates above take
set fix_functions {
  hold_data_2    true
  write_events   inverted
  window_close   true
  report         true
  events_address true
}

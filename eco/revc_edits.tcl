# Revision C on revision B's routed database: each new function and the spare
# that takes it. Names are those of revision B's database; a net named revc_*
# is new. Sourced by flow/eco_c.tcl, whose procedures check every name.
#
# CTRL[1], impulse_off, on an ungated clk leaf:
#   next = write CTRL ? access_data[1] : impulse_off
# _058370_ is low in a CTRL write (it holds u_regs.run in revision B).
# STATUS[5], impulse, on an ungated clk leaf:
#   next = carrier 0 with the flag | impulse & ~(access_data[5] & write STATUS)
# _045598_ is low in a STATUS write (it holds STATUS[4:0] in revision B),
# net54513 is high at every carrier 0 (it loads the impulse history), and
# net70481 is the car_impulse trunk where it reaches the pilot extractor.
# The gate: every load of the trunk moves behind a mux that gives 0 while
# impulse_off is 1. The read data: CTRL and STATUS reads take the new bits in
# place of revision B's 0, selected where the read value loads (_021482_) and
# the address is CTRL (_021524_) or STATUS (_021513_).

# the gate on the car_impulse trunk, its A1 left on the group's tie-low net
eco_move_loads net70481 revc_impulse_gated
eco_use "impulse gate: car_impulse & ~CTRL[1]" spare_channel1_04_mux2 \
  {A0 net70481 S revc_impulse_off X revc_impulse_gated}

# CTRL[1]
eco_use "CTRL[1] next state" spare_channel1_05_mux2 \
  {A0 u_regs.access_data[1] A1 revc_impulse_off S _058370_ X revc_impulse_off_next}
eco_use "CTRL[1] register" spare_channel1_05_flop \
  {D revc_impulse_off_next Q revc_impulse_off}

# STATUS[5]
eco_use "STATUS write strobe" spare_channel1_05_inv \
  {A _045598_ Y revc_status_write}
eco_use "STATUS[5] kept: impulse & ~(data[5] & write)" spare_channel1_05_a21oi \
  {A1 u_regs.access_data[5] A2 revc_status_write B1 revc_impulse_status_n Y revc_status_keep}
eco_use "STATUS[5] next state, inverted" spare_channel1_04_a21oi \
  {A1 net54513 A2 net70481 B1 revc_status_keep Y revc_status_next_n}
eco_use "STATUS[5] next state" spare_channel1_04_inv \
  {A revc_status_next_n Y revc_status_next}
eco_use "STATUS[5] register" spare_channel1_04_flop \
  {D revc_status_next Q revc_impulse_status Q_N revc_impulse_status_n}

# read data bits 1 and 5
eco_use "CTRL read select, inverted" spare_channel1_06_nand2 \
  {A _021482_ B _021524_ Y revc_read1_select_n}
eco_use "read data bit 1" spare_channel1_06_mux2 \
  {A0 revc_impulse_off A1 _021581_ S revc_read1_select_n X revc_read1_next}
eco_move_pin u_regs.core_read_data\[1\]\$_DFFE_PP_ D revc_read1_next
eco_use "STATUS read select, inverted" spare_channel1_07_nand2 \
  {A _021482_ B _021513_ Y revc_read5_select_n}
eco_use "read data bit 5" spare_channel1_07_mux2 \
  {A0 revc_impulse_status A1 _058825_ S revc_read5_select_n X revc_read5_next}
eco_move_pin u_regs.core_read_data\[5\]\$_DFFE_PP_ D revc_read5_next

# the two registers: clock, reset and scan enable from trees of these anchors,
# each register in a clk chain beside it
eco_register spare_channel1_05_flop u_regs.status\[0\]\$_DFF_PP0_
eco_register spare_channel1_04_flop u_regs.status\[0\]\$_DFF_PP0_

# ----------------------------------------------------------------------------
# fix.map : the bridge's refusal mapped onto spare cells
# ----------------------------------------------------------------------------
# One gate a line: name, spare cell, then pin=signal. A signal is a new net
# of this file, Q:REG or D:REG (the net on a register's Q or D pin now),
# INV:REG (the net that the one inverter on REG's Q drives), or 0 (the
# spare's own tie). A "pin" line joins a register's pin to a net of this
# file, and a "loads" line moves every load of a net to one.
#
#   refused   = !idle & !busy & !ack & host_up & request_sync
#   ack       = refused | ack (as before)
#   aborted   = refused | aborted (as before) & !(idle & !busy & !ack)
#   error_ok  = !access_error & !aborted, where !access_error was used

pending_n     sg13g2_nand2_1  A=Q:u_bridge.u_host_sync.sync_stage2  B=Q:u_bridge.u_request_sync.sync_stage2  Y=pending_n
quiet         sg13g2_nor2_1   A=Q:u_bridge.busy  B=Q:u_bridge.ack  Y=quiet
idle_n        sg13g2_inv_1    A=Q:u_bridge.idle  Y=idle_n
waiting_n     sg13g2_nand2_1  A=quiet  B=idle_n  Y=waiting_n
ack_hold_n    sg13g2_inv_1    A=D:u_bridge.ack  Y=ack_hold_n
ack_next      sg13g2_o21ai_1  A1=pending_n  A2=waiting_n  B1=ack_hold_n  Y=ack_next
idle_quiet_n  sg13g2_nand2_1  A=Q:u_bridge.idle  B=quiet  Y=idle_quiet_n
abort_hold_n  sg13g2_nand2_1  A=D:u_bridge.aborted  B=idle_quiet_n  Y=abort_hold_n
abort_next    sg13g2_o21ai_1  A1=pending_n  A2=waiting_n  B1=abort_hold_n  Y=abort_next
error_ok      sg13g2_mux2_1   A0=INV:u_loader.access_error  A1=0  S=Q:u_bridge.aborted  X=error_ok

pin    u_bridge.ack/D             ack_next
pin    u_bridge.aborted/D         abort_next
loads  INV:u_loader.access_error  error_ok

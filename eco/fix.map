# ----------------------------------------------------------------------------
# fix.map : the bridge's refusal mapped onto spare cells
# ----------------------------------------------------------------------------
# One gate a line: name, spare cell, then pin=signal. A signal is a new net
# of this file, Q:REG or D:REG (the net on a register's Q or D pin now),
# INV:REG (the net that the one inverter on REG's Q drives), BOTH:A,B (the
# output of the one cell that reads both signals, or buffered copies of
# them), or 0 (the spare's own tie). A "pin" line joins a register's pin to a net of this
# file, and a "loads" line moves every load of a net to one.
#
#   refused   = !idle & !busy & !ack & host_up & request_sync
#   ack       = refused | ack (as before)
#   aborted   = refused | aborted (as before) & !(idle & !busy & !ack)
#   error_ok  = vclk_up & !access_error & !aborted, where the hclk half
#               read vclk_up & !access_error
#
# The registers' old next states arrive late, on the paths from the loader,
# so each passes one multiplexer on its data input, the faster one. A
# refusal needs !idle, so aborted's select can take the whole idle term:
#
#   ack_next   = refused ? 1 : ack (as before)
#   abort_next = (idle & quiet) | refused ? refused : aborted (as before)

# The request synchronizer resets to 1, so the kit's flop, which resets to
# 0, holds it inverted: its Q is !request_sync.
request_sync  sg13g2_inv_1    A=Q:u_bridge.u_request_sync.sync_stage2  Y=request_sync
pending_n     sg13g2_nand2_1  A=Q:u_bridge.u_host_sync.sync_stage2  B=request_sync  Y=pending_n
quiet         sg13g2_nor2_1   A=Q:u_bridge.busy  B=Q:u_bridge.ack  Y=quiet
idle_n        sg13g2_inv_1    A=Q:u_bridge.idle  Y=idle_n
waiting_n     sg13g2_nand2_1  A=quiet  B=idle_n  Y=waiting_n
refused       sg13g2_nor2_1   A=pending_n  B=waiting_n  Y=refused
refused_n     sg13g2_inv_1    A=refused  Y=refused_n
ack_next      sg13g2_mux2_1   A0=D:u_bridge.ack  A1=refused  S=refused  X=ack_next
idle_quiet_n  sg13g2_nand2_1  A=Q:u_bridge.idle  B=quiet  Y=idle_quiet_n
abort_select  sg13g2_nand2_1  A=idle_quiet_n  B=refused_n  Y=abort_select
abort_next    sg13g2_mux2_1   A0=D:u_bridge.aborted  A1=refused  S=abort_select  X=abort_next
error_ok      sg13g2_mux2_1   A0=BOTH:INV:u_loader.access_error,Q:u_bridge.u_vclk_ready_sync.sync_stage2  A1=0  S=Q:u_bridge.aborted  X=error_ok

pin    u_bridge.ack/D             ack_next
pin    u_bridge.aborted/D         abort_next
loads  BOTH:INV:u_loader.access_error,Q:u_bridge.u_vclk_ready_sync.sync_stage2  error_ok

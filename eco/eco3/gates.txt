# ECO 3 on the spares of release 1.4's top (doc/plan.rst, ECO 3)
# gate NAME FUNCTION PIN=REF ...: the nearest free spare of the function, its output on net eco3_NAME
# cut CELL/PIN REF: the pin leaves its net for REF's (CELL may be a pattern)
# split ROOT REF: the core reset tree at net ROOT is split, and the registers of edge_registers.txt take REF
# avoid SPARE ...: spares that the change leaves tied
# REF is a gate's NAME, @CELL/PIN for the net on that pin of release 1.4's top, tie1 for the nearest tie-high
# net with room, or - to keep the spare's tie

# Laid again with every other wire held, the tie nets of these spares kept a Metal1 spacing marker at the
# reset pin of spare_g43_reg_0 and at A2 of spare_g49_cplx_0 in every round, so they stay tied
avoid spare_g43_buf_0 spare_g43_mux_0 spare_g49_buf_0

# core reset before reg_ack: core_live, set at the capture and cleared by the core reset, or by rst_reg_n in
# scan mode; it enters the chain ahead of state[2]
gate live_reset mux A0=@u_table.u_lane0.fraction_29[1]$_DFF_PP0_/RESET_B A1=@u_reg_port.held_addr[3]$_DFFE_PP0P_/RESET_B S=@_20501_/S
gate live_hold nor2 A=@_23033_/X B=core_live
gate live_next inv A=live_hold
gate core_live reg D=live_next CLK=@u_reg_port.state[2]$_DFFE_PP0P_/CLK RESET_B=live_reset SCE=@u_reg_port.held_addr[10]$_DFFE_PP0P_/SCE SCD=@u_reg_port.state[2]$_DFFE_PP0P_/SCD
cut u_reg_port\.state\[2\]\$_DFFE_PP0P_/SCD core_live

# reg_ack takes core_live where CHECK would raise it
gate ack_set nor2 A=@_27877_/A1 B=@_27877_/A2
gate ack_next mux A0=@u_reg_port.reg_ack$_DFFE_PP0P_/D A1=core_live S=ack_set
cut u_reg_port\.reg_ack\$_DFFE_PP0P_/D ack_next

# ACKNOWLEDGE with reg_ack low goes to DRAIN without a request and to RETRY with one, and the count clears
# whenever ACKNOWLEDGE sees the request low; the count's output inverters are left without loads. The select
# reaches the three state multiplexers through a buffer, since the NOR alone gave them 2.8 ns edges
gate ack_state_n nand3 A=@u_reg_port.state[0]$_DFFE_PP0P_/Q B=@_23177_/C C=@_23177_/B
gate retry_select nor2 A=ack_state_n B=@u_reg_port.reg_ack$_DFFE_PP0P_/Q
gate retry_drive buf A=retry_select
gate state2_next mux A0=@u_reg_port.state[2]$_DFFE_PP0P_/D A1=retry_drive S=retry_drive
gate state1_next mux A0=@u_reg_port.state[1]$_DFFE_PP0P_/D A1=- S=retry_drive
gate state0_next mux A0=@u_reg_port.state[0]$_DFFE_PP0P_/D A1=@_23177_/D S=retry_drive
gate count_clear inv A=@_23177_/Y
gate count0_next nor2 A=@_27547_/A B=count_clear
gate count1_next nor2 A=@_27550_/A B=count_clear
cut u_reg_port\.state\[2\]\$_DFFE_PP0P_/D state2_next
cut u_reg_port\.state\[1\]\$_DFFE_PP0P_/D state1_next
cut u_reg_port\.state\[0\]\$_DFFE_PP0P_/D state0_next
cut u_reg_port\.count\[0\]\$_DFFE_PP0P_/D count0_next
cut u_reg_port\.count\[1\]\$_DFFE_PP0P_/D count1_next
free _27547_/Y
free _27550_/Y

# learning access without a bound: the time-out term loses the correction-table address bits
cut _27590_/C tie1

# held access at a register-clock reset: the held registers take no reset
cut u_reg_port\.held_(write|addr\[\d+\]|wdata\[\d+\])\$\S+/RESET_B tie1

# SRAM write at the first edge of a core reset: rst_edge_n, the synchronizer's last flop or rst_core_n in scan mode
gate edge_reset mux A0=@u_reset_core.rst_sync_n$_DFF_P_/Q A1=@_14339_/A1 S=@_14339_/S
split @_14339_/X edge_reset

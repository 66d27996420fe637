# ECO 2 on the spares of release 1.3's tile (doc/plan.rst, ECO 2)
# reg NAME SPARE D=NET: a register, its output on net eco2_NAME
# gate NAME SPARE PIN=NET ...: a gate, its output on net eco2_NAME
# cut INST/PIN NAME: the pin leaves its net for eco2_NAME
# NET is another line's NAME, @INST/PIN for the net on that pin of release 1.3's tile, or - for the tie

reg status_select spare_g38_reg_0 D=select_next
reg status_write spare_g32_reg_0 D=write_next
reg status_wdata_0 spare_g39_reg_0 D=@u_config.write_data\[2\]$_DFF_PN0_/D
reg status_wdata_1 spare_g35_reg_0 D=@u_config.write_data\[3\]$_DFF_PN0_/D
reg fault_latch spare_g20_reg_0 D=latch_next
reg fault_armed spare_g18_reg_0 D=armed_next
reg fault_seen spare_g29_reg_0 D=seen_next

# decode of 0x23 from the address and write inputs, beside their input buffers
gate decode_a spare_g38_simple_0 A=@u_config.address\[5\]$_DFF_PN0_/D B=@u_config.address\[1\]$_DFF_PN0_/D C=@u_config.address\[0\]$_DFF_PN0_/D
gate decode_b spare_g37_simple_0 A=@u_config.address\[4\]$_DFF_PN0_/D B=@u_config.address\[3\]$_DFF_PN0_/D
gate decode_c spare_g38_cplx_0 A1=decode_a A2=decode_a B1=@u_config.address\[2\]$_DFF_PN0_/D B2=@u_config.address\[2\]$_DFF_PN0_/D
gate select_next spare_g38_mux_0 A0=- A1=decode_c S=decode_b
gate write_n spare_g32_simple_0 A=decode_c B=decode_b C=@u_config.write_request$_DFF_PN0_/D
gate write_next spare_g32_inv_0 A=write_n

# latch, arming and flag
gate latch_next spare_g20_mux_0 A0=fault_latch A1=status_wdata_1 S=status_write
gate latch_n spare_g20_inv_0 A=latch_next
gate armed_hold spare_g18_cplx_0 A1=fault_armed A2=fault_armed B1=@u_projection.status_22\[0\]$_DFF_PN0_/Q B2=@u_projection.status_22\[0\]$_DFF_PN0_/Q
gate armed_next spare_g28_simple_0 A=latch_n B=armed_hold
gate clear_n spare_g39_simple_0 A=status_write B=status_wdata_0
gate seen_hold spare_g34_cplx_0 A1=fault_armed A2=@u_projection.status_22\[1\]$_DFF_PN0_/Q B1=fault_seen B2=clear_n
gate seen_next spare_g34_simple_0 A=latch_n B=seen_hold

# read-back into bits 2 and 3
gate read2_n spare_g39_cplx_0 A1=status_select A2=fault_seen B1=@u_config.cfg_rdata\[2\]$_DFF_PN0_/D
gate read2 spare_g38_inv_0 A=read2_n
gate read3_n spare_g32_cplx_0 A1=status_select A2=fault_latch B1=@u_config.cfg_rdata\[3\]$_DFF_PN0_/D B2=@u_config.cfg_rdata\[3\]$_DFF_PN0_/D
gate read3 spare_g37_cplx_0 A1=read3_n A2=read3_n B1=read3_n
cut u_config.cfg_rdata\[2\]$_DFF_PN0_/D read2
cut u_config.cfg_rdata\[3\]$_DFF_PN0_/D read3

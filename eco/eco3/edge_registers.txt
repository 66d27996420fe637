# registers in the same-cycle fan-in of an SRAM enable, address or data register, which take the edge-aligned
# core reset (patterns of release 1.4's top cells)
u_table\.u_lane\d\.(entry_tag|entry_valid|entry_word|fill_index|fill_pending|most_recent)(\[\d+\])*\$\S+
u_table\.u_lane\d\.(slot_update|slot_access|slot_access_write|slot_forward_access|slot_forward_update)(\[\d+\])*\$\S+
u_table\.u_lane\d\.(slot_same|slot_sector|slot_writer|slot_residual)(\[\d+\])*\$\S+
u_table\.u_lane\d\.(learn_capture|written_2|written_3)(\[\d+\])*\$\S+
u_table\.(waiting|wait_count)(\[\d+\])*\$\S+
u_nonius\.(result_valid|position_28)(\[\d+\])*\$\S+
u_reg_file\.(access_write|access_addr|access_wdata|learn_enable)(\[\d+\])*\$\S+

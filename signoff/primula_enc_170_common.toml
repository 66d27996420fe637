[[mode]]
name = "func"
sdc = ["constraints/170/primula_enc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/170/primula_enc.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "track_tile"
lef = "$tile/track_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/track_tile_slow.lib", typical = "$tile/track_tile_typ.lib", fast = "$tile/track_tile_fast.lib" }

# scan ports in func mode; the locked limits give every port 18 ns in shift
[[timing.port]]
name = ["scan_in*", "scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains 8 to 10 are stitched in the layout, and the tiles' chains 0 to 7 come stitched in their own layouts"

# clock-domain crossings of the register port, checked against reg_port, reg_file, sync_2ff and reset_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.ack_level", "u_reg_file.core_ready", "u_reg_port.request_level"]
reason = "the request, acknowledgement and core-ready levels of the register handshake, each through a sync_2ff in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset_reg.first_stage", "u_reset_reg.second_stage"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync in the clk_reg domain, and scan_mode bypasses it in shift"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.first_stage", "u_reset_core.second_stage"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync in the clk_core domain, and scan_mode bypasses it in shift"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
to = ["u_reg_file.access_write", "u_reg_file.access_addr", "u_reg_file.access_wdata"]
reason = "held in reg_port from before the request level rises until it falls, and copied by the core only when the synchronized request (u_reg_file.u_sync_request) is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "written by the core before it raises the acknowledgement level and held until the request falls, and captured by reg_port only when the synchronized acknowledgement (u_reg_port.u_sync_ack) is high"

# the core reset's clear of the register port's acknowledgement flag
[[crossing]]
scheme = "other"
from = ["u_reset_core.second_stage"]
to = ["u_reg_port.core_live"]
modes = ["func"]
reason = "the core reset clears core_live with no synchronizer, so that a reset up to the clk_reg edge at which reg_ack would rise is seen at once. Only reg_ack samples the flag and the state follows reg_ack an edge later, so a clear at that edge resolves either way without splitting them. A release during a capture can leave the flag set, and the synchronized core-ready, low for 32 core cycles from the reset, then sends the access round again. Case ack_reset tests the window. With scan_mode high the flag follows rst_reg_n, so there is no crossing in shift"

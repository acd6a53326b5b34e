# Sablefish-VPC sign-off settings shared by the release configurations

# Modes
# Each configuration names its grade's constraints in func_sdc and shift_sdc
# under [vars], since an included file cannot be overridden.
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["$shift_sdc"]

# SRAMs of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan chains are inserted and stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# EXOKAY is never returned, because the manager issues no exclusive access
[[allow]]
what = "unread_input"
names = ["axi_bresp[0]"]
reason = "the manager issues no exclusive access, so bit 1 alone marks SLVERR and DECERR and bit 0 is never read"

# Clock domain crossings between clk and aclk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.u_sync.stage1", "u_pt.u_reset.u_sync.stage1"]
modes = ["func"]
reason = "compute reset input, asserted asynchronously and released through two-stage synchronizers, one for the block and one for the pass-through by the east edge"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_rst_aclk.u_sync.stage1"]
modes = ["func"]
reason = "fabric reset input, asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream.u_cdc.u_data_fifo.write_gray", "u_stream.u_cdc.u_data_fifo.read_gray", "u_stream.u_cdc.u_command_fifo.write_gray", "u_stream.u_cdc.u_command_fifo.read_gray", "u_stream.u_cdc.done_gray"]
reason = "Gray-coded FIFO pointers and completed-burst count, registered in their own domain, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream.u_cdc.clk_request", "u_stream.u_cdc.fabric_request", "u_stream.u_cdc.fabric_state[1]", "u_stream.u_cdc.error_level", "u_rst_aclk.u_sync.stage2"]
reason = "levels of the crossing's reset handshake, the burst error flag and the fabric reset, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_stream.u_cdc.u_data_fifo.storage", "u_stream.u_cdc.u_command_fifo.storage"]
reason = "FIFO words are written a cycle before the Gray write pointer that announces them, and read only below the synchronized write pointer"

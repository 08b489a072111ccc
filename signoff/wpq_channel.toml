# wpq_channel sign-off

include = "signoff/wpq_channel.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/wpq_channel/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wpq_channel/eco/6_final.odb"
gds = "build/flow/results/asap7/wpq_channel/eco/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/wpq_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wpq_channel_shift.sdc"]

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# Block share of the static drop; the controller top keeps the other 1.5%
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# Clock-domain crossings of the register port. The request is synchronized
# into core_clk and the acknowledgment back into csr_clk, and the address,
# write data and read data are held stable by the four-phase handshake while
# the other side samples them.
[[crossing]]
scheme = "synchroniser"
from = ["csr_req"]
to = ["u_csr_cdc.u_request_sync.first_stage"]
reason = "register-port request, held high until the acknowledgment, two-flop synchronizer into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_cdc.core_ack"]
reason = "core-side acknowledgment level, two-flop synchronizer into csr_clk"

[[crossing]]
scheme = "qualified"
from = ["csr_write", "csr_addr", "csr_wdata"]
to = ["u_csr_cdc.register_write", "u_csr_cdc.register_address", "u_csr_cdc.register_wdata"]
reason = "held stable by the requester while csr_req is high, and captured in core_clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_cdc.held_rdata"]
to = ["u_csr_cdc.csr_rdata"]
reason = "read data held in core_clk from before the acknowledgment until the request falls, kept through a core reset, and captured in csr_clk only on the synchronized acknowledgment while the core is out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_cdc.ack_cleared"]
reason = "register-port flag that core_ack has been seen low since the core reset, two-flop synchronizer into core_clk"

# Resets, asserted asynchronously and released through their own two-flop
# synchronizers. The shift mode only shifts the chains, with the
# synchronizers bypassed by scan_mode.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "core reset, synchronized in core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_active.stages"]
modes = ["func"]
reason = "core reset, synchronized in csr_clk to hold off the register port's capture while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
to = ["u_csr_reset.stages"]
modes = ["func"]
reason = "register-port reset, synchronized in csr_clk"

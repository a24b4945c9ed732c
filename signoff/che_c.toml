# Revision C: revision B with CTRL[1] and STATUS[5], a metal-only change made from the spare cells
include = ["signoff/che.limits.toml", "signoff/che_c.power.toml"]
design = "eco/design_c.json"

[files]
synth = "build/che_c/synth.v"
def = "build/che_c/final.def"
gds = "build/che_c/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/che_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/che_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"


# register port handshake across clk and reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_forward", "u_regs.core_acknowledge"]
reason = "the forwarded request and the returned acknowledge of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_write", "u_regs.port_address", "u_regs.port_data"]
to = ["u_regs.access_write", "u_regs.access_address", "u_regs.access_data"]
reason = "loaded when a request starts and held while the forwarded request is high; taken after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data"]
to = ["u_regs.reg_rdata"]
reason = "held while the acknowledge is high; taken when the synchronized acknowledge rises"

# the clk-domain reset pin, sampled as data in the reg_clk domain
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_regs.u_core_reset_sync.stage_first"]
reason = "the register port ignores the returned acknowledge while it sees the clk domain in reset"

# resets, asserted asynchronously and released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.stage_first", "u_reset_clk.stage_last"]
modes = ["func"]
reason = "clk-domain reset pin, synchronized in the clk domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset_reg.stage_first", "u_reset_reg.stage_last"]
modes = ["func"]
reason = "reg_clk-domain reset pin, synchronized in its own domain"

# The ECO cannot rename cells, so the two new registers keep their spare
# names in the layout. The project's own proof (make eco-c-equiv) pairs them
# with the RTL's by the ECO's table and proves the layout register by register.
# The layout names the interpolators' product registers by tap and bit, the
# comparison's reading of the RTL by a flat index, and with its default draw
# of sampled points it leaves them unpaired and fails on what they feed; with
# another draw it pairs them and passes (run r22). signoff/pending holds that
# item, with what was seen, and make eco-c-equiv stands in for it.
[[retimed]]
registers = ["u_regs.impulse_off", "u_regs.impulse_status"]
reason = "held by the spare flops spare_channel1_05_flop (CTRL[1]) and spare_channel1_04_flop (STATUS[5]), which a metal-only change cannot rename"

# Revision C is a metal-only ECO on revision B's routed database. Ports, pins,
# the outline, placement, the base layers (cells and fill) and the clock tree
# stay as they are.
[frozen]
start = "build/che_b/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
except = ["spare_channel1_04_flop", "spare_channel1_05_flop"]
reason = "the spare flops that hold STATUS[5] and CTRL[1] join ungated leaves of the clk tree as its two new sinks"

# a metal-only change: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Revision B: the frozen tree with the impulse-flag patch, which reads car_impulse
include = ["signoff/che.limits.toml", "signoff/che_b.power.toml"]
design = "eco/design_b.json"

[files]
synth = "build/che_b/synth.v"
def = "build/che_b/final.def"
gds = "build/che_b/final.gds"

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

# Revision B is an ECO on revision A's routed database. Ports, pins, the
# outline, the macros, the clock tree and every cell of A stay where they are.
[frozen]
start = "build/che/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # the six new flops, which join existing leaves of the clk tree
  "u_pex.impulse_history*",
  "u_pex.impulse_suppress*",
  # logic of revision A that only fed the old next state of the changed registers,
  # as build/che_b/reports/eco_changes.txt lists it
  "_123569_", "_123570_", "_123626_", "_148903_", "_148904_", "_148905_", "_148907_", "_148908_",
  "_148909_", "_163776_", "_163875_", "_180467_", "_180596_", "_180597_", "_180598_", "_180599_",
  "_180600_", "_180602_", "_180603_", "_180637_", "_180638_", "_180639_", "_180640_", "_180641_",
  "_180670_", "_180671_", "_180672_", "_180674_", "_183206_", "_195130_", "_195131_", "remap68389",
  "remap68429", "remap68430", "remap68431", "remap68432", "remap68433", "remap68473", "remap68474", "remap68475",
]
reason = "the six impulse flag flops are new sinks of the clk tree, and the cells of revision A that the rewired registers left without a load are removed, as the ECO report lists them"

# the specification's bound on the ECO's instances
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved + cells_resized + cells_removed"
max = 200

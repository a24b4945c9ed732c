include = ["signoff/che.limits.toml", "signoff/che.power.toml"]
design = "design.json"

[files]
synth = "build/che/synth.v"
def = "build/che/final.def"
gds = "build/che/final.gds"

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

[[allow]]
what = "unread_input"
names = ["car_impulse"]
reason = "the impulse flag is read by revision B only; revision A ignores it, as the specification says"

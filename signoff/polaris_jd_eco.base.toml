include = "signoff/polaris_jd.limits.toml"
design = "build/eco/design.json"
patience = 4

# release 1.3: the patched RTL's synthesis, and the ECO's layout on release 1.2's routed database
[files]
synth = "build/eco/work/synth/polaris_jd.v"
def = "build/eco/layout/final/polaris_jd.def"
gds = "build/eco/layout/final/polaris_jd.gds"

# the ECO adds cells and wires only: release 1.2's ports, cell places, pins and outline stay
[frozen]
start = "build/final/polaris_jd.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.3 is a functional ECO on release 1.2's routed database, which make rebuilds from release 1.2's sources"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in func: timed like the streams, so that no port of the mode is left unbudgeted
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# inputs that AHB-Lite defines and this slave does not use
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "every transfer is taken alone: a burst arrives as separate transfers, a sequential transfer is served as a non-sequential one, protection carries no meaning here, and htrans[1] alone tells a transfer from IDLE and BUSY"

# crossings between clk_core and clk_fabric, as the integration notes list them
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_toggle", "u_bridge_core.ack_toggle", "u_regs.irq_level"]
reason = "the bridge's request and acknowledge toggles and the interrupt level, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clock_reset.u_fabric_ready_sync.stage1"]
modes = ["func"]
reason = "the fabric reset reaches the core domain only through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.u_core_reset_sync.stage1", "u_clock_reset.u_core_reset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously, released through the core reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset reaches the fabric domain only through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_write", "u_ahb_slave.req_wdata", "u_ahb_slave.req_addr"]
to = ["u_bridge_core.reg_write", "u_bridge_core.reg_wdata", "u_bridge_core.reg_addr"]
reason = "held request words, taken in the core two cycles after the request toggle has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.ack_error", "u_bridge_core.ack_rdata"]
to = ["u_ahb_slave.hreadyout", "u_ahb_slave.hresp", "u_ahb_slave.state", "u_ahb_slave.hrdata"]
reason = "held answer words, taken in the fabric domain two cycles after the acknowledge toggle has passed its synchroniser"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

# the layout uses the kit's own technology and cell views, whose via rules the DEF names
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]


# the ECO's own targets: the delta's 236 cells and 6 buffers that keep its inputs within the fanout
# limit, with room for hold buffers on the new paths; no start cell is removed, moved or resized;
# the 364 nets whose pins changed and the neighbours that the router moves to make way for them
[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

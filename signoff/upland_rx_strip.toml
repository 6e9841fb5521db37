include = "signoff/upland_rx.limits.toml"
design = "design.json"

[vars]
layout = "strip_eco/6_final"

# the revision that cedes a strip along the north edge, built from the base's final layout
# equiv proves its netlist equal to the base's final one, rtl to the design
# while it is not routed, -D layout=strip/4_cts names its layout with the clock tree
[files]
synth = "build/flow/results/sky130hd/upland_rx/eco/6_final.v"
def = "build/flow/results/sky130hd/upland_rx/$layout.def"
gds = "build/flow/results/sky130hd/upland_rx/strip_eco/6_final.gds"

[frozen]
start = "build/flow/results/sky130hd/upland_rx/eco/6_final.def"
keep = ["logic", "pin_order"]
reason = """The revision keeps the base's netlist apart from sizes and buffers, and its pins' edges and order. \
Its north pins move down with the edge, and its clock tree is built again from buffers."""

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["u_hist*.u_sram/addr0*", "u_hist*.u_sram/addr1*", "u_hist*.u_sram/wmask0*",
        "u_store*.u_sram/addr0*", "u_store*.u_sram/addr1*", "u_store*.u_sram/wmask0*"]
reason = """The Liberty of the sky130 SRAM macros gives their address and mask pins a 0.04 ns slew limit, \
which no cell of the library meets at any corner. The constraints hold them to the 1.5 ns limit of the cell library. \
The macros' setup and hold tables end at 0.04 ns of input slew, so their figures at these pins are extrapolated \
and rest on a typical-only model."""

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the base's final netlist, which this revision starts from, holds the scan chains that its layout stitched"

[power]
workload = "test=workload"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_regfile.acknowledge", "u_regfile.irq_level"]
reason = "the four-phase request and acknowledge of a register access and the interrupt level, each through a sync2 of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "an outside pin; the core reset asserts at once and is released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
modes = ["func"]
reason = "an outside pin; the APB reset asserts at once and is released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
modes = ["func"]
reason = "the core's synchronized reset reaches the bridge only through a sync2 on pclk, so that the bridge answers with pslverr while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_addr", "u_apb_bridge.request_wdata", "u_apb_bridge.request_write"]
to = ["u_regfile.access_addr", "u_regfile.access_wdata", "u_regfile.access_write"]
reason = "held in registers without reset, loaded only while the handshake is idle, and taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.response_rdata", "u_regfile.response_error"]
to = ["u_apb_bridge.prdata", "u_apb_bridge.pslverr"]
reason = "held in registers without reset, loaded before the acknowledge rises, and taken when the synchronized acknowledge rises"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB addresses bytes, and every register is a word, so the two low address bits are ignored as the interface states"

include = "signoff/upland_rx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/upland_rx.v"
def = "build/flow/results/sky130hd/upland_rx/base/6_final.def"
gds = "build/flow/results/sky130hd/upland_rx/base/6_final.gds"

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
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
workload = "test=workload"

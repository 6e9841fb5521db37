`verilator_config
// scan chains are stitched in the layout, so scan_in has no load in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/upland_rx.sv" -match "*'scan_in'*"
// the bridge carries the core reset level into pclk through its own synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/upland_rx.sv" -match "*'upland_rx.core_rst_n'*"
// paddr bits 1 and 0 are ignored by the specification
lint_off -rule UNUSEDSIGNAL -file "*rtl/apb_bridge.sv" -match "*Bits of signal are not used: 'paddr'*"

sram.patch
chan_unit.patch
corr_engine.patch
pkt_store.patch
regfile.patch
top.patch

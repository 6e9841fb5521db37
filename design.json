{
  "top": "upland_rx",
  "files": [
    "rtl/upland_rx_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/cap_ctrl.sv",
    "rtl/chan_unit.sv",
    "rtl/clk_gate.sv",
    "rtl/corr_engine.sv",
    "rtl/fe_atan.sv",
    "rtl/fe_diff.sv",
    "rtl/fe_input.sv",
    "rtl/freq_bus.sv",
    "rtl/hist_ram.sv",
    "rtl/pkt_store.sv",
    "rtl/regfile.sv",
    "rtl/reset_sync.sv",
    "rtl/store_ram.sv",
    "rtl/sync2.sv",
    "rtl/upland_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "upland_rx_tb",
    "files": [
      "tb/upland_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=r1_word_positions",
      "+test=length_misread",
      "+test=r7_alignments",
      "+test=r6_two_addresses",
      "+test=r3_abort",
      "+test=exact_mark",
      "+test=store_full",
      "+test=invalid_cycles",
      "+test=store_ring",
      "+test=clean_packets",
      "+test=resets +then=registers +seed=1 +second_seed=2 +second_pclk_ns=39.7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

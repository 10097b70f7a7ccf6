{
  "top": "tcc_top",
  "files": [
    "rtl/tcc_sync.sv",
    "rtl/tcc_reset_sync.sv",
    "rtl/tcc_clock_mux.sv",
    "rtl/tcc_clock_gate.sv",
    "rtl/tcc_clocking.sv",
    "rtl/tcc_regs.sv",
    "rtl/tcc_sram_align_energy.sv",
    "rtl/tcc_sram_align_tag.sv",
    "rtl/tcc_sram_map.sv",
    "rtl/tcc_sram_ring.sv",
    "rtl/tcc_align.sv",
    "rtl/tcc_sequencer.sv",
    "rtl/tcc_map.sv",
    "rtl/tcc_xbar.sv",
    "rtl/tcc_builder.sv",
    "rtl/tcc_prim_out.sv",
    "rtl/tcc_classifier.sv",
    "rtl/tcc_ring.sv",
    "rtl/tcc_readout.sv",
    "rtl/tcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "daq_clk",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "daq_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcc_tb",
    "files": [
      "tb/tcc_tb_pkg.sv",
      "tb/tcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/map_interleaved.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=link_errors +next=tag_lanes",
      "+test=core_reset +next=early_fault",
      "+test=cfg_reset +next=map_reset",
      "+test=daq_reset +next=triple_confirm,tag_capacity,tag_capacity_fault",
      "+test=core_reset_daq +next=tag_word_loss",
      "+test=all_resets +seed=3 +verilator+rand+reset+2",
      "+test=l1a_rate +next=margins",
      "+test=settings +next=run_toggle,run_restart",
      "+test=silence_wrap +next=late_tag_count",
      "+test=incomplete_crossings +next=lone_start,double_confirm",
      "+test=registers +next=false_overlap,late_first_word"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tcc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/tcc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

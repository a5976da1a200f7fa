{
  "top": "izumo_mdet",
  "files": [
    "rtl/mdet_clock_gate.sv",
    "rtl/mdet_sync_bit.sv",
    "rtl/mdet_sync_handshake.sv",
    "rtl/mdet_reset_sync.sv",
    "rtl/mdet_sram_128x64.sv",
    "rtl/mdet_sram_256x32.sv",
    "rtl/mdet_round.sv",
    "rtl/mdet_ahb_regs.sv",
    "rtl/mdet_gram_ingest.sv",
    "rtl/mdet_gram_store.sv",
    "rtl/mdet_mf_ingest.sv",
    "rtl/mdet_mf_store.sv",
    "rtl/mdet_init_guess.sv",
    "rtl/mdet_sequencer.sv",
    "rtl/mdet_lane.sv",
    "rtl/mdet_update.sv",
    "rtl/mdet_output.sv",
    "rtl/izumo_mdet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "izumo_mdet_tb",
    "files": [
      "tb/izumo_mdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1fs",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=core_reset +seed=3",
      "+test=fabric_reset +seed=4",
      "+test=enable +seed=5",
      "+test=malformed +seed=6",
      "+test=jobs",
      "+test=nrb1",
      "+test=arith",
      "+test=ahb +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mdet_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade_1g0625.sdc",
      "constraints/func_scan_off.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "solve_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
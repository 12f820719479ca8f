{
  "top": "inlist_filter",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/iso_and.sv",
    "rtl/iso_or.sv",
    "rtl/scan_gate.sv",
    "rtl/row_compactor.sv",
    "rtl/h3_hash.sv",
    "rtl/bank_sram.sv",
    "rtl/reorder_ram.sv",
    "rtl/loader.sv",
    "rtl/mbist.sv",
    "rtl/lane_frontend.sv",
    "rtl/replay_queue.sv",
    "rtl/bank_arbiter.sv",
    "rtl/set_bank.sv",
    "rtl/reorder_lane.sv",
    "rtl/table_compactor.sv",
    "rtl/table_domain.sv",
    "rtl/ingress.sv",
    "rtl/config_decoder.sv",
    "rtl/bypass_path.sv",
    "rtl/egress.sv",
    "rtl/power_sequencer.sv",
    "rtl/tap_register.sv",
    "rtl/bist_control.sv",
    "rtl/inlist_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_reset",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "inlist_filter_tb",
    "files": [
      "sim/fakeram_256x64.sv",
      "sim/fakeregfile_64x64.sv",
      "tb/power_manager_model.sv",
      "tb/inlist_filter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=filter +seed=1",
      "+test=reload +seed=2",
      "+test=stress +seed=3",
      "+test=power +seed=4",
      "+test=reset +seed=5",
      "+test=tap +seed=6",
      "+test=bist +seed=7",
      "+test=bist_fault +fault_fakeram",
      "+test=bist_fault +fault_regfile",
      "+test=bypass +seed=8",
      "+test=bist_stream +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/inlist_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_values_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Boundary-Scan Design of Electronic Circuits, Proc. XLVI ETRAN Conference, 2002"
    ]
  }
}

{
  "top": "lsdm_top",
  "files": [
    "rtl/lsdm_pkg.sv",
    "rtl/lsdm_sync.sv",
    "rtl/lsdm_clock_gate.sv",
    "rtl/lsdm_sram_256x32.sv",
    "rtl/lsdm_sram_128x64.sv",
    "rtl/lsdm_part_input_buffer.sv",
    "rtl/lsdm_lookup.sv",
    "rtl/lsdm_bit_store.sv",
    "rtl/lsdm_step.sv",
    "rtl/lsdm_lane.sv",
    "rtl/lsdm_gather.sv",
    "rtl/lsdm_reorder.sv",
    "rtl/lsdm_part.sv",
    "rtl/lsdm_reset.sv",
    "rtl/lsdm_reg_port.sv",
    "rtl/lsdm_control.sv",
    "rtl/lsdm_splitter_counts.sv",
    "rtl/lsdm_splitter.sv",
    "rtl/lsdm_spine_row.sv",
    "rtl/lsdm_assembler.sv",
    "rtl/lsdm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "dsp_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "reg_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "dsp_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lsdm_tb",
    "files": ["build/eco/src/tb/lsdm_fault_pkg.sv", "build/eco/src/tb/lsdm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 12,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=basic +seed=7",
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=modeswitch +seed=4",
      "+test=resets +seed=5",
      "+test=resets +seed=6 +rounds=3",
      "+test=registers +seed=11",
      "+test=backpressure +seed=12",
      "+test=reset_window +seed=13",
      "+test=parity +seed=14",
      "+test=parity_source +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsdm_model.py",
  "macros": ["fakeram7_256x32", "fakeram7_128x64", "lsdm_part"],
  "platform": "asap7",
  "flow": {"config": "flow/tech.mk", "sdc": ["constraints/lsdm_top.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

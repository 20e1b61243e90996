{
  "top": "itp",
  "files": [
    "rtl/itp_pkg.sv",
    "rtl/itp_sync.sv",
    "rtl/itp_reset_sync.sv",
    "rtl/itp_clock_gate.sv",
    "rtl/itp_sram_1rw.sv",
    "rtl/itp_sram_1r1w.sv",
    "rtl/itp_lookup.sv",
    "rtl/itp_history.sv",
    "rtl/itp_main_table.sv",
    "rtl/itp_selector_tables.sv",
    "rtl/itp_overflow_table.sv",
    "rtl/itp_way_score.sv",
    "rtl/itp_select.sv",
    "rtl/itp_result.sv",
    "rtl/itp_checkpoints.sv",
    "rtl/itp_region_table.sv",
    "rtl/itp_victim.sv",
    "rtl/itp_maintenance_buffer.sv",
    "rtl/itp_update_queue.sv",
    "rtl/itp_update.sv",
    "rtl/itp_reg_port.sv",
    "rtl/itp_registers.sv",
    "rtl/itp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "itp_tb",
    "files": [
      "tb/itp_model.sv",
      "tb/itp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=checkpoints +seed=2",
      "+test=queue,history +seed=3",
      "+test=repair +seed=4",
      "+test=saturation +seed=6",
      "+test=regions +seed=7",
      "+test=flush,registers +seed=8",
      "+test=core_reset,reg_reset +seed=9",
      "+test=directed +seed=12",
      "+test=maintenance_two_words +seed=13",
      "+test=core_reset_pulse +seed=14",
      "+test=reg_reset_pulse +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/itp.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/itp.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

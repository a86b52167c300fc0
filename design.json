{
  "top": "manatee_evb",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_ram.sv",
    "rtl/bunch_counter.sv",
    "rtl/link_front_end.sv",
    "rtl/bank_writer.sv",
    "rtl/read_control.sv",
    "rtl/bank_reader.sv",
    "rtl/hit_shift_network.sv",
    "rtl/hit_queue.sv",
    "rtl/hit_compactor.sv",
    "rtl/cdc_handshake.sv",
    "rtl/apb_slave.sv",
    "rtl/link_settings.sv",
    "rtl/config_regs.sv",
    "rtl/manatee_evb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "pclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "manatee_evb_tb",
    "files": ["model/evb_model.sv", "tb/manatee_evb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bursts+status_lag +seed=2",
      "+test=alternate +seed=3",
      "+test=wrap +seed=4",
      "+test=idle +seed=5",
      "+test=dense+burst_reserve +seed=6",
      "+test=resets+disable_cancel+disable_latency +seed=7",
      "+test=config +seed=8",
      "+test=errors+frame_error +seed=9",
      "+test=saturate +seed=10",
      "+test=reset_edges +seed=11",
      "+test=late+late_gap+late_window +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/evb_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": null, "sdc": ["constraints/manatee_evb_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_crossing", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

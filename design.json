{
  "top": "chital_mtt",
  "files": [
    "rtl/mtt_clock_gate.sv",
    "rtl/mtt_sync.sv",
    "rtl/mtt_reset_sync.sv",
    "rtl/mtt_sram_1rw.sv",
    "rtl/mtt_rf_1r1w.sv",
    "rtl/mtt_req_in.sv",
    "rtl/mtt_rsp_out.sv",
    "rtl/mtt_feedthrough.sv",
    "rtl/mtt_apb.sv",
    "rtl/mtt_cdc.sv",
    "rtl/mtt_arbiter.sv",
    "rtl/mtt_key_cache.sv",
    "rtl/mtt_check.sv",
    "rtl/mtt_xlate_cache.sv",
    "rtl/mtt_order.sv",
    "rtl/mtt_park.sv",
    "rtl/mtt_replay.sv",
    "rtl/mtt_event.sv",
    "rtl/mtt_walker.sv",
    "rtl/chital_mtt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "chital_mtt_tb",
    "files": ["tb/chital_mtt_tb_pkg.sv", "tb/chital_mtt_tb.sv"],
    "inc": [],
    "data": ["tests/cases/model_lines.memh", "tests/cases/model_requests.memh"],
    "seconds": 40,
    "plusargs": ["+test=workload",
                  "+test=misses",
                  "+test=faults",
                  "+test=order",
                  "+test=checks",
                  "+test=backpressure",
                  "+test=resets",
                  "+test=invalidate",
                  "+test=idle",
                  "+test=generation",
                  "+test=capacity",
                  "+test=walk_slot,held_result,shared_queue,reset_status"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mtt_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x128", "fakeram7_256x34", "fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/chital_mtt_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

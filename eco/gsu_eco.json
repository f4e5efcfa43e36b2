{
  "top": "gsu",
  "files": ["build/eco/src/rtl/gsu_pkg.sv", "build/eco/src/rtl/gsu_reset_sync.sv", "build/eco/src/rtl/gsu_clock_gate.sv",
           "build/eco/src/rtl/gsu_queue_ram.sv", "build/eco/src/rtl/gsu_lane_bank.sv", "build/eco/src/rtl/gsu_addr_lane.sv",
           "build/eco/src/rtl/gsu_line_matrix.sv", "build/eco/src/rtl/gsu_op_queue.sv", "build/eco/src/rtl/gsu_issue.sv",
           "build/eco/src/rtl/gsu_request.sv", "build/eco/src/rtl/gsu_response.sv", "build/eco/src/rtl/gsu_tracker.sv",
           "build/eco/src/rtl/gsu_writeback.sv", "build/eco/src/rtl/gsu_counters.sv", "build/eco/src/rtl/gsu_csr.sv",
           "build/eco/src/rtl/gsu.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
             {"port": "clk_axil", "period_ns": 2.5, "target_ns": 2.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_axil_n", "active": "low", "sync": false}],
  "bench": {"top": "gsu_tb",
            "files": ["build/eco/src/tb/gsu_tb_pkg.sv", "build/eco/src/tb/gsu_sched_model.sv", "build/eco/src/tb/gsu_l1_model.sv",
                      "build/eco/src/tb/gsu_rob_checker.sv", "build/eco/src/tb/gsu_axil_master.sv", "build/eco/src/tb/gsu_port_checker.sv",
                      "build/eco/src/tb/gsu_tb.sv"],
            "inc": [],
            "data": ["build/eco/src/tests/cases/*.hex"],
            "timescale": "1ns/1ps",
            "seconds": 40,
            "plusargs": ["+test=workload +cases=build/eco/src/tests/cases/",
                         "+test=eco_credits +seed=9 +cases=build/eco/src/tests/cases/",
                         "+test=faults +seed=3 +cases=build/eco/src/tests/cases/",
                         "+test=elements +seed=4 +cases=build/eco/src/tests/cases/",
                         "+test=limits +seed=5 +cases=build/eco/src/tests/cases/",
                         "+test=axil +seed=6 +cases=build/eco/src/tests/cases/",
                         "+test=eco_status +seed=10 +cases=build/eco/src/tests/cases/",
                         "+test=reset_core +seed=7 +cases=build/eco/src/tests/cases/",
                         "+test=reset_axil +seed=8 +cases=build/eco/src/tests/cases/",
                         "+test=reset_both +seed=1 +verilator+rand+reset+2 +verilator+seed+11 +cases=build/eco/src/tests/cases/",
                         "+test=reset_both +seed=2 +verilator+rand+reset+1 +cases=build/eco/src/tests/cases/",
                         "+test=rate +seed=12 +cases=build/eco/src/tests/cases/"]},
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/gsu_ref.py",
  "macros": ["fakeram7_64x256", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/gsu_func.sdc", "flow/constraints/gsu_shift.sdc", "flow/constraints/gsu_common.sdc"]},
  "goal": {"figure": "bench_line_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

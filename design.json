{
  "top": "gsu",
  "files": ["rtl/gsu_pkg.sv", "rtl/gsu_reset_sync.sv", "rtl/gsu_clock_gate.sv", "rtl/gsu_queue_ram.sv", "rtl/gsu_lane_bank.sv",
            "rtl/gsu_addr_lane.sv", "rtl/gsu_line_matrix.sv", "rtl/gsu_op_queue.sv", "rtl/gsu_issue.sv", "rtl/gsu_request.sv",
            "rtl/gsu_response.sv", "rtl/gsu_tracker.sv", "rtl/gsu_writeback.sv", "rtl/gsu_counters.sv", "rtl/gsu_csr.sv", "rtl/gsu.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
             {"port": "clk_axil", "period_ns": 2.5, "target_ns": 2.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_axil_n", "active": "low", "sync": false}],
  "bench": {"top": "gsu_tb",
            "files": ["tb/gsu_tb_pkg.sv", "tb/gsu_sched_model.sv", "tb/gsu_l1_model.sv", "tb/gsu_rob_checker.sv",
                      "tb/gsu_axil_master.sv", "tb/gsu_port_checker.sv", "tb/gsu_tb.sv"],
            "inc": [],
            "data": ["tests/cases/*.hex"],
            "timescale": "1ns/1ps",
            "seconds": 40,
            "plusargs": ["+test=workload",
                         "+test=faults +seed=3",
                         "+test=elements +seed=4",
                         "+test=limits +seed=5",
                         "+test=axil +seed=6",
                         "+test=reset_core +seed=7",
                         "+test=reset_axil +seed=8",
                         "+test=reset_both +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
                         "+test=reset_both +seed=2 +verilator+rand+reset+1",
                         "+test=rate +seed=12"]},
  "spec": "doc/spec.rst",
  "model": "model/gsu_ref.py",
  "macros": ["fakeram7_64x256", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/gsu_func.sdc", "flow/constraints/gsu_shift.sdc", "flow/constraints/gsu_common.sdc"]},
  "goal": {"figure": "bench_line_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

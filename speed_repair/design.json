{
  "top": "sfu",
  "files": [
    "build/sfu_1ghz_repair/src/rtl/sfu_clock_gate.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_sync.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_reset_sync.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_sram.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_table.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_lane_lzc.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_lane_booth.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_lane_csa.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_lane_square.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_lane_reduce.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_lane_poly.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_lane_merge.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_lane_norm.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_lane_round.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_lane.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_intake.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_config.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_scheduler.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_operand.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_pair.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_writeback.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_mbist.v",
    "build/sfu_1ghz_repair/src/rtl/sfu_tap.v",
    "build/sfu_1ghz_repair/src/rtl/sfu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfu_tb",
    "files": [
      "build/sfu_1ghz_repair/src/tb/sfu_tb.sv"
    ],
    "inc": [
      "build/sfu_1ghz_repair/src"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.995",
      "+test=functions +period_ns=0.995",
      "+test=pairs +period_ns=0.995",
      "+test=config +period_ns=0.995",
      "+test=stall +period_ns=0.995",
      "+test=reset +period_ns=0.995",
      "+test=mbist +coupling_tables=fff +sram_coupling=genlane +period_ns=0.995",
      "+test=mbist_reset +period_ns=0.995",
      "+test=mbist_fault +fault_tables=aaa +sram_fault=genlane0ulaneutableb,genlane1ulaneutableb,genlane2ulaneutableb,genlane3ulaneutableb,genlane4ulaneutableb,genlane5ulaneutableb +period_ns=0.995",
      "+test=mbist_fault +fault_tables=ccc +sram_fault=genlane1ulaneutablea,genlane1ulaneutableb,genlane3ulaneutablea,genlane3ulaneutableb,genlane5ulaneutablea,genlane5ulaneutableb +period_ns=0.995",
      "+test=mbist_fault +fault_tables=0f0 +sram_fault=genlane2ulaneutablea,genlane2ulaneutableb,genlane3ulaneutablea,genlane3ulaneutableb +period_ns=0.995",
      "+test=mbist_fault +fault_tables=f00 +sram_fault=genlane4ulaneutablea,genlane4ulaneutableb,genlane5ulaneutablea,genlane5ulaneutableb +period_ns=0.995"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/Makefile",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/speed/config.tcl",
    "sdc": [
      "constraints/1ghz_repair/sfu_impl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_instruction_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Floating Point High Performance Low Area SFU"
    ]
  }
}

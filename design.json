{
 "top": "epdcch_bd",
 "files": [
  "rtl/epdcch_pkg.sv",
  "rtl/acs_unit.sv",
  "rtl/apb_bridge.sv",
  "rtl/clock_gate.sv",
  "rtl/config_regs.sv",
  "rtl/crc_check.sv",
  "rtl/decoder.sv",
  "rtl/epdcch_bd.sv",
  "rtl/gather.sv",
  "rtl/gold_seq.sv",
  "rtl/lane.sv",
  "rtl/pilot_est.sv",
  "rtl/pilot_sequence.sv",
  "rtl/ratematch.sv",
  "rtl/reset_sync.sv",
  "rtl/result_out.sv",
  "rtl/search_space.sv",
  "rtl/softbit_rf.sv",
  "rtl/sram_128x64.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_32x46.sv",
  "rtl/symbol_mask.sv",
  "rtl/sync_bit.sv",
  "rtl/tone_in.sv",
  "rtl/traceback.sv",
  "rtl/viterbi.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.01725,
   "target_ns": 1.01725
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "epdcch_bd_tb",
  "files": [
   "tb/epdcch_bd_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "plusargs": [
   "+test=workload",
   "+test=csirs +then=heldcommit",
   "+test=pilots +then=heldlast",
   "+test=backtoback +then=antenna",
   "+test=badstreams",
   "+test=commit",
   "+test=search",
   "+test=noise +then=level4",
   "+test=apb",
   "+test=backpressure +then=antenna +stall +seed=3",
   "+test=resets",
   "+test=workload +seed=7"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/epdcch/receiver.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_32x46",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_candidate_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "3GPP TS 36.211 Physical channels and modulation",
   "3GPP TS 36.212 Multiplexing and channel coding",
   "3GPP TS 36.213 Physical layer procedures"
  ]
 }
}

{
  "top": "rxe_32g",
  "files": [
    "build/rxe_32g/rtl/rxe_pkg.sv",
    "build/rxe_32g/rtl/rxe_32g.sv",
    "build/rxe_32g/rtl/rxe_aes_engine.sv",
    "build/rxe_32g/rtl/rxe_aes_inverse_first.sv",
    "build/rxe_32g/rtl/rxe_aes_inverse_second.sv",
    "build/rxe_32g/rtl/rxe_ahb.sv",
    "build/rxe_32g/rtl/rxe_clock_gate.sv",
    "build/rxe_32g/rtl/rxe_context_bank.sv",
    "build/rxe_32g/rtl/rxe_context_ctrl.sv",
    "build/rxe_32g/rtl/rxe_engine_array.sv",
    "build/rxe_32g/rtl/rxe_intake.sv",
    "build/rxe_32g/rtl/rxe_pi_check.sv",
    "build/rxe_32g/rtl/rxe_place.sv",
    "build/rxe_32g/rtl/rxe_realign.sv",
    "build/rxe_32g/rtl/rxe_regs.sv",
    "build/rxe_32g/rtl/rxe_reset_sync.sv",
    "build/rxe_32g/rtl/rxe_skid_buffer.sv",
    "build/rxe_32g/rtl/rxe_sram_256x128.sv",
    "build/rxe_32g/rtl/rxe_sram_256x256.sv",
    "build/rxe_32g/rtl/rxe_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxe_tb",
    "files": [
      "models/fakeram_256x128.v",
      "models/fakeram7_256x256.v",
      "models/ICGx1_ASAP7_75t_R.v",
      "build/rxe_32g/tb/rxe_crypto_pkg.sv",
      "build/rxe_32g/tb/rxe_known_answer_pkg.sv",
      "build/rxe_32g/tb/rxe_model_pkg.sv",
      "build/rxe_32g/tb/rxe_tb.sv"
    ],
    "inc": [
      "build/rxe_32g/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=tweak_key +seed=15",
      "+test=back2back +seed=3",
      "+test=pi_errors +seed=4",
      "+test=backpressure +seed=5",
      "+test=core_reset +seed=6",
      "+test=fab_reset +seed=7",
      "+test=min_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=carry +seed=9",
      "+test=midsector +seed=10",
      "+test=registers +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rxe_32g/tb/rxe_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxe_func.sdc",
      "constraints/rxe_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FIPS 197, Advanced Encryption Standard",
      "IEEE Std 1619-2018, Cryptographic Protection of Data on Block-Oriented Storage Devices",
      "Ahn and Shin, An Efficient Hardware Implementation of AES Rijndael Block Cipher Algorithm, 2002",
      "Okada, Torii and Hasebe, AES hardware implementation for smart cards"
    ]
  }
}

{
  "top": "aydin_gcm",
  "files": [
    "rtl/aes_gf16_mul.v",
    "rtl/aes_gf4_mul.v",
    "rtl/aes_key_schedule.v",
    "rtl/aes_key_share.v",
    "rtl/aes_masked.v",
    "rtl/aes_sbox_in_map.v",
    "rtl/aes_sbox_masked.v",
    "rtl/aes_sbox_norm_share.v",
    "rtl/aes_sbox_out_map.v",
    "rtl/aes_sbox_product_share.v",
    "rtl/aes_sbox_subinverse_share.v",
    "rtl/aes_sbox_subnorm_share.v",
    "rtl/aes_state_share.v",
    "rtl/aydin_gcm.v",
    "rtl/clock_gate.v",
    "rtl/gcm_context.v",
    "rtl/gcm_egress.v",
    "rtl/gcm_ingress.v",
    "rtl/gcm_key_load.v",
    "rtl/gcm_seq_admit.v",
    "rtl/gcm_seq_cipher.v",
    "rtl/gcm_seq_hash.v",
    "rtl/gcm_seq_issue.v",
    "rtl/gcm_sequencer.v",
    "rtl/ghash_masked.v",
    "rtl/ghash_share_step.v",
    "rtl/ghash_shift.v",
    "rtl/mask_gen.v",
    "rtl/mask_trivium.v",
    "rtl/reset_sync.v",
    "rtl/ring_slave.v",
    "rtl/select_register.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aydin_gcm_tb",
    "files": [
      "tb/aydin_gcm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=kat,core_reset,status_reset",
      "+test=workload",
      "+test=random",
      "+test=malformed,slot_order",
      "+test=keyload",
      "+test=errors",
      "+test=ring_reset,seeds",
      "+test=both_resets",
      "+test=ring_iv",
      "+test=reseed",
      "+test=revoke",
      "+test=revoke_stall,revoke_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High-speed Side-channel-protected Encryption and Authentication in Hardware (Mentens, Miskovsky, Novotny, Vliegen)",
      "The Galois/Counter Mode of Operation (GCM) (McGrew, Viega)",
      "FIPS 197, Advanced Encryption Standard",
      "NIST SP 800-38D, Galois/Counter Mode"
    ]
  }
}

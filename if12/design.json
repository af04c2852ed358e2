{
  "top": "bpu",
  "files": [
    "build/if12/src/rtl/bpu_clock_gate.sv",
    "build/if12/src/rtl/bpu_sync.sv",
    "build/if12/src/rtl/bpu_reset_sync.sv",
    "build/if12/src/rtl/bpu_sram_1p_256x128.sv",
    "build/if12/src/rtl/bpu_sram_2p_64x64.sv",
    "build/if12/src/rtl/bpu_regs.sv",
    "build/if12/src/rtl/bpu_index.sv",
    "build/if12/src/rtl/bpu_slot_sum.sv",
    "build/if12/src/rtl/bpu_perceptron.sv",
    "build/if12/src/rtl/bpu_block_table.sv",
    "build/if12/src/rtl/bpu_target.sv",
    "build/if12/src/rtl/bpu_history.sv",
    "build/if12/src/rtl/bpu_control.sv",
    "build/if12/src/rtl/bpu_pred_queue.sv",
    "build/if12/src/rtl/bpu_update.sv",
    "build/if12/src/rtl/bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpu_tb",
    "files": [
      "build/if12/src/tb/bpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=scenarios",
      "+test=loop +seed=2",
      "+test=redirects +seed=3",
      "+test=window +seed=4",
      "+test=config +seed=5",
      "+test=clear +seed=6",
      "+test=resets +seed=7",
      "+test=reset_transfer +seed=8 +random_start +verilator+rand+reset+2 +verilator+seed+8",
      "+test=random +seed=9",
      "+test=random +seed=11",
      "+test=resets +seed=12 +random_start +verilator+rand+reset+2 +verilator+seed+12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/bpu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
    "top": "msrx_top",
    "files": [
        "rtl/lib/clock_gate.sv",
        "rtl/lib/regfile_64x64.sv",
        "rtl/lib/reset_sync.sv",
        "rtl/lib/sram_128x64.sv",
        "rtl/lib/sync_2ff.sv",
        "rtl/port/cnt_send.sv",
        "rtl/port/desc_queue.sv",
        "rtl/port/fence_table.sv",
        "rtl/port/head_in.sv",
        "rtl/port/msrx_port.sv",
        "rtl/port/port_regs.sv",
        "rtl/port/replay_check.sv",
        "rtl/port/replay_update.sv",
        "rtl/port/sc_hash.sv",
        "rtl/port/sc_lookup.sv",
        "rtl/port/sectag_parse.sv",
        "rtl/top/ahb_cdc.sv",
        "rtl/top/ahb_slave.sv",
        "rtl/top/cnt_bank.sv",
        "rtl/top/cnt_xbar.sv",
        "rtl/top/link_stage.sv",
        "rtl/top/msrx_top.sv",
        "rtl/top/reg_decode.sv"
    ],
    "inc": [],
    "clocks": [
        {
            "port": "clk",
            "period_ns": 1.0,
            "target_ns": 1.0
        },
        {
            "port": "hclk",
            "period_ns": 2.0,
            "target_ns": 2.0
        }
    ],
    "reset": {
        "port": "rst_n",
        "active": "low",
        "sync": false
    },
    "more_resets": [
        {
            "port": "ahb_hresetn",
            "active": "low",
            "sync": true
        }
    ],
    "bench": {
        "top": "msrx_top_tb",
        "files": [
            "tb/top_bench_pkg.sv",
            "tb/msrx_top_tb.sv"
        ],
        "inc": [],
        "data": [],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": [
            "+test=workload_uniform +seed=1",
            "+test=workload_one_sa +seed=2 +hclk_ns=2.03",
            "+test=workload_const_an +seed=3 +hclk_ns=1.97",
            "+test=resets +seed=4 +hclk_ns=2.11",
            "+test=cdc_reset_sweep +seed=5 +hclk_ns=1.93",
            "+test=ahb_errors +seed=6",
            "+test=stalls +seed=7 +hclk_ns=2.07",
            "+test=workload_uniform +seed=8 +hclk_ns=1.95",
            "+test=drop_carry +seed=9 +hclk_ns=2.05",
            "+test=meetings +seed=10 +hclk_ns=2.09",
            "+test=pn_zero +seed=11 +hclk_ns=2.01",
            "+test=repairs +seed=12"
        ]
    },
    "spec": "doc/spec.rst",
    "model": "model/msrx_model.py",
    "macros": [
        "fakeregfile_64x64",
        "fakeram7_128x64",
        "msrx_port"
    ],
    "platform": "asap7",
    "flow": {
        "config": "flow/flow.mk",
        "sdc": [
            "flow/constraints/msrx_top_func.sdc"
        ]
    },
    "goal": {
        "figure": "area",
        "claimed": null
    },
    "lineage": {
        "kind": "own",
        "documents": []
    }
}

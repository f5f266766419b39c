{
    "top": "msrx_port",
    "files": [
        "rtl/lib/clock_gate.sv",
        "rtl/lib/regfile_64x64.sv",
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
        "rtl/port/sectag_parse.sv"
    ],
    "inc": [],
    "clocks": [
        {
            "port": "clk",
            "period_ns": 1.0,
            "target_ns": 1.0
        }
    ],
    "reset": {
        "port": "rst_n",
        "active": "low",
        "sync": true
    },
    "bench": {
        "top": "msrx_port_tb",
        "files": [
            "tb/msrx_port_tb.sv"
        ],
        "inc": [],
        "data": [],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": [
            "+test=workload",
            "+test=stalls +seed=2",
            "+test=stalls +seed=5",
            "+test=tables +seed=2",
            "+test=tables +seed=3",
            "+test=fences +seed=3",
            "+test=review +seed=4",
            "+test=malformed +seed=5",
            "+test=reset +seed=6",
            "+test=reset_phases +seed=7",
            "+test=models",
            "+test=pn_zero +seed=8"
        ]
    },
    "spec": "doc/spec.rst",
    "model": "model/msrx_model.py",
    "macros": [
        "fakeregfile_64x64"
    ],
    "platform": "asap7",
    "flow": {
        "config": "flow/flow.mk",
        "sdc": [
            "flow/constraints/msrx_port_func.sdc"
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

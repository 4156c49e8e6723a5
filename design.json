{
    "top": "alassio_smi",
    "files": [
        "rtl/alassio_smi.v",
        "rtl/clock_gate.v",
        "rtl/reset_sync.v",
        "rtl/smi_aligner.v",
        "rtl/smi_aligner_cmul.v",
        "rtl/smi_aligner_normalize.v",
        "rtl/smi_aligner_rsqrt.v",
        "rtl/smi_core_ctrl.v",
        "rtl/smi_group_store.v",
        "rtl/smi_input_writer.v",
        "rtl/smi_lane.v",
        "rtl/smi_lane_cmul.v",
        "rtl/smi_lane_window.v",
        "rtl/smi_output_stage.v",
        "rtl/smi_regs.v",
        "rtl/smi_rsqrt_table.v",
        "rtl/smi_scalar_mult.v",
        "rtl/smi_scalar_normalize.v",
        "rtl/smi_scalar_round.v",
        "rtl/smi_scalar_rsqrt.v",
        "rtl/smi_scalar_shape.v",
        "rtl/smi_scalar_sum4.v",
        "rtl/smi_scalar_unit.v",
        "rtl/smi_sequencer.v",
        "rtl/smi_tone_engine.v",
        "rtl/sram_256x128.v",
        "rtl/sync_2ff.v"
    ],
    "inc": [],
    "clocks": [
        {
            "port": "clk",
            "period_ns": 0.941,
            "target_ns": 0.941
        },
        {
            "port": "reg_clk",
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
            "port": "reg_rst_n",
            "active": "low",
            "sync": false
        }
    ],
    "bench": {
        "top": "alassio_smi_tb",
        "files": [
            "tb/alassio_smi_tb.sv"
        ],
        "inc": [],
        "data": [
            "tests/cases"
        ],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": [
            "+test=workload",
            "+test=backpressure +seed=1",
            "+test=backpressure +seed=2",
            "+test=dims",
            "+test=edge",
            "+test=ready_low",
            "+test=regs",
            "+test=resets_core",
            "+test=resets_reg",
            "+test=resets_both",
            "+test=resets_cross",
            "+test=random_start +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
        ]
    },
    "spec": "doc/specification.rst",
    "model": "model/smi_model.py",
    "macros": [
        "fakeram_256x128"
    ],
    "platform": "asap7",
    "flow": {
        "config": "flow/config.mk",
        "sdc": [
            "constraints/func.sdc"
        ]
    },
    "goal": {
        "figure": "tone_lane_cycles",
        "claimed": null
    },
    "lineage": {
        "kind": "own",
        "documents": []
    }
}

# ============================================================================
# dmmu.toml  Sign-off configuration of the dmmu block
# ============================================================================

include = "signoff/dmmu.limits.toml"
design  = "design.json"

# The final database by default; -D stage=5_1_grt judges the netlist of an
# earlier stage while routing runs.
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/dmmu/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/dmmu/base/$stage.odb"
gds   = "build/flow/results/asap7/dmmu/base/6_final.gds"

# ----------------------------------------------------------------------------
# SRAM macros, with the project's simulation models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram_model.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_model.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_model.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram_model.sv", "tb/models/fakeram7_256x34.sv"]

# ----------------------------------------------------------------------------
# Modes: functional first, then memory BIST and scan shift
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dmmu_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/dmmu_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmmu_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "scan_en"]
stage  = "layout"
reason = "scan flops are swapped in and their chains stitched after synthesis, by the flow"

# ----------------------------------------------------------------------------
# The specification's own port budgets
# ----------------------------------------------------------------------------
# The reset comes from a flop of the core's reset controller.
[[timing.port]]
name     = ["rst_n"]
modes    = ["func", "bist"]
input_ns = [0.0, 0.500]

# Test pins in every mode, and every port in shift mode: the chip's test
# controller drives and samples them from flops, with 40% of the period.
[[timing.port]]
name       = "*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4

# ----------------------------------------------------------------------------
# Coverage: code that no input reaches
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "dmmu_control"
text   = ["default: begin"]
reason = "seq_state resets to SEQ_INIT and is only ever assigned one of its ten named codes"

[[coverage.exclude]]
module = "dmmu_sweep"
text   = ["default: begin"]
reason = "state resets to IDLE and is only ever assigned one of its named codes"

[[coverage.exclude]]
module = "dmmu_op_pipe"
text   = ["if (dtlb_refill_done) begin"]
reason = "the DTLB is never busy when a refill is accepted (no flush reaches a pipe that is not idle, and the previous refill ended before the miss), so it writes in the next cycle and refill_done is high in the one cycle the pipe spends in MODE_REFILL"

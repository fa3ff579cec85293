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
# Inputs that the function never reads
# ----------------------------------------------------------------------------
# An operation's capability: the decompression compares only bits 13:11 of
# the address field shifted by the exponent, so address bits 10:0 never
# matter, and the four reserved permission bits (106:103) and the reserved
# field (127:107) are not used for access. The return path passes them
# through from cld to res.
[[allow]]
what   = "unread_input"
names  = [
          "agu0_cap[0]", "agu0_cap[1]", "agu0_cap[2]", "agu0_cap[3]", "agu0_cap[4]", "agu0_cap[5]",
          "agu0_cap[6]", "agu0_cap[7]", "agu0_cap[8]", "agu0_cap[9]", "agu0_cap[10]", "agu0_cap[103]",
          "agu0_cap[104]", "agu0_cap[105]", "agu0_cap[106]", "agu0_cap[107]", "agu0_cap[108]", "agu0_cap[109]",
          "agu0_cap[110]", "agu0_cap[111]", "agu0_cap[112]", "agu0_cap[113]", "agu0_cap[114]", "agu0_cap[115]",
          "agu0_cap[116]", "agu0_cap[117]", "agu0_cap[118]", "agu0_cap[119]", "agu0_cap[120]", "agu0_cap[121]",
          "agu0_cap[122]", "agu0_cap[123]", "agu0_cap[124]", "agu0_cap[125]", "agu0_cap[126]", "agu0_cap[127]",
          "agu1_cap[0]", "agu1_cap[1]", "agu1_cap[2]", "agu1_cap[3]", "agu1_cap[4]", "agu1_cap[5]",
          "agu1_cap[6]", "agu1_cap[7]", "agu1_cap[8]", "agu1_cap[9]", "agu1_cap[10]", "agu1_cap[103]",
          "agu1_cap[104]", "agu1_cap[105]", "agu1_cap[106]", "agu1_cap[107]", "agu1_cap[108]", "agu1_cap[109]",
          "agu1_cap[110]", "agu1_cap[111]", "agu1_cap[112]", "agu1_cap[113]", "agu1_cap[114]", "agu1_cap[115]",
          "agu1_cap[116]", "agu1_cap[117]", "agu1_cap[118]", "agu1_cap[119]", "agu1_cap[120]", "agu1_cap[121]",
          "agu1_cap[122]", "agu1_cap[123]", "agu1_cap[124]", "agu1_cap[125]", "agu1_cap[126]", "agu1_cap[127]"
         ]
reason = "capability bits that no access check reads: address bits 10:0, reserved permissions 106:103, reserved 127:107 (specification, Capability format)"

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

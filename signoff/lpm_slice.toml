include = "signoff/lpm_slice.limits.toml"
design = "designs/lpm_slice.json"

[files]
synth = "build/synth/lpm_slice.v"
def = "build/lpm_slice/final.def"
gds = "build/lpm_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the RTL ties the scan outputs low"

# slice budgets, derived in the plan's section Budgets
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["key_*"]
modes = ["func", "shift"]
input_ns = [0.010, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["result_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["upd_*", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# scan inputs in func: the chain heads keep the update budget, so that they
# are timed in both modes
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.360]

# the 1.6 GHz speed grade of release 1.5: the lookup clock's period in the
# func mode, so that a run at a slower clock fails
[[goal]]
figure = "period_lookup_clk_ns"
max = 0.625

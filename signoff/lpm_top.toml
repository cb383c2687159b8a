include = "signoff/lpm_top.limits.toml"
design = "designs/lpm_top.json"

[files]
synth = "build/synth/lpm_top.v"
def = "build/lpm_top/final.def"
gds = "build/lpm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "lpm_slice"
lef = "build/lpm_slice/views/lpm_slice.lef"
gds = "build/lpm_slice/final.gds"
lib = { slow = "build/lpm_slice/views/lpm_slice_slow.lib", typical = "build/lpm_slice/views/lpm_slice_typical.lib", fast = "build/lpm_slice/views/lpm_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the RTL ties the host chains' outputs low"

[[crossing]]
scheme = "reset"
from = ["lookup_rst_n", "host_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each sampled by a two-flop synchronizer on its own clock"

# scan inputs in func: every chain head keeps a check in both modes; the
# ports stand on the south edge, far from the band's first chain flops
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]

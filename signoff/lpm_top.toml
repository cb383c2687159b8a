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

[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.publish_gray", "u_command_fifo.read_gray", "u_response_fifo.read_gray", "u_response_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step, each bit into a two-flop lpm_sync of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_reset_sync.stage2", "u_lookup_reset_sync.stage2"]
reason = "each side's synchronized reset level enters a two-flop lpm_sync of the other clock for the flush handshake"

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.g_entry[*].entry_value"]
to = ["u_command_fifo.head_entry"]
reason = "FIFO words, read only below the synchronized write pointer, which lags the write by two cycles or more"

# the response entries are 36 bits wide, the commit count in bits 35:28; the
# new bits are written and read with the old ones, under the same pointers
[[crossing]]
scheme = "qualified"
from = ["u_response_fifo.g_entry[*].entry_value"]
to = ["u_response_fifo.out_entry"]
reason = "FIFO words, read only below the synchronized write pointer, which lags the write by two cycles or more"

# scan inputs in func: every chain head keeps a check in both modes; the
# ports stand on the south edge, and chains 16 and 17 climb to the band
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.260]

[[allow]]
what = "constant_output"
names = ["host_tx_tdata[23]", "host_tx_tdata[22]", "host_tx_tdata[21]", "host_tx_tdata[20]", "host_tx_tdata[63]", "host_tx_tdata[62]", "host_tx_tdata[61]", "host_tx_tdata[60]", "host_tx_tdata[59]", "host_tx_tdata[58]", "host_tx_tdata[57]", "host_tx_tdata[56]", "host_tx_tdata[55]", "host_tx_tdata[54]", "host_tx_tdata[53]", "host_tx_tdata[52]", "host_tx_tdata[51]", "host_tx_tdata[50]", "host_tx_tdata[49]", "host_tx_tdata[48]", "host_tx_tdata[47]", "host_tx_tdata[46]", "host_tx_tdata[45]", "host_tx_tdata[44]", "host_tx_tdata[43]", "host_tx_tdata[42]", "host_tx_tdata[41]", "host_tx_tdata[40]", "host_tx_tlast"]
reason = "the response beat's bits 23:20 and 63:40 are zero, and every response is one beat, so tlast is high with each (the interface, sections Host stream and Checks and responses)"

# the 1.6 GHz speed grade of release 1.5: the lookup clock's period in the
# func mode, so that a run at a slower clock fails
[[goal]]
figure = "period_lookup_clk_ns"
max = 0.625

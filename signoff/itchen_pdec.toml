include = "signoff/itchen_pdec.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

[power]
workload = "test=workload"

# Port budgets that the limits leave open, as the constraints give them
[[timing.port]]
name = ["llr_ready", "desc_ready", "core_rst_sync_n"]
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in[8]", "scan_in[9]"]
modes = ["func"]
input_ns = [0.0, 1.375]

[[timing.port]]
name = ["scan_out[8]", "scan_out[9]"]
modes = ["func"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Kit-update ECO of the frozen block: the block's sign-off with the updated
# extraction rules, on the ECO database under build/kit
include = ["signoff/itchen_pdec.limits.toml", "signoff/coverage.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The updated rules raise the capacitance of M1 to M4 by 10%. ASAP7 has one
# set of rules, so every corner takes the same run-time copy.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/rcx_patterns.rules"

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

# The synthesized netlist is copied with the frozen database, so that both
# stay as they were signed off while the main flow runs on.
[files]
synth = "build/kit/synth.v"
odb = "build/kit/kit_eco.odb"
gds = "build/kit/kit_eco.gds"

# The ECO rebuilds cells, repairs timing and reroutes what it touched, so the
# netlist, placement and wires may change; the block's edge and the clock tree
# may not. Placement is left out because the legalizer moves resized and
# crowded cells whose names are known only after the run; the share of cells
# kept in place is our own check.
[frozen]
start = "build/kit/frozen.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the kit update is carried into the signed-off block by ECO, inside its fixed outline, pin plan and clock tree"

# The specification's own target of the kit-update ECO: at least 95% of the
# frozen block's standard cells stay at their place, so those moved and those
# removed together make at most 5% of them. The command counts the cells
# moved, removed and added from its [frozen] comparison, and placed_cells is
# the ECO database's standard cells, so the frozen block had placed_cells -
# cells_added + cells_removed of them. On the kit ECO of run 54 the command
# counted 243 moved and 0 removed, as eco/check_eco.py does (243 moved, 0
# turned, 0 removed), and placed_cells - cells_added gave the frozen block's
# 86,593 cells. eco/check_eco.py stays the measure that the specification
# defines.
[[goal]]
figure = "eco_moved_or_removed_pct"
value = "(cells_moved + cells_removed) * 100.0 / (placed_cells - cells_added + cells_removed)"
max = 5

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

# Crossings between core_clk and hclk, and the core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["reset_sync.meta"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["regs.enable", "regs.profile_ok", "regs.idle_request", "reset_sync.held"]
reason = "levels that each cross alone through a two-flop synchronizer: ENABLE, the per-profile loaded flags, the idle request and the core's reset state"

[[crossing]]
scheme = "synchroniser"
from = ["regs.idle_ack", "regs.idle_answer", "regs.event_request", "regs.event_ack", "regs.event_bits"]
reason = "four-phase handshakes; the idle answer and the event bits are held from before the request is raised until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["regs.profile[*].word[*].stored"]
to = ["sched.frozen"]
reason = "mask words are written only while ENABLE is 0 and the core has answered an idle round trip; the core loads a mask bit only while decoding, which follows from ENABLE through its synchronizer"

# Structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike, so only htrans[1] marks a transfer"

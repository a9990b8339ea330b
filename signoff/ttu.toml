include = "signoff/ttu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ttu.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ttu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttu_shift.sdc"]

# PORTS
# Every input is driven by a BUFx2 and every output carries 10 fF, as the
# constraints state; shift mode gives the data ports a 4 ns budget on scan_clk.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["views/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# ============================================================================
# nubrel_tae.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/nubrel_tae.limits.toml"
design  = "design.json"
patience = 4

# The flow's results; -D results=FOLDER judges a saved copy instead
[vars]
results = "build/flow/results/asap7/nubrel_tae/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Port environment: the limits give no driver or load
[[timing.port]]
name     = "*"
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

# Shift mode: every port against scan_clk, with the scan budget
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional mode: the chain ends are static and bounded within 100 ps
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Macros
[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after floorplan and global placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "the reset is an asynchronous input from the top, synchronised on clk_div4"

# In shift mode scan_en is timed rather than held, so the synchroniser's
# first stage also loads rst_n on scan_clk, through its scan mux
[[crossing]]
scheme   = "synchroniser"
from     = ["rst_n"]
modes    = ["shift"]
gated_by = ["scan_en"]
reason   = "the reset is an asynchronous input from the top; in shift mode the synchroniser's first stage samples it on scan_clk through its scan mux"

# Power
[power]
mode     = "func"
workload = "test=workload"

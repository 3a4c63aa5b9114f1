# ============================================================================
# nubrel_tae.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/nubrel_tae.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/nubrel_tae/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/nubrel_tae/base/6_final.odb"
gds   = "build/flow/results/asap7/nubrel_tae/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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

# Power
[power]
mode     = "func"
workload = "test=workload"

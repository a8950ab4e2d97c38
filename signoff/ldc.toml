include = "signoff/ldc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ldc.v"
def = "build/flow/ldc_final.def"
gds = "build/flow/ldc_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The kit's views stand, with our own simulation models.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# CROSSINGS
# First draft: the register names inside the ring node and the configuration transfer follow the
# plan and are to be fixed when the units are integrated.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous port resets, each through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.*", "u_config_sync.*"]
reason = "request and acknowledge toggles between the ring and the core, through ldc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shadow*", "u_ring_node.staged*", "u_config_sync.status*"]
reason = "shadow registers, the staged mesh word and the status are held while their request is synchronized"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["scan_en"]
reason = "scan_en is static during shift and changes only with both clocks stopped"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
# Macro powers for the drop analysis come from the limits.

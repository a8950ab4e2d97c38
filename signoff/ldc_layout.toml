# SIGN-OFF OF THE 1.4 LAYOUT, COMMON PART
# Release 1.4 is one layout that serves two speed grades: the core clock at 833 ps (1.2 GHz,
# signoff/ldc_1200.toml) and at the block's base 1000 ps (1.0 GHz, signoff/ldc.toml). Each grade's file
# includes its own limits and this file, and names its modes with the core period that its constraints take.
design = "design.json"

# A trial layout in another build folder is judged with -D flow=FOLDER. start is release 1.3, rebuilt at
# its own commit by make start-1.3.
[vars]
flow = "build/flow"
start = "build/release-1.3/build/flow"

[files]
synth = "$flow/synth/ldc.v"
def = "$flow/ldc_final.def"
gds = "$flow/ldc_final.gds"

# FROZEN
# Release 1.4 is an all-layer spin that is pin-compatible with release 1.3: the same outline, ports, pin
# shapes and pin order as 1.3's final layout, so that it drops into the same slot. Everything inside the
# block may change.
[frozen]
start = "$start/ldc_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 keeps the interface of release 1.3, whose final DEF is rebuilt at commit 5d05d2c and checked against its digests"

# GOALS
# Both grades are judged on the same layout, so the bounds are the same in both.
# Standard-cell energy of the workload: at most 1.10 times release 1.3's, which run R13 measured at 1,050.8 nJ
# on the workload at 1.0 GHz. The 1.2 GHz grade may spend up to 10% more than 1.3 on sizing and threshold
# voltage. Release 1.3's own bound of 1,093.9 nJ (90% of release 1.2's) belonged to the power work on 1.3's
# layout; release 1.3.1 stays the lower-energy implementation of the 1.0 GHz grade.
[[goal]]
figure = "std_cell_energy_nj"
value = "workload_energy_nj - macro_power_mw * workload_ns / 1000"
max = 1155.9

# No saving or sizing may cost the pipe cycles: the workload takes at most 1.01 times R13's 76,328 cycles.
[[goal]]
figure = "bench_cycles"
max = 77091

# Reported beside the energy, with no bound.
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"

# MACROS
# The kit's views stand, with our own simulation models.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# CROSSINGS
# Every crossing is inside the configuration transfer. Each flag passes a two-flop synchronizer
# (ldc_sync), and the held words are taken only on an enable that follows from one of them.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.stage1", "u_ring_reset_sync.stage1"]
reason = "asynchronous port resets, each through its own two-flop reset synchronizer (ldc_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.start_request_core", "u_config_sync.recovery_flag", "u_config_sync.core_reset_flag",
  "u_config_sync.mesh_written", "u_config_sync.status_request", "u_config_sync.busy_flag",
  "u_config_sync.mesh_open_flag"]
to = ["u_config_sync.u_sync_start_request.stage1", "u_config_sync.u_sync_recovery_flag.stage1",
  "u_config_sync.u_sync_core_reset.stage1", "u_config_sync.u_sync_mesh_written.stage1",
  "u_config_sync.u_sync_status_request.stage1", "u_config_sync.u_sync_busy.stage1",
  "u_config_sync.u_sync_mesh_open.stage1"]
reason = "core-domain request, acknowledge and state levels into the ring domain, each held until its answer returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.start_answer", "u_config_sync.recovery_echo", "u_config_sync.ring_reset_flag",
  "u_config_sync.mesh_request", "u_config_sync.hold_request", "u_config_sync.status_taken"]
to = ["u_config_sync.u_sync_start_answer.stage1", "u_config_sync.u_sync_recovery_echo.stage1",
  "u_config_sync.u_sync_ring_reset.stage1", "u_config_sync.u_sync_mesh_request.stage1",
  "u_config_sync.u_sync_hold.stage1", "u_config_sync.u_sync_status_taken.stage1"]
reason = "ring-domain request, acknowledge and state levels into the core domain, each held until its answer returns"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_shadow", "u_config_sync.held_armed"]
to = ["u_config_sync.cfg", "u_config_sync.start_armed"]
reason = "shadow set and arm bit held in the ring domain from the start request until its answer; the core copies them on start_copy, which follows from u_sync_start_answer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_mesh_address", "u_config_sync.held_mesh_data"]
to = ["u_config_sync.mesh_write_address", "u_config_sync.mesh_write_data"]
reason = "staged mesh word held in the ring domain while mesh_request is raised; the core takes it on mesh_take, which follows from u_sync_mesh_request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_held"]
to = ["u_config_sync.status_word"]
reason = "status events held in the core domain while status_request is raised; the ring takes them on status_take, which follows from u_sync_status_request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
# Macro powers for the drop analysis come from the limits. The block's supply pins are its M9
# straps, which is where the top's grid feeds it, so the drop analysis needs no sources of its own.

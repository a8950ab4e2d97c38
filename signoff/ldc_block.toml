# SIGN-OFF OF EVERY LAYOUT, COMMON PART
# What every layout of this RTL shares: the design description, the hold margin that the block keeps,
# the SRAM models, the clock-domain crossings and the scan ports. signoff/ldc_layout.toml adds the
# slot layout and signoff/ldc_compact.toml the compact derivative.
design = "design.json"

# HOLD MARGIN
# The block keeps 6 ps of hold beyond the 8 ps uncertainty on sign-off's extraction, since a top's flat timing
# reads hold inside a block 4 to 6 ps worse than the block alone (block specification, section Speed grades).
# The timing check passes any hold slack of zero or more, and the record allows 2% of the period, so this goal
# holds the margin itself. R18's layouts have +9.0 ps (slot) and +9.5 ps (compact).
[[goal]]
figure = "hold_slack_ns"
min = 0.006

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

# FAULTS
# Each is planted in a copy of the project, where the own test named must fail with the words given, while it
# passes on the project as it is. The recovery test must fail on a recovery that skips its 32 quiet cycles, which
# the bench's twelve runs pass, and on one that waits 64.
[[fault]]
name = "recovery_quiet_inverted"
patch = "tests/faults/recovery_quiet_inverted.patch"
command = "make recovery"
says = "RECOVERY FAIL"

[[fault]]
name = "recovery_quiet_63"
patch = "tests/faults/recovery_quiet_63.patch"
command = "make recovery"
says = "RECOVERY FAIL"

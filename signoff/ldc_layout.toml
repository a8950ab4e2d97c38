# SIGN-OFF OF THE SLOT LAYOUT
# The slot layout (release 1.5, after 1.4) is one layout that serves two speed grades: the core clock at 833 ps (1.2 GHz,
# signoff/ldc_1200.toml) and at the block's base 1000 ps (1.0 GHz, signoff/ldc.toml). Each grade's file
# includes its own limits, the part that every layout shares (signoff/ldc_block.toml) and this file, and
# names its modes with the core period that its constraints take.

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
# The slot layout is pin-compatible with release 1.3: the same outline, ports, pin shapes and pin order as
# 1.3's final layout, so that it drops into the same slot. Everything inside the
# block may change.
[frozen]
start = "$start/ldc_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the slot layout keeps the interface of release 1.3, whose final DEF is rebuilt at commit 5d05d2c and checked against its digests"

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

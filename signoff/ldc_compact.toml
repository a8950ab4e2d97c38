# SIGN-OFF OF THE COMPACT DERIVATIVE
# Releases 2.0 and 2.1: the block's RTL laid out again in a 3:2 die of at most 24,945 um2 (80% of the slot's),
# with the slot layout's ports on the same edges in the same order, at the block's 1.0 GHz targets. The hold margin, macros,
# crossings and scan are in signoff/ldc_block.toml, which every layout shares.
include = ["signoff/ldc_compact.limits.toml", "signoff/ldc_block.toml"]

# A trial layout in another build folder is judged with -D flow=FOLDER. base is the slot layout, built in the
# same tree by the default flow.
[vars]
flow = "build/compact"
base = "build/flow"

[files]
synth = "$flow/synth/ldc.v"
def = "$flow/ldc_final.def"
gds = "$flow/ldc_final.gds"

# A period in the limits is only an upper bound: this goal pins the derivative's own.
[[goal]]
figure = "period_ns"
min = 0.999
max = 1.0

# The limits bound the die at 24,945 um2; this goal pins the chosen outline, 192.78 x 128.52 um (24,776.1 um2, the
# largest 3:2 die on the row and site grid within the bound), as 1.x's outline is pinned.
[[goal]]
figure = "die_area_um2"
min = 24775.0
max = 24777.0

# FROZEN
# The derivative has the slot layout's ports in its order along each edge. Its outline and pin shapes change by
# design, since the edges are shorter; the pins' edges and layers are held by the project's floorplan check.
[frozen]
start = "$base/ldc_final.def"
keep = ["ports", "pin_order"]
reason = "the compact derivative keeps the ports and pin order of the slot layout, whose final DEF the default flow builds in the same tree"

# GOALS
# Standard-cell energy of the workload: at most release 1.3's 1,050.8 nJ (run R13), the lowest that any
# 1.0 GHz layout had reached when the derivative was planned. A smaller die has shorter wires, and the derivative may not give
# energy back for its area.
[[goal]]
figure = "std_cell_energy_nj"
value = "workload_energy_nj - macro_power_mw * workload_ns / 1000"
max = 1050.8

# The same RTL takes the same cycles: the workload takes exactly R13's 76,328.
[[goal]]
figure = "bench_cycles"
min = 76328
max = 76328

# Reported beside the energy, with no bound.
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"

# MODES
# The functional constraints take the core period in ps from LDC_CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { LDC_CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SIGN-OFF OF THE 1.2 GHz GRADE
# The slot layout at the core clock of 833 ps. The layout's files, the frozen interface and the energy and
# cycle bounds are in signoff/ldc_layout.toml; the hold margin, macros, crossings and scan in signoff/ldc_block.toml.
include = ["signoff/ldc_1200.limits.toml", "signoff/ldc_block.toml", "signoff/ldc_layout.toml"]

# A period in the limits is only an upper bound: this goal pins the grade's own, so that constraints left at
# another grade's period cannot pass here.
[[goal]]
figure = "period_ns"
min = 0.8325
max = 0.8333

# POWER
# The workload runs the core clock at this grade's period; the bench takes it as +period_ns.
[power]
workload = "test=workload +period_ns=0.833"

# MODES
# The functional constraints take the core period in ps from LDC_CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { LDC_CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

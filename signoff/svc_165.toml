# the 165 MHz speed grade, judged on the layout files of svc
include = ["signoff/svc_165.limits.toml", "signoff/svc_layout.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/svc_func_165.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svc_shift.sdc"]

# power of the sustained workload clocked at the grade's period
[power]
workload = "test=sustained_workload +period_ns=6.06"

# clock tree power and total power on the sustained workload, typical corner
[[goal]]
figure = "clock_power_mw"
max = 22.5

[[goal]]
figure = "power_mw"
max = 75.0

# the grade's SDC view, delivered once the flow closes the grade (make views-commit with FLOW_GRADE=svc_165)
[[rebuilt]]
committed = "views/svc_func_165.sdc"
built = "build/svc/views/svc_func_165.sdc"

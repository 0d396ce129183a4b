include = ["signoff/svc.limits.toml", "signoff/svc_layout.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/svc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svc_shift.sdc"]

# the kit's extra rules too, which a release of this size would leave out
[decks]
extra_rules = true

# clock tree power and total power on the sustained workload, typical corner
[[goal]]
figure = "clock_power_mw"
max = 20.2

[[goal]]
figure = "power_mw"
max = 67.5

# faults in the per-frame read error status, each of which the bench must catch
[[fault]]
patch = "tests/cases/rd_err_frame_count_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/rd_err_flag_every_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/rd_err_flag_cleared.patch"
fails = "bench"

include = "signoff/svc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/svc/synth/svc.v"
odb = "build/svc/final/svc.odb"
gds = "build/svc/final/svc.gds"

[[mode]]
name = "func"
sdc = ["constraints/svc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses reset_sync, so the raw reset reaches the flops directly while shifting"

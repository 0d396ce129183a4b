include = "signoff/svc.limits.toml"
name = "svc-eco"
design = "build/svc/eco_src/design.json"
patience = 4

# release 1.3 is release 1.2's final database with the per-frame read error status made in metal
[files]
synth = "build/svc/eco_synth/svc.v"
odb = "build/svc/metal_fix/svc.odb"
gds = "build/svc/metal_fix/svc.gds"

[frozen]
start = "build/svc/final/svc.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change uses spare cells where they stand and is wired on Metal1 to Metal5, so the base layers and the upper grid keep release 1.2's masks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
reason = "scan chains are stitched by location after global placement, and the spare flop of the change is spliced into chain 2 in metal"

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

# ports that the interface fixes or leaves unread
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
    "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst",
    "m_axis_pix_tdata[30]", "m_axis_pix_tdata[31]"]
reason = "every burst is 256-byte aligned with a length, size and type fixed by the tile shape, and a pixel leaves bits 31 and 30 at 0"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "s_axis_lut_tdata[109]", "s_axis_lut_tdata[110]", "s_axis_lut_tdata[111]",
    "s_axis_lut_tdata[112]", "s_axis_lut_tdata[113]", "s_axis_lut_tdata[114]", "s_axis_lut_tdata[115]",
    "s_axis_lut_tdata[116]", "s_axis_lut_tdata[117]", "s_axis_lut_tdata[118]", "s_axis_lut_tdata[119]",
    "s_axis_lut_tdata[122]", "s_axis_lut_tdata[123]", "s_axis_lut_tdata[124]", "s_axis_lut_tdata[125]",
    "s_axis_lut_tdata[126]"]
reason = "the refill unit counts the beats of a burst, so RLAST is not needed, and these LUT bits are reserved in entries and in both configuration beats"

# faults in the new logic of release 1.3, each of which the bench must catch
[[fault]]
patch = "tests/cases/eco_frame_count_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_flag_every_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_flag_cleared.patch"
fails = "bench"

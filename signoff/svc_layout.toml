# the clock pins of every register switch within 80 ps at the typical corner
[limits]
clock_slew_ps = 80

# the layout stage under judgement: final after the repair of the routed database, route before it
[vars]
layout = "final"

[files]
synth = "build/svc/synth/svc.v"
odb = "build/svc/$layout/svc.odb"
gds = "build/svc/$layout/svc.gds"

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

# hand-off views, written by make views and copied by make views-commit
[[rebuilt]]
committed = "views/svc.lef"
built = "build/svc/views/svc.lef"

[[rebuilt]]
committed = "views/svc_slow.lib"
built = "build/svc/views/svc_slow.lib"

[[rebuilt]]
committed = "views/svc_fast.lib"
built = "build/svc/views/svc_fast.lib"

[[rebuilt]]
committed = "views/svc_func.sdc"
built = "build/svc/views/svc_func.sdc"

[[rebuilt]]
committed = "views/svc_shift.sdc"
built = "build/svc/views/svc_shift.sdc"

[[rebuilt]]
committed = "views/svc_spares.csv"
built = "build/svc/views/svc_spares.csv"

[[rebuilt]]
committed = "views/svc_scan_chains.txt"
built = "build/svc/views/svc_scan_chains.txt"

[[rebuilt]]
committed = "views/svc.sha256"
built = "build/svc/views/svc.sha256"

[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/svc/views/pin_order.rst"

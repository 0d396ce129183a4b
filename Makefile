NUM_CORES ?= 8

build := build/svc
openroad := openroad -no_splash -exit -threads $(NUM_CORES)
orfs := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(build)/orfs NUM_CORES=$(NUM_CORES)
rtl_files = $(shell jq -r '.files[]' design.json)
platform_dir := $(FLOW_HOME)/platforms/ihp-sg13g2
layout_lefs := $(platform_dir)/lef/sg13g2_tech.lef $(platform_dir)/lef/sg13g2_stdcell.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

.PHONY: synth floorplan place stitch cts global-route route gds early check-floorplan check-floorplan-fault place-checks check-fanout x-check bench test FORCE

synth: $(build)/synth/svc.v
floorplan: $(build)/pdn/svc.odb
place: $(build)/place/svc.odb
stitch: $(build)/scan_stitch/svc.odb
cts: $(build)/cts/svc.odb
global-route: $(build)/grt/svc.odb
route: $(build)/final/svc.odb
gds: $(build)/final/svc.gds

# a stage runs only when the checksums of its inputs differ from those of its last good run, so dates
# alone never decide. the arguments are the stage, its inputs and its command.
define if_changed
	@mkdir -p $(build)/$(1)
	@sha256sum $(2) > $(build)/$(1)/inputs.new
	@if [ -f $@ ] && cmp -s $(build)/$(1)/inputs.new $(build)/$(1)/inputs.sha256; then \
	    echo "$(1): inputs unchanged"; rm $(build)/$(1)/inputs.new; \
	else \
	    rm -f $(build)/$(1)/inputs.sha256 && $(3) && mv $(build)/$(1)/inputs.new $(build)/$(1)/inputs.sha256; \
	fi
endef

# flow constraints
# the flow times scan_en and test_mode as free inputs, so that shift paths are repaired together with
# the functional ones. only the case analysis is dropped from the functional constraints.
$(build)/constraints/svc_flow.sdc: constraints/svc_func.sdc
	@mkdir -p $(@D)
	sed '/^set_case_analysis/d' $< > $@

# synthesis
$(build)/synth/svc.v: design.json $(rtl_files) flow/config.mk $(build)/constraints/svc_flow.sdc FORCE
	$(call if_changed,synth,$(filter-out FORCE,$^),\
	    $(orfs) clean_synth && $(orfs) synth && cp $(build)/orfs/results/ihp-sg13g2/svc/base/1_2_yosys.v $@)

# floorplan, macros, pins, scan and power grid
$(build)/floorplan/svc.odb: flow/floorplan.tcl flow/settings.tcl $(build)/synth/svc.v FORCE
	$(call if_changed,floorplan,$(filter-out FORCE,$^),$(openroad) -log $(build)/floorplan/floorplan.log flow/floorplan.tcl)

$(build)/macros/svc.odb: flow/macros.tcl flow/settings.tcl $(build)/floorplan/svc.odb FORCE
	$(call if_changed,macros,$(filter-out FORCE,$^),$(openroad) -log $(build)/macros/macros.log flow/macros.tcl)

$(build)/pins/svc.odb: flow/pins.tcl flow/settings.tcl $(build)/macros/svc.odb FORCE
	$(call if_changed,pins,$(filter-out FORCE,$^),$(openroad) -log $(build)/pins/pins.log flow/pins.tcl)

$(build)/scan/svc.odb: flow/scan.tcl flow/settings.tcl $(build)/pins/svc.odb FORCE
	$(call if_changed,scan,$(filter-out FORCE,$^),$(openroad) -log $(build)/scan/scan.log flow/scan.tcl)

$(build)/pdn/svc.odb: flow/pdn.tcl flow/settings.tcl $(build)/scan/svc.odb FORCE
	$(call if_changed,pdn,$(filter-out FORCE,$^),$(openroad) -log $(build)/pdn/pdn.log flow/pdn.tcl)

# placement, its reports and a picture
# openroad finds no usable Qt platform for save_image on these machines, so klayout draws the picture
$(build)/place/svc.odb: flow/place.tcl flow/place_report.tcl flow/picture.py flow/settings.tcl \
        constraints/svc_func.sdc $(build)/constraints/svc_flow.sdc $(build)/pdn/svc.odb FORCE
	$(call if_changed,place,$(filter-out FORCE,$^),\
	    $(openroad) -log $(build)/place/place.log flow/place.tcl && \
	    $(openroad) -log $(build)/place/place_report.log flow/place_report.tcl && \
	    klayout -zz -r flow/picture.py -rd def_file=$(build)/place/svc.def -rd "lef_files=$(layout_lefs)" \
	        -rd layer_properties=$(platform_dir)/sg13g2.lyp -rd image_file=$(build)/place/reports/svc_place.png -rd width=1600)

# scan chains, clock tree, routing
$(build)/scan_stitch/svc.odb: flow/scan_stitch.tcl flow/settings.tcl $(build)/constraints/svc_flow.sdc $(build)/place/svc.odb FORCE
	$(call if_changed,scan_stitch,$(filter-out FORCE,$^),$(openroad) -log $(build)/scan_stitch/scan_stitch.log flow/scan_stitch.tcl)

$(build)/cts/svc.odb: flow/cts.tcl flow/settings.tcl $(build)/constraints/svc_flow.sdc $(build)/scan_stitch/svc.odb FORCE
	$(call if_changed,cts,$(filter-out FORCE,$^),$(openroad) -log $(build)/cts/cts.log flow/cts.tcl)

$(build)/grt/svc.odb: flow/global_route.tcl flow/settings.tcl $(build)/constraints/svc_flow.sdc $(build)/cts/svc.odb FORCE
	$(call if_changed,grt,$(filter-out FORCE,$^),$(openroad) -log $(build)/grt/global_route.log flow/global_route.tcl)

$(build)/final/svc.odb: flow/route.tcl flow/picture.py flow/settings.tcl $(build)/constraints/svc_flow.sdc $(build)/grt/svc.odb FORCE
	$(call if_changed,final,$(filter-out FORCE,$^),\
	    $(openroad) -log $(build)/final/route.log flow/route.tcl && \
	    klayout -zz -r flow/picture.py -rd def_file=$(build)/final/svc.def -rd "lef_files=$(layout_lefs)" \
	        -rd layer_properties=$(platform_dir)/sg13g2.lyp -rd image_file=$(build)/final/reports/svc_route.png -rd width=1600)

# gds
# klayout reads the LEF paths of its technology file from the folder of the DEF, so the file is made there.
# without it the signal vias are lost with a warning only.
sram_gds := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
sram_empty_cells := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(build)/final/svc.gds: $(build)/final/svc.odb FORCE
	$(call if_changed,gds,$(filter-out FORCE,$^),\
	    python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform_dir)/sg13g2.lyt \
	        --output $(build)/final/klayout.lyt --lef-files $(layout_lefs) --reference-dir $(build)/final \
	        --map-files $(platform_dir)/sg13g2.map && \
	    GDS_ALLOW_EMPTY='$(sram_empty_cells)' klayout -zz -rd design_name=svc -rd in_def=$(build)/final/svc.def \
	        -rd in_files="$(platform_dir)/gds/sg13g2_stdcell.gds $(sram_gds)" -rd seal_file="" -rd out_file=$@ \
	        -rd tech_file=$(build)/final/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	        > $(build)/gds/gds.log 2>&1)

# checks
# fails on a constraint that matches nothing, an unconstrained endpoint, a misplaced macro or an open supply
place-checks: $(build)/place/svc.odb
	$(openroad) -log $(build)/place/checks.log flow/place_checks.tcl

early: $(build)/place/svc.odb
	signoff run signoff/svc.toml --early $<

check-floorplan: $(build)/place/svc.odb
	$(openroad) scripts/check_floorplan.tcl

# the check must reject a copy of the placed design with bank a2 turned away from its street
check-floorplan-fault: $(build)/place/svc.odb
	$(openroad) scripts/floorplan_fault.tcl
	@if PLACED_DB=$(build)/fault/svc.odb $(openroad) scripts/check_floorplan.tcl > $(build)/fault/check.log 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep "u_bank_a2" $(build)/fault/check.log
	@echo "check_floorplan rejected the bad floorplan as expected"

FORCE:

# register fanout after placement, through the repair buffers
check-fanout: $(build)/place/svc.odb
	$(openroad) scripts/check_fanout.tcl

# four-state reset check on the synthesized netlist (Icarus)
# a run that skips the reset must fail, which shows that the check can fail
cell_models := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
x-check: $(build)/synth/svc.v
	@mkdir -p $(build)/xcheck
	iverilog -g2012 -gno-specify -DFUNCTIONAL -o $(build)/xcheck/sim -s reset_x_tb tests/reset_x_tb.v $< \
	    $(cell_models)/sg13g2_udp.v $(cell_models)/sg13g2_stdcell.v \
	    $(sram_models)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(sram_models)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    > $(build)/xcheck/compile.log 2>&1
	vvp -n $(build)/xcheck/sim | tee $(build)/xcheck/run.log
	grep -q "^1 passed, 0 failed" $(build)/xcheck/run.log
	vvp -n $(build)/xcheck/sim +skip_reset > $(build)/xcheck/fault.log
	grep -q "^0 passed, 1 failed" $(build)/xcheck/fault.log
	@echo "x-check: a run without reset failed as expected"

# front end of sign-off: lock, design, bench and mutants
bench:
	signoff run signoff/svc.toml --only lock,design,bench

test:
	signoff run signoff/svc.toml --only lock,design,bench,mutants

# the releases were built at 12 threads, and another count gives other figures
NUM_CORES ?= 12

# the configuration whose clock period the flow closes (svc or svc_165), and the configurations that
# make signoff judges: svc alone, or both once the flow closes the grade
FLOW_GRADE ?= svc
export FLOW_GRADE
ifeq ($(FLOW_GRADE),svc)
signoff_configs := svc
else ifeq ($(FLOW_GRADE),svc_165)
signoff_configs := svc svc_165
else
$(error FLOW_GRADE is '$(FLOW_GRADE)', not svc or svc_165)
endif

# releases 1.0 to 1.3 are built by commits 680f6dd, 03c8b9b, 2e2a3b7 and 16f2774

build := build/svc
openroad := openroad -no_splash -exit -threads $(NUM_CORES)
# recipes call make through this name, so that make -n prints them instead of running them
make_quiet = $(MAKE) --no-print-directory
orfs := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(build)/orfs NUM_CORES=$(NUM_CORES)
rtl_files = $(shell jq -r '.files[]' design.json)
platform_dir := $(FLOW_HOME)/platforms/ihp-sg13g2
layout_lefs := $(platform_dir)/lef/sg13g2_tech.lef $(platform_dir)/lef/sg13g2_stdcell.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

.PHONY: synth floorplan place stitch cts global-route route eco gds signoff early check-floorplan check-floorplan-fault place-checks check-fanout x-check bench test FORCE

synth: $(build)/synth/svc.v
floorplan: $(build)/pdn/svc.odb
place: $(build)/place/svc.odb
stitch: $(build)/scan_stitch/svc.odb
cts: $(build)/cts/svc.odb
global-route: $(build)/grt/svc.odb
route: $(build)/route/svc.odb
eco: $(build)/final/svc.odb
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
# the functional ones, so the case analysis is dropped from the functional constraints. the flow also
# repairs slews over 1 ns, well inside the library's 2.5 ns, because a nand2b_1 beside a bank drove the
# bist read-back 2 mm across the die with 2.6 ns of delay once routed.
# the flow closes the period of configuration FLOW_GRADE: svc, 6.734 ns (148.5 MHz), or svc_165, the
# 6.06 ns of the 165 MHz grade. synthesis takes the same period (flow/config.mk). the file is written
# again only when its text changes, so that the stages after it see its content, not its date.
$(build)/constraints/svc_flow.sdc: constraints/svc_func_165.sdc constraints/svc_func.sdc FORCE
	@mkdir -p $(@D)
	@{ $(if $(filter svc_165,$(FLOW_GRADE)),grep '^set clock_period' constraints/svc_func_165.sdc;) \
	    sed '/^set_case_analysis/d' constraints/svc_func.sdc; \
	    echo 'set_max_transition 1.0 [current_design]'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow constraints of $(FLOW_GRADE) written"; fi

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

# spare cell groups, fixed before global placement
$(build)/spares/svc.odb: flow/spares.tcl flow/settings.tcl $(build)/pdn/svc.odb FORCE
	$(call if_changed,spares,$(filter-out FORCE,$^),$(openroad) -log $(build)/spares/spares.log flow/spares.tcl)

# placement, its reports and a picture
# openroad finds no usable Qt platform for save_image on these machines, so klayout draws the picture
$(build)/place/svc.odb: flow/place.tcl flow/place_report.tcl flow/picture.py flow/settings.tcl \
        constraints/svc_func.sdc $(build)/constraints/svc_flow.sdc $(build)/spares/svc.odb FORCE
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

$(build)/route/svc.odb: flow/route.tcl flow/decap.tcl flow/picture.py flow/settings.tcl $(build)/constraints/svc_flow.sdc $(build)/grt/svc.odb FORCE
	$(call if_changed,route,$(filter-out FORCE,$^),\
	    $(openroad) -log $(build)/route/route.log flow/route.tcl && \
	    klayout -zz -r flow/picture.py -rd def_file=$(build)/route/svc.def -rd "lef_files=$(layout_lefs)" \
	        -rd layer_properties=$(platform_dir)/sg13g2.lyp -rd image_file=$(build)/route/reports/svc_route.png -rd width=1600)

# repair of the routed database, in four rounds
# each round reads the parasitics that the sign-off command extracts from its input, and repairs what
# the round before it changed, since a round sees its own new wires only as placement estimates. the
# first two rounds buffer and size, the last two size only, and the last one reads the extracted
# parasitics again between its passes.
# the first round balances the tree on the extracted parasitics and removes surplus cells. the last
# round balances again, since the repairs of the rounds between moved some leaves (run main-1.4), and
# has a step list of its own.
$(build)/eco1/svc.odb: flow/eco_first.tcl flow/eco.tcl flow/decap.tcl flow/settings.tcl $(build)/constraints/svc_flow.sdc $(build)/route/svc.odb FORCE
	$(call if_changed,eco1,$(filter-out FORCE,$^),\
	    signoff run signoff/svc.toml -D layout=route --only parasitics --out $(build)/route/signoff && \
	    SVC_ECO_FROM=route SVC_ECO_TO=eco1 SVC_ECO_FIRST=flow/eco_first.tcl $(openroad) -log $(build)/eco1/eco.log flow/eco.tcl)

$(build)/eco2/svc.odb: flow/eco.tcl flow/decap.tcl flow/settings.tcl $(build)/constraints/svc_flow.sdc $(build)/eco1/svc.odb FORCE
	$(call if_changed,eco2,$(filter-out FORCE,$^),\
	    signoff run signoff/svc.toml -D layout=eco1 --only parasitics --out $(build)/eco1/signoff && \
	    SVC_ECO_FROM=eco1 SVC_ECO_TO=eco2 $(openroad) -log $(build)/eco2/eco.log flow/eco.tcl)

$(build)/eco3/svc.odb: flow/eco.tcl flow/decap.tcl flow/settings.tcl $(build)/constraints/svc_flow.sdc $(build)/eco2/svc.odb FORCE
	$(call if_changed,eco3,$(filter-out FORCE,$^),\
	    signoff run signoff/svc.toml -D layout=eco2 --only parasitics --out $(build)/eco2/signoff && \
	    SVC_ECO_FROM=eco2 SVC_ECO_TO=eco3 SVC_ECO_MOVES=sizing $(openroad) -log $(build)/eco3/eco.log flow/eco.tcl)

$(build)/final/svc.odb: flow/eco_final.tcl flow/eco_first.tcl flow/eco.tcl flow/decap.tcl flow/picture.py flow/settings.tcl \
        $(build)/constraints/svc_flow.sdc $(build)/eco3/svc.odb FORCE
	$(call if_changed,final,$(filter-out FORCE,$^),\
	    signoff run signoff/svc.toml -D layout=eco3 --only parasitics --out $(build)/eco3/signoff && \
	    SVC_ECO_FROM=eco3 SVC_ECO_TO=final SVC_ECO_MOVES=sizing SVC_ECO_FIRST=flow/eco_first.tcl SVC_ECO_STEPS=flow/eco_final.tcl \
	        $(openroad) -log $(build)/final/eco.log flow/eco.tcl && \
	    klayout -zz -r flow/picture.py -rd def_file=$(build)/final/svc.def -rd "lef_files=$(layout_lefs)" \
	        -rd layer_properties=$(platform_dir)/sg13g2.lyp -rd image_file=$(build)/final/reports/svc_final.png -rd width=1600)

$(build)/final/svc.v: $(build)/final/svc.odb ;

# gds
# klayout reads the LEF paths of its technology file from the folder of the DEF, so the file is made there.
# without it the signal vias are lost with a warning only.
sram_gds := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
sram_empty_cells := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
# the rule also streams the routed database before its repair, for a sign-off run with -D layout=route.
# the stream is written once more without its date records, so that the same database always gives
# the same file and the hand-off manifest can name it by its checksum.
$(build)/%/svc.gds: $(build)/%/svc.odb FORCE
	$(call if_changed,gds_$*,$(filter-out FORCE,$^),\
	    python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform_dir)/sg13g2.lyt \
	        --output $(build)/$*/klayout.lyt --lef-files $(layout_lefs) --reference-dir $(build)/$* \
	        --map-files $(platform_dir)/sg13g2.map && \
	    GDS_ALLOW_EMPTY='$(sram_empty_cells)' klayout -zz -rd design_name=svc -rd in_def=$(build)/$*/svc.def \
	        -rd in_files="$(platform_dir)/gds/sg13g2_stdcell.gds $(sram_gds)" -rd seal_file="" -rd out_file=$@ \
	        -rd tech_file=$(build)/$*/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	        > $(build)/gds_$*/gds.log 2>&1 && \
	    $(PYTHON_EXE) -c '$(gds_without_dates)' $@)
gds_without_dates = import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
    options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; layout.write(sys.argv[1], options)

# hand-off views
# the folder is emptied first, so that a view that is not written again fails its check. each mode's
# SDC and each corner's model is written in a session of its own. views/ holds copies of the small
# views, made by make views-commit, and sign-off's rebuilt check holds them to the ones built here.
# the GDS, netlist and SPEF are named by their checksums in svc.sha256, which views/ also holds, so that
# a hand-off copy can be checked with sha256sum --check.
views_db = $(build)/final/svc.odb
views_dir = $(build)/views
# the grade's SDC is written always, and delivered only when the flow closes the grade
committed_views := svc.lef svc_slow.lib svc_fast.lib svc_func.sdc $(if $(filter svc_165,$(FLOW_GRADE)),svc_func_165.sdc) \
    svc_shift.sdc svc_spares.csv svc_scan_chains.txt svc.sha256
.PHONY: views views-fault views-commit pin-order
views: $(build)/final/svc.odb $(build)/final/svc.gds $(build)/final/reports/scan_chains.txt
	rm -rf $(views_dir) && mkdir -p $(views_dir)/work
	sed '/^set_driving_cell/d' constraints/svc_func.sdc > $(views_dir)/work/svc_model.sdc
	VIEWS_DB=$(views_db) VIEWS_DIR=$(views_dir) $(openroad) -log $(views_dir)/work/views.log flow/views.tcl
	sed -i '1,5s/^\*DATE .*/*DATE ""/' $(views_dir)/svc.spef
	for mode in func func_165 shift; do \
	    VIEWS_DB=$(views_db) VIEWS_DIR=$(views_dir) VIEWS_MODE=$$mode \
	        $(openroad) -log $(views_dir)/work/sdc_$$mode.log flow/views_sdc.tcl || exit 1; \
	done
	VIEWS_DB=$(views_db) VIEWS_DIR=$(views_dir) $(openroad) -log $(views_dir)/work/check.log scripts/check_views.tcl
	VIEWS_DB=$(views_db) VIEWS_DIR=$(views_dir) VIEWS_CHECK=spares \
	    $(openroad) -log $(views_dir)/work/check_spares.log scripts/check_views.tcl
	VIEWS_DIR=$(views_dir) VIEWS_CHECK=sdc_func_165 $(openroad) -log $(views_dir)/work/check_func_165.log scripts/check_views.tcl
	VIEWS_DIR=$(views_dir) VIEWS_CHECK=sdc_shift $(openroad) -log $(views_dir)/work/check_shift.log scripts/check_views.tcl
	for corner in slow fast; do \
	    VIEWS_DIR=$(views_dir) VIEWS_CORNER=$$corner \
	        $(openroad) -log $(views_dir)/work/model_$$corner.log flow/views_model.tcl || exit 1; \
	done
	VIEWS_DIR=$(views_dir) VIEWS_CHECK=liberty $(openroad) -log $(views_dir)/work/check_liberty.log scripts/check_views.tcl
	cp $(build)/final/svc.gds $(views_dir)/svc.gds
	$(PYTHON_EXE) scripts/check_gds.py $(views_dir)/svc.gds $(views_dir)/svc.lef
	cp $(build)/final/reports/scan_chains.txt $(views_dir)/svc_scan_chains.txt
	PIN_DB=$(views_db) PIN_DOC=$(views_dir)/pin_order.rst $(openroad) -log $(views_dir)/work/pin_order.log scripts/pin_order.tcl
	cd $(views_dir) && sha256sum svc.gds svc.v svc.spef > svc.sha256 && sha256sum --check svc.sha256
	@$(make_quiet) views-fault

# copies of the small views for the repository, after make views
views-commit:
	cd $(views_dir) && cp $(committed_views) $(CURDIR)/views/
	cp $(views_dir)/pin_order.rst doc/pin_order.rst

# the checks must reject, each in a copy of the views: a LEF without PIN m_axi_rlast, with clk on
# Metal2, with TopMetal1 supply shapes and with a wider outline, a GDS against that outline, the
# functional SDC given as the shift mode's and as the 165 MHz grade's, a fast model that is the slow one renamed, written from
# constraints with a driving cell, a spare list short of a cell, with a cell moved and with a used
# cell listed as unused, and a netlist changed after the manifest
fault_dir = $(views_dir)/fault
views-fault:
	@rm -rf $(fault_dir) && mkdir -p $(fault_dir)/work
	cp $(views_dir)/svc.v $(fault_dir)/svc.v
	awk '/^  PIN m_axi_rlast$$/ { skip = 1 } !skip { print } /^  END m_axi_rlast$$/ { skip = 0 }' $(views_dir)/svc.lef | \
	    awk '/^  PIN clk$$/ { clock = 1 } clock && /LAYER Metal3/ { sub(/Metal3/, "Metal2"); clock = 0 } { print }' | \
	    awk '/^  PIN VDD$$/ { supply = 1 } supply && /^      LAYER TopMetal2/ { print "      LAYER TopMetal1 ;"; print "        RECT  0 0 2 2 ;"; supply = 0 } { print }' | \
	    sed -E 's/^(  SIZE )([0-9.]+)/\1 1\2/' > $(fault_dir)/svc.lef
	@if VIEWS_DB=$(views_db) VIEWS_DIR=$(fault_dir) VIEWS_CHECK=lef \
	        $(openroad) scripts/check_views.tcl > $(fault_dir)/check_lef.log 2>&1; then \
	    echo "check_views passed a bad LEF"; exit 1; \
	fi
	@grep "FAIL lef: no PIN m_axi_rlast" $(fault_dir)/check_lef.log
	@grep "FAIL lef: PIN clk is on Metal2 .* not on Metal3 at the west edge" $(fault_dir)/check_lef.log
	@grep "FAIL lef: PIN VDD has shapes on 'TopMetal1 TopMetal2'" $(fault_dir)/check_lef.log
	@grep "FAIL lef: outline .* the database's die" $(fault_dir)/check_lef.log
	@if $(PYTHON_EXE) scripts/check_gds.py $(views_dir)/svc.gds $(fault_dir)/svc.lef > $(fault_dir)/check_gds.log 2>&1; then \
	    echo "check_gds passed a GDS against a wider LEF"; exit 1; \
	fi
	@grep "FAIL gds: outline" $(fault_dir)/check_gds.log
	cp $(views_dir)/svc_func.sdc $(fault_dir)/svc_shift.sdc
	@if VIEWS_DIR=$(fault_dir) VIEWS_CHECK=sdc_shift $(openroad) scripts/check_views.tcl > $(fault_dir)/check_sdc.log 2>&1; then \
	    echo "check_views passed the functional SDC as the shift mode's"; exit 1; \
	fi
	@grep "FAIL sdc_shift: clk period 6.734 ns, the mode's 40.000 ns" $(fault_dir)/check_sdc.log
	@grep "FAIL sdc_shift: scan_en held at '0', the mode's 1" $(fault_dir)/check_sdc.log
	cp $(views_dir)/svc_func.sdc $(fault_dir)/svc_func_165.sdc
	@if VIEWS_DIR=$(fault_dir) VIEWS_CHECK=sdc_func_165 $(openroad) scripts/check_views.tcl > $(fault_dir)/check_sdc_165.log 2>&1; then \
	    echo "check_views passed the 148.5 MHz SDC as the 165 MHz grade's"; exit 1; \
	fi
	@grep "FAIL sdc_func_165: clk period 6.734 ns, the mode's 6.060 ns" $(fault_dir)/check_sdc_165.log
	cp $(views_dir)/svc_slow.lib $(fault_dir)/svc_slow.lib
	sed -e 's/^library (svc_slow)/library (svc_fast)/' -e 's/nom_voltage *: 1.08;/nom_voltage : 1.32;/' \
	    $(views_dir)/svc_slow.lib > $(fault_dir)/svc_fast.lib
	cp constraints/svc_func.sdc $(fault_dir)/work/svc_model.sdc
	@if VIEWS_DIR=$(fault_dir) VIEWS_CHECK=liberty $(openroad) scripts/check_views.tcl > $(fault_dir)/check_liberty.log 2>&1; then \
	    echo "check_views passed a fast model with slow timing"; exit 1; \
	fi
	@grep "FAIL liberty: .* clock to output entries of the fast model are no faster" $(fault_dir)/check_liberty.log
	@grep -m 1 "FAIL liberty: svc_model.sdc sets a driving cell" $(fault_dir)/check_liberty.log
	awk -F, -v OFS=, '$$2 == "spare_0_nand_0" { next } $$2 == "spare_1_mux" { $$4 = sprintf("%.3f", $$4 + 10) } \
	    $$2 == "spare_5_nor_0" { $$0 = $$1 OFS $$2 OFS $$3 OFS $$4 OFS $$5 OFS $$6 OFS $$7 OFS "unused" OFS } { print }' \
	    $(views_dir)/svc_spares.csv > $(fault_dir)/svc_spares.csv
	{ echo instance,function; [ -z "$$SPARES_USED" ] || tail -n +2 "$$SPARES_USED" | grep -v '^spare_5_nor_0,'; \
	    echo 'spare_5_nor_0,nor of the fault run'; } > $(fault_dir)/spares_used.csv
	@if VIEWS_DB=$(views_db) VIEWS_DIR=$(fault_dir) VIEWS_CHECK=spares SPARES_USED=$(fault_dir)/spares_used.csv \
	        $(openroad) scripts/check_views.tcl > $(fault_dir)/check_spares.log 2>&1; then \
	    echo "check_views passed a spare list short of a cell, with a cell moved and with a used cell listed as unused"; exit 1; \
	fi
	@grep "FAIL spares: spare_0_nand_0 is not listed" $(fault_dir)/check_spares.log
	@grep "FAIL spares: spare_1_mux at .* in the list, .* in the database" $(fault_dir)/check_spares.log
	@grep "FAIL spares: spare_5_nor_0 is unused in the list, used in spares_used.csv" $(fault_dir)/check_spares.log
	cp $(views_dir)/svc.sha256 $(fault_dir)/svc.sha256
	cp $(views_dir)/svc.gds $(views_dir)/svc.spef $(fault_dir)/
	echo "// changed after the manifest" >> $(fault_dir)/svc.v
	@if cd $(fault_dir) && sha256sum --check svc.sha256 > check_manifest.log 2>&1; then \
	    echo "the manifest passed a changed netlist"; exit 1; \
	fi
	@grep "svc.v: FAILED" $(fault_dir)/check_manifest.log
	@echo "the view checks rejected every bad view as expected"

# west-edge pin order for the LUT fetcher and the memory bridge
PIN_DB ?= $(build)/final/svc.odb
pin-order: $(PIN_DB)
	PIN_DB=$(PIN_DB) $(openroad) scripts/pin_order.tcl

# spare groups, their connections and reach, and the share of decap in the free rows. SPARES_USED names
# the list of spare cells that a metal-only change uses (instance,function), and none is used without it.
.PHONY: check-spares check-spares-fault
check-spares: $(build)/final/svc.odb
	$(openroad) scripts/check_spares.tcl

# the check must reject a copy of the final design without group 1 and the last group, with the flop of group 2
# moved 20 um east and with an inverter output of group 3 on a logic net, read with a list that names
# the still tied spare_5_nor_0 as used
check-spares-fault: $(build)/final/svc.odb
	SPARES_DB=$(build)/final/svc.odb SPARES_FAULT_DB=$(build)/fault/spares.odb $(openroad) scripts/spares_fault.tcl
	printf 'instance,function\nspare_5_nor_0,nor of the fault run\n' > $(build)/fault/spares_used.csv
	@if SPARES_DB=$(build)/fault/spares.odb SPARES_REPORT_DIR=$(build)/fault/spares_check SPARES_USED=$(build)/fault/spares_used.csv \
	        $(openroad) scripts/check_spares.tcl > $(build)/fault/spares_check.log 2>&1; then \
	    echo "check_spares passed a bad spare set"; exit 1; \
	fi
	@grep "FAIL groups: group 1 is missing" $(build)/fault/spares_check/check_spares.txt
	@grep "FAIL groups: group $$(cat $(build)/fault/spares_last_group.txt) is missing" $(build)/fault/spares_check/check_spares.txt
	@grep "FAIL groups: spare_2_flop moved by (20.00, 0.00) um" $(build)/fault/spares_check/check_spares.txt
	@grep "FAIL connections: spare_3_inv_0/Y is on net .*, not open" $(build)/fault/spares_check/check_spares.txt
	@grep "FAIL used: spare_5_nor_0 is listed as used, but every input is still on a tie net" $(build)/fault/spares_check/check_spares.txt
	@echo "check_spares rejected the missing groups, the moved flop, the connected output and the tied used cell as expected"

# checks
# fails on a constraint that matches nothing, an unconstrained endpoint, a misplaced macro or an open supply
place-checks: $(build)/place/svc.odb
	$(openroad) -log $(build)/place/checks.log flow/place_checks.tcl

early: $(build)/place/svc.odb
	for config in $(signoff_configs); do signoff run signoff/$$config.toml --early $< || exit 1; done

check-floorplan: $(build)/place/svc.odb
	$(openroad) scripts/check_floorplan.tcl

# the check must reject a copy of the placed design with bank a2 turned away from its street and the
# seam between the back-to-back rows closed
check-floorplan-fault: $(build)/place/svc.odb
	$(openroad) scripts/floorplan_fault.tcl
	@if PLACED_DB=$(build)/fault/svc.odb $(openroad) scripts/check_floorplan.tcl > $(build)/fault/check.log 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep "u_bank_a2" $(build)/fault/check.log
	@grep "back to back" $(build)/fault/check.log
	@echo "check_floorplan rejected the bad floorplan as expected"

FORCE:

# register fanout after placement, through the repair buffers
check-fanout: $(build)/place/svc.odb
	$(openroad) scripts/check_fanout.tcl

# clock insertion delay, skew and the lead of each sram clock over its read data registers, in one
# session a corner. CLOCK_PARASITICS is extract, a SPEF file, or placement for a database before routing.
CLOCK_DB ?= $(build)/final/svc.odb
CLOCK_PARASITICS ?= extract
CLOCK_REPORT_DIR ?= $(build)/clock_report
.PHONY: clock-report clock-report-fault
clock-report: $(CLOCK_DB)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@status=0; for corner in slow fast; do \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_CORNER=$$corner CLOCK_REPORT_DIR=$(CLOCK_REPORT_DIR) \
	        $(openroad) -log $(CLOCK_REPORT_DIR)/$$corner.log scripts/clock_report.tcl || status=1; \
	done; exit $$status

# the report must fail when the A_CLK of the earliest bank hangs on the latest register clock net, and
# when the latest register hangs on the clock input buffer. the clock tree database is used with
# placement parasitics, because the moved pins have no routing.
clock-report-fault: $(build)/cts/svc.odb
	@mkdir -p $(build)/clock_report/fault
	@if CLOCK_DB=$< CLOCK_PARASITICS=placement CLOCK_FAULT=1 CLOCK_REPORT_DIR=$(build)/clock_report/fault \
	        $(openroad) scripts/clock_report.tcl > $(build)/clock_report/fault/check.log 2>&1; then \
	    echo "clock_report passed a late sram clock"; exit 1; \
	fi
	@grep "^fault run: A_CLK" $(build)/clock_report/fault/check.log
	@grep "FAIL bank .* A_CLK lead .* is not positive" $(build)/clock_report/fault/check.log
	@grep "FAIL register spread .* exceeds 0.40 ns" $(build)/clock_report/fault/check.log
	@echo "clock_report rejected the late sram clock and the early register as expected"

# clock tree power by kind and level, from sign-off's power of each instance in its last run, on the
# database and typical parasitics that the run used.
signoff_dir = build/signoff/svc
clock_power_dir = $(build)/clock_power
.PHONY: clock-power clock-power-fault
clock-power:
	@mkdir -p $(clock_power_dir)
	POWER_DB=$(signoff_dir)/layout/final.odb POWER_SPEF=$(signoff_dir)/parasitics/typ_1p20V_25C.spef \
	    POWER_TABLE=$(clock_power_dir)/cells.tsv $(openroad) -log $(clock_power_dir)/cells.log scripts/clock_power.tcl
	python3 scripts/clock_power.py $(clock_power_dir)/cells.tsv $(signoff_dir)/power/instances.tsv > $(clock_power_dir)/clock_power.txt; \
	    status=$$?; cat $(clock_power_dir)/clock_power.txt; exit $$status

# the count must fail on a copy of the cell table with 300 more delay buffers, read without the power
# table, which lacks them
clock-power-fault:
	@mkdir -p $(clock_power_dir)/fault
	awk -F '\t' -v OFS='\t' '{ print } $$1 ~ /^clock_delay/ && added < 300 { $$1 = $$1 "_fault"; print; added++ }' \
	    $(clock_power_dir)/cells.tsv > $(clock_power_dir)/fault/cells.tsv
	@if python3 scripts/clock_power.py $(clock_power_dir)/fault/cells.tsv > $(clock_power_dir)/fault/clock_power.txt 2>&1; then \
	    echo "clock_power passed 300 more delay buffers"; exit 1; \
	fi
	@grep "FAIL .* delay and balance buffers, over 1259" $(clock_power_dir)/fault/clock_power.txt
	@echo "clock_power rejected the added delay buffers as expected"

# decap capacitance per 100 um tile beside the switching power of the tile's cells, from sign-off's power
# of each instance in its last run on the sustained workload and the database that the run used. the
# capacitance of a cell comes from an ngspice ac analysis of the kit's netlist at the typical corner,
# and the leakage of the decap cells, which sign-off's power leaves out, from the typical Liberty view.
DECAP_DB ?= $(signoff_dir)/layout/final.odb
DECAP_POWER ?= $(signoff_dir)/power/instances.tsv
.PHONY: decap-map
decap-map:
	@mkdir -p $(build)/decap_map
	python3 scripts/decap_capacitance.py $(build)/decap_map
	DECAP_DB=$(DECAP_DB) DECAP_TABLE=$(build)/decap_map/instances.tsv \
	    $(openroad) -log $(build)/decap_map/instances.log scripts/decap_map.tcl
	python3 scripts/decap_map.py $(build)/decap_map/instances.tsv $(DECAP_POWER) $(build)/decap_map/capacitance.tsv \
	    $(platform_dir)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(build)/decap_map

# the map must fail when the decap of tile (8, 5), in front of bank b0's pins, is taken out, from the
# instance table and from the power table alike
.PHONY: decap-map-fault
decap-map-fault:
	@mkdir -p $(build)/decap_map/fault
	awk -F '\t' '!($$2 ~ /^sg13g2_decap_/ && $$3 >= 800 && $$3 < 900 && $$4 >= 500 && $$4 < 600)' \
	    $(build)/decap_map/instances.tsv > $(build)/decap_map/fault/instances.tsv
	awk -F '\t' 'NR == FNR { if ($$2 ~ /^sg13g2_decap_/ && $$3 >= 800 && $$3 < 900 && $$4 >= 500 && $$4 < 600) taken[$$1] = 1; next } \
	    !($$1 in taken)' $(build)/decap_map/instances.tsv $(DECAP_POWER) > $(build)/decap_map/fault/power.tsv
	@if python3 scripts/decap_map.py $(build)/decap_map/fault/instances.tsv $(build)/decap_map/fault/power.tsv $(build)/decap_map/capacitance.tsv \
	        $(platform_dir)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(build)/decap_map/fault > $(build)/decap_map/fault/run.log 2>&1; then \
	    echo "decap_map passed a busy tile without decap"; exit 1; \
	fi
	@grep "FAIL tile (8, 5) .* no decap" $(build)/decap_map/fault/run.log
	@echo "decap_map rejected tile (8, 5) without decap as expected"

# setup of every clock gate's enable in mode func at least 0.05 ns, in each configuration that make signoff
# judges, from the timing tables of the last sign-off runs
.PHONY: check-gating check-gating-fault
check-gating:
	python3 scripts/check_gating.py $(signoff_configs)

# the check must fail on a copy of the table of the flow's configuration in which one gate's enable has 0.04 ns
gating_fault_config := $(lastword $(signoff_configs))
check-gating-fault:
	@rm -rf $(build)/fault/gating && mkdir -p $(build)/fault/gating/$(gating_fault_config)/timing/func/slow_fault
	awk -F '\t' -v OFS='\t' '!done && $$1 == "slack" && $$3 == "setup" && $$6 ~ /\/u_icg.*\/GATE$$/ { $$5 = "0.04"; done = 1 } { print }' \
	    build/signoff/$(gating_fault_config)/timing/func/slow_*/sta.tsv > $(build)/fault/gating/$(gating_fault_config)/timing/func/slow_fault/sta.tsv
	@if GATING_SIGNOFF_DIR=$(build)/fault/gating python3 scripts/check_gating.py $(gating_fault_config) > $(build)/fault/gating/check.log 2>&1; then \
	    echo "check_gating passed a gate enable with 0.04 ns"; exit 1; \
	fi
	@grep "FAIL $(gating_fault_config): .*/GATE has +0.040 ns, under +0.05 ns" $(build)/fault/gating/check.log
	@echo "check_gating rejected the gate enable with 0.04 ns as expected"

# area and utilization by kind of cell
UTIL_DB ?= $(build)/final/svc.odb
UTIL_REPORT_DIR ?= $(build)/utilization
.PHONY: utilization utilization-fault
utilization: $(UTIL_DB)
	UTIL_DB=$(UTIL_DB) UTIL_REPORT_DIR=$(UTIL_REPORT_DIR) $(openroad) scripts/utilization.tcl

# the floorplan database has its cells unplaced, and the clock tree one breaks lowered bounds, which the
# script must both reject
utilization-fault: $(build)/floorplan/svc.odb $(build)/cts/svc.odb
	@mkdir -p $(build)/utilization/fault
	@if UTIL_DB=$< UTIL_REPORT_DIR=$(build)/utilization/fault \
	        $(openroad) scripts/utilization.tcl > $(build)/utilization/fault/check.log 2>&1; then \
	    echo "utilization passed an unplaced design"; exit 1; \
	fi
	@grep "FAIL .* instances unplaced" $(build)/utilization/fault/check.log
	@if UTIL_DB=$(build)/cts/svc.odb UTIL_REPORT_DIR=$(build)/utilization/fault UTIL_DELAY_LIMIT=10 UTIL_CELL_LIMIT=1000 \
	        $(openroad) scripts/utilization.tcl > $(build)/utilization/fault/bounds.log 2>&1; then \
	    echo "utilization passed bounds of 10 hold delay cells and 1,000 cells"; exit 1; \
	fi
	@grep "FAIL .* hold delay cells, over 10" $(build)/utilization/fault/bounds.log
	@grep "FAIL .* cells without spare, decap, tie and fill, over 1000" $(build)/utilization/fault/bounds.log
	@echo "utilization rejected the unplaced design and the lowered bounds as expected"

# four-state reset check on the synthesized netlist (Icarus)
# a run that skips the reset must fail, which shows that the check can fail
cell_models := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_NETLIST ?= $(build)/synth/svc.v
XCHECK_DIR ?= $(build)/xcheck
x-check: $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -gno-specify -DFUNCTIONAL -o $(XCHECK_DIR)/sim -s reset_x_tb tests/reset_x_tb.v $< \
	    $(cell_models)/sg13g2_udp.v $(cell_models)/sg13g2_stdcell.v \
	    $(sram_models)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(sram_models)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    > $(XCHECK_DIR)/compile.log 2>&1
	vvp -n $(XCHECK_DIR)/sim | tee $(XCHECK_DIR)/run.log
	grep -q "^1 passed, 0 failed" $(XCHECK_DIR)/run.log
	vvp -n $(XCHECK_DIR)/sim +skip_reset > $(XCHECK_DIR)/fault.log
	grep -q "^0 passed, 1 failed" $(XCHECK_DIR)/fault.log
	@echo "x-check: a run without reset failed as expected"

# scan shift through all eight chains (Icarus)
# every scan flop is renamed to a wrapper of the bench that delays Q, because the zero-delay models race
# behind the clock buffers. the unused spare flops are in no chain, and a used one is counted from the
# list of used spares. a chain file one flop short on chain 3 must fail, which shows that the check can
# fail.
SCAN_NETLIST ?= $(build)/final/svc.v
SCAN_CHAINS ?= $(build)/reports/scan_chains.txt
SCAN_SIM_DIR ?= $(build)/scan_sim
SPARES_USED ?=
scan_chains = $(SCAN_CHAINS)
.PHONY: scan-sim
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan_shift_tb.v
	@mkdir -p $(SCAN_SIM_DIR)
	sed -E 's/^(\s*)sg13g2_(sdf[a-z]+_[0-9]+)\s/\1scan_sim_\2 /' $(SCAN_NETLIST) > $(SCAN_SIM_DIR)/svc.v
	@flops=$$(grep '^\s*scan_sim_sdf' $(SCAN_SIM_DIR)/svc.v | grep -vc ' spare_'); \
	    used=$$( [ -n "$(SPARES_USED)" ] && grep -c '^spare_[0-9]*_flop,' $(SPARES_USED) || true); flops=$$((flops + $${used:-0})); \
	    chained=$$(($$(wc -l < $(scan_chains)) - 1)); \
	    if [ $$flops -ne $$chained ]; then \
	        echo "scan-sim: $$flops scan flops in $(SCAN_NETLIST), $$chained in $(scan_chains)"; exit 1; \
	    fi
	iverilog -g2012 -gno-specify -DFUNCTIONAL -o $(SCAN_SIM_DIR)/sim -s scan_shift_tb tests/scan_shift_tb.v \
	    $(SCAN_SIM_DIR)/svc.v $(cell_models)/sg13g2_udp.v $(cell_models)/sg13g2_stdcell.v \
	    $(sram_models)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(sram_models)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    > $(SCAN_SIM_DIR)/compile.log 2>&1
	vvp -n $(SCAN_SIM_DIR)/sim +chain_file=$(scan_chains) | tee $(SCAN_SIM_DIR)/run.log
	grep -q "^8 passed, 0 failed" $(SCAN_SIM_DIR)/run.log
	awk 'NR == FNR { if ($$1 == 3) last = FNR; next } FNR != last' $(scan_chains) $(scan_chains) \
	    > $(SCAN_SIM_DIR)/fault_chains.txt
	vvp -n $(SCAN_SIM_DIR)/sim +chain_file=$(SCAN_SIM_DIR)/fault_chains.txt > $(SCAN_SIM_DIR)/fault.log
	grep -q "^7 passed, 1 failed" $(SCAN_SIM_DIR)/fault.log
	grep -q "^chain 3: length [0-9]*, bits checked [0-9]*, mismatches [1-9]" $(SCAN_SIM_DIR)/fault.log
	@echo "scan-sim: a chain file one flop short on chain 3 failed as expected"

# setup timing of a routed stage at 6.06 ns by endpoint class, on the parasitics that sign-off extracted
# from it (GRADE_STAGE=route, eco1, eco2, eco3 or final); an analysis report, not a check
GRADE_STAGE ?= final
.PHONY: grade-timing
grade-timing:
	GRADE_STAGE=$(GRADE_STAGE) $(openroad) -log $(build)/$(GRADE_STAGE)/grade_timing.log scripts/grade_timing.tcl

# front end of sign-off: lock, design, bench, mutants and coverage
bench:
	signoff run signoff/svc.toml --only lock,design,bench

test:
	signoff run signoff/svc.toml --only lock,design,bench,mutants,coverage

# full sign-off
# every stage whose inputs changed is rebuilt first, then the views. the sign-off command then runs,
# followed by the project's own checks, each with its fault run. a failing check counts as open when
# signoff/pending lists it under its target name, and as failed otherwise.
own_checks := scan-sim x-check check-fanout check-floorplan check-floorplan-fault check-gating check-gating-fault clock-report \
    clock-report-fault clock-power clock-power-fault utilization utilization-fault check-spares \
    check-spares-fault decap-map decap-map-fault trace-chains trace-chains-fault lef-unchanged lef-unchanged-fault pin-order-unchanged \
    macro-drc macro-drc-fault macro-drc-inside-fault
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, which later runs are held to.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: $(build)/final/svc.gds views
	@mkdir -p $(build)/own_checks
	@status=0; \
	for config in $(signoff_configs); do \
	    signoff run signoff/$$config.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	done; \
	for check in $(own_checks); do \
	    if $(make_quiet) $$check > $(build)/own_checks/$$check.log 2>&1; then \
	        echo "PASS  $$check"; \
	    elif grep -q "^$$check " signoff/pending 2>/dev/null; then \
	        echo "OPEN  $$check (signoff/pending)"; \
	    else \
	        echo "FAIL  $$check, see $(build)/own_checks/$$check.log"; status=1; \
	    fi; \
	done; \
	exit $$status

# the kit's main and maximal decks on windows around the macros, which sign-off sees as black boxes. the
# fault runs must catch the back-to-back rows with their seam closed, and a block shape too close to a
# bank shape deep inside a bank.
.PHONY: macro-drc macro-drc-fault macro-drc-inside-fault
macro_drc_threads = $(shell echo $$(( $(NUM_CORES) / 2 > 0 ? $(NUM_CORES) / 2 : 1 )))
macro-drc: $(build)/final/svc.gds
	$(PYTHON_EXE) scripts/check_macro_drc.py $< $(build)/macro_drc --threads $(macro_drc_threads)

macro-drc-fault: $(build)/final/svc.gds
	@mkdir -p $(build)/macro_drc_fault
	$(PYTHON_EXE) scripts/macro_drc_fault.py $< $(build)/macro_drc_fault/svc.gds
	@if $(PYTHON_EXE) scripts/check_macro_drc.py $(build)/macro_drc_fault/svc.gds $(build)/macro_drc_fault \
	        --threads $(macro_drc_threads) > $(build)/macro_drc_fault/check.log 2>&1; then \
	    echo "check_macro_drc passed a layout with the seam closed"; exit 1; \
	fi
	@grep "deck NW.b:" $(build)/macro_drc_fault/check.log
	@echo "check_macro_drc rejected the closed seam as expected"

macro-drc-inside-fault: $(build)/final/svc.gds
	@mkdir -p $(build)/macro_drc_inside_fault
	$(PYTHON_EXE) scripts/macro_drc_inside_fault.py $< $(build)/macro_drc_inside_fault/svc.gds
	@if $(PYTHON_EXE) scripts/check_macro_drc.py $(build)/macro_drc_inside_fault/svc.gds $(build)/macro_drc_inside_fault \
	        --threads $(macro_drc_threads) > $(build)/macro_drc_inside_fault/check.log 2>&1; then \
	    echo "check_macro_drc passed a layout with a Metal2 shape 0.1 um from a bank shape"; exit 1; \
	fi
	@grep "main deck M2.b:" $(build)/macro_drc_inside_fault/check.log
	@echo "check_macro_drc rejected the shape inside the bank as expected"

# scan chain order traced from the final database's netlist, for the tester and the shift simulation. it
# must equal the order that the stitching wrote.
.PHONY: trace-chains trace-chains-fault lef-unchanged lef-unchanged-fault pin-order-unchanged
$(build)/%/reports/scan_chains.txt: $(build)/%/svc.odb scripts/trace_chains.tcl
	@mkdir -p $(@D)
	TRACE_DB=$< TRACE_FILE=$@ $(openroad) -log $(@D)/trace_chains.log scripts/trace_chains.tcl

trace-chains: $(build)/final/reports/scan_chains.txt $(build)/reports/scan_chains.txt
	cmp $^
	@echo "trace-chains: the chains traced on the final database equal the stitched order"

# the trace must reject a copy with the last flop of chain 3 taken out of its chain
trace-chains-fault: $(build)/final/svc.odb
	@mkdir -p $(build)/fault
	@if TRACE_DB=$< TRACE_FAULT=1 TRACE_FILE=$(build)/fault/scan_chains.txt \
	        $(openroad) scripts/trace_chains.tcl > $(build)/fault/trace_chains.log 2>&1; then \
	    echo "trace_chains passed a flop out of its chain"; exit 1; \
	fi
	@grep "FAIL .* is clocked and in no chain" $(build)/fault/trace_chains.log
	@echo "trace_chains rejected the flop out of chain 3 as expected"

# the chip's view of the block is release 1.4's: the abstract by the checksum of release 1.4's LEF,
# and the west-edge pin order by the document. a LEF with one pin moved and a pin order with two pins
# swapped must fail.
lef-unchanged:
	cd $(views_dir) && sha256sum --check $(CURDIR)/views/release_1_4_lef.sha256
	@echo "lef-unchanged: the LEF equals release 1.4's byte for byte"

lef-unchanged-fault:
	@mkdir -p $(build)/fault/lef
	awk '/^  PIN status_rd_err$$/ { pin = 1 } pin && $$1 == "RECT" { printf "        RECT  %s %.2f %s %.2f ;\n", $$2, $$3 + 0.1, $$4, $$5 + 0.1; pin = 0; next } { print }' \
	    $(views_dir)/svc.lef > $(build)/fault/lef/svc.lef
	@if cd $(build)/fault/lef && sha256sum --check $(CURDIR)/views/release_1_4_lef.sha256; then \
	    echo "lef-unchanged passed a LEF with a pin moved"; exit 1; \
	fi
	@echo "lef-unchanged rejected the LEF with a pin moved as expected"

pin-order-unchanged: $(build)/final/svc.odb
	@mkdir -p $(build)/pin_order
	PIN_DB=$< PIN_DOC=$(build)/pin_order/pin_order.rst $(openroad) scripts/pin_order.tcl
	cmp doc/pin_order.rst $(build)/pin_order/pin_order.rst
	awk '{ line[NR] = $$0 } /^``m_axi_rdata\[127\]``/ { at = NR } END { swap = line[at]; line[at] = line[at - 1]; \
	    line[at - 1] = swap; for (n = 1; n <= NR; n++) print line[n] }' \
	    $(build)/pin_order/pin_order.rst > $(build)/pin_order/fault.rst
	@if cmp -s doc/pin_order.rst $(build)/pin_order/fault.rst; then \
	    echo "pin-order-unchanged: a pin order with two pins swapped compared equal"; exit 1; \
	fi
	@echo "pin-order-unchanged: the pin order equals the document, and a swapped order did not"

# standard cells and area by kind at every stage, with the name prefixes that tell which step added them
# the databases are not prerequisites, so that no stage is rebuilt here, and the script fails on a missing one
cell_kind_stages = synthesis $(build)/synth/svc.v floorplan $(build)/floorplan/svc.odb \
    placement $(build)/place/svc.odb cts $(build)/cts/svc.odb grt $(build)/grt/svc.odb \
    route $(build)/route/svc.odb final $(build)/final/svc.odb
.PHONY: cell-kinds
cell-kinds:
	UTIL_STAGES="$(cell_kind_stages)" $(openroad) scripts/utilization.tcl

# pictures of the final layout: the cells coloured by unit with the macros and the clock trunk, and the
# clock tree alone, and the spare groups with the decap and fill. doc/images holds copies for the README,
# made by this rule.
.PHONY: pictures
pictures: $(build)/pictures/svc_units.png $(build)/pictures/svc_clock.png $(build)/pictures/svc_spares.png

$(build)/pictures/svc_%.png: flow/picture_layout.py $(build)/final/svc.odb
	@mkdir -p $(build)/pictures
	klayout -zz -r flow/picture_layout.py -rd def_file=$(build)/final/svc.def -rd "lef_files=$(layout_lefs)" \
	    -rd mode=$* -rd image_file=$@ -rd width=800

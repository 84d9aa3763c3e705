THREADS = 4
BUILD = build
TECH_DIR = $(BUILD)/tech
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
RTL = $(wildcard rtl/*.v)
NETLIST = $(SYNTH_DIR)/nprach_bank.v
SDC = constraints/func.sdc

include tools/tools.mk

export TECH_DIR FLOW_DIR NETLIST SDC

FLOW_COMMON = flow/open.tcl flow/settings.tcl $(TECH_DIR)/setup.tcl $(SDC)

.PHONY: tech synth floorplan place check-floorplan picture clean-flow

# technology set-up from the installed kit
tech: $(TECH_DIR)/setup.tcl

$(TECH_DIR)/setup.tcl: flow/tech_setup.tcl flow/settings.tcl
	tclsh flow/tech_setup.tcl $(TECH_DIR)

# synthesis, with the count by unit
synth: $(NETLIST)

$(NETLIST): $(TECH_DIR)/setup.tcl $(SYNTHESIS_SCRIPT) $(SDC) $(RTL)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(TECH_DIR)/setup.tcl,$(SYNTH_DIR),$(SDC),$(RTL))
	cp $(SYNTH_DIR)/cell_counts.rst runs/cell_counts.rst

# layout stages, each from the database of the one before
floorplan: $(FLOW_DIR)/1_floorplan.odb

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
	mkdir -p $(FLOW_DIR)
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

$(FLOW_DIR)/2_scan_swap.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call layout,flow/scan_swap.tcl,$(FLOW_DIR)/2_scan_swap.log)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_scan_swap.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call layout,flow/pdn.tcl,$(FLOW_DIR)/3_pdn.log)

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/3_pdn.odb flow/place.tcl $(FLOW_COMMON)
	$(call layout,flow/place.tcl,$(FLOW_DIR)/4_global_place.log)

$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call layout,flow/scan_stitch.tcl,$(FLOW_DIR)/5_scan_stitch.log)

$(FLOW_DIR)/6_detail_place.odb: $(FLOW_DIR)/5_scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call layout,flow/detail_place.tcl,$(FLOW_DIR)/6_detail_place.log)

place: $(FLOW_DIR)/6_detail_place.odb

# floorplan and scan targets: utilization at the start, then the placed design;
# a strip turned a quarter must be refused
check-floorplan: $(FLOW_DIR)/6_detail_place.odb
	$(call check,flow/check_floorplan.tcl,$(FLOW_DIR)/2_scan_swap.def)
	$(call check,flow/check_floorplan.tcl,$(FLOW_DIR)/6_detail_place.def)
	python3 tests/cases/macro_r90.py $(FLOW_DIR)/6_detail_place.def $(FLOW_DIR)/macro_r90.def
	if $(call check,flow/check_floorplan.tcl,$(FLOW_DIR)/macro_r90.def) | grep "macro .* in R"; then \
	    echo "check-floorplan: the turned strip was refused"; \
	else \
	    echo "check-floorplan: the turned strip was not refused"; exit 1; \
	fi

picture: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/6_detail_place.odb flow/picture.tcl
	$(call view,flow/picture.tcl,$(FLOW_DIR)/picture.log)

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.log $(FLOW_DIR)/*.png

# clock tree, routing, ECO and the sign-off views
.PHONY: cts route eco final gds correlation signoff

$(FLOW_DIR)/7_place_repair.odb: $(FLOW_DIR)/6_detail_place.odb flow/place_repair.tcl $(FLOW_COMMON)
	$(call layout,flow/place_repair.tcl,$(FLOW_DIR)/7_place_repair.log)

$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/7_place_repair.odb flow/cts.tcl $(FLOW_COMMON)
	$(call layout,flow/cts.tcl,$(FLOW_DIR)/8_cts.log)

$(FLOW_DIR)/9_shift_hold.odb: $(FLOW_DIR)/8_cts.odb flow/shift_hold.tcl $(FLOW_COMMON) constraints/shift.sdc
	$(call layout,flow/shift_hold.tcl,$(FLOW_DIR)/9_shift_hold.log)

cts: $(FLOW_DIR)/9_shift_hold.odb

$(FLOW_DIR)/11_route.odb: $(FLOW_DIR)/9_shift_hold.odb flow/route.tcl $(FLOW_COMMON)
	$(call layout,flow/route.tcl,$(FLOW_DIR)/11_route.log)

route: $(FLOW_DIR)/11_route.odb

$(FLOW_DIR)/12_eco.odb: $(FLOW_DIR)/11_route.odb flow/eco.tcl $(FLOW_COMMON)
	$(call layout,flow/eco.tcl,$(FLOW_DIR)/12_eco.log)

eco: $(FLOW_DIR)/12_eco.odb

$(FLOW_DIR)/final.def: $(FLOW_DIR)/12_eco.odb flow/finish.tcl $(FLOW_COMMON)
	$(call layout,flow/finish.tcl,$(FLOW_DIR)/13_final.log)
	cp $(NETLIST) $(FLOW_DIR)/synth.v

final: $(FLOW_DIR)/final.def

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(FLOW_DIR)/final.def -rd gds=$@ -rd setup=$(TECH_DIR)/setup.tcl > $(FLOW_DIR)/gds.log 2>&1

gds: $(FLOW_DIR)/final.gds

# layer rc and stage margins against the extracted routed block
correlation: $(FLOW_DIR)/final.def flow/correlation.tcl flow/correlation.py
	$(call check,flow/correlation.tcl,$(FLOW_DIR)/final.def) > $(FLOW_DIR)/correlation.log 2>&1; \
	status=$$?; cat $(FLOW_DIR)/correlation.rst; tail -1 $(FLOW_DIR)/correlation.log; exit $$status

# the sign-off command, then the project's own checks, all of them even when one fails
signoff: $(FLOW_DIR)/final.gds
	status=0; \
	signoff run signoff/nprach_bank.toml || status=1; \
	$(MAKE) correlation || status=1; \
	exit $$status

THREADS = 4
TOP = nprach_bank

# make alone builds the hand-off set
.DEFAULT_GOAL := handoff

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

# Content stamps: files come back with new dates in a later session, so dates
# decide nothing. A stamped step runs only when the bytes of its inputs differ
# from those of its last run, whose hash is kept beside its output; the build
# folder's own path is left out of it. Each run's wall time is added to
# times.txt in the output's folder.
input_hash = sha256sum $(sort $(filter-out FORCE,$^)) | sed -e 's|  $(BUILD)/|  BUILD/|' | LC_ALL=C sort -k 2 | sha256sum | cut -d ' ' -f 1
stamped = @if [ -e $@ ] && [ "$$($(input_hash))" = "$$(cat $@.sha256 2>/dev/null)" ]; then \
        echo "$@: inputs unchanged"; \
    else \
        echo "$@: new inputs, running: $(1)"; \
        rm -f $@.sha256 && start=$$(date +%s) && { $(1); } && $(input_hash) > $@.sha256 && \
        echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(dir $@)times.txt; \
    fi

STAMPED = $(NETLIST) $(foreach stage,1_floorplan 2_scan_swap 3_pdn 4_global_place 5_scan_stitch 6_detail_place \
    7_place_repair 8_cts 9_shift_hold 11_route 12_eco,$(FLOW_DIR)/$(stage).odb) $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds

$(STAMPED): FORCE

FORCE:

.PHONY: tech synth floorplan place check-floorplan picture clean-flow

# technology set-up from the installed kit
tech: $(TECH_DIR)/setup.tcl

$(TECH_DIR)/setup.tcl: flow/tech_setup.tcl flow/settings.tcl
	tclsh flow/tech_setup.tcl $(TECH_DIR)

# synthesis, with the count by unit
synth: $(NETLIST)

$(NETLIST): $(TECH_DIR)/setup.tcl $(SYNTHESIS_SCRIPT) $(SDC) $(RTL)
	mkdir -p $(SYNTH_DIR)
	$(call stamped,$(call synthesize,$(TECH_DIR)/setup.tcl,$(SYNTH_DIR),$(SDC),$(RTL)))
	cp $(SYNTH_DIR)/cell_counts.rst runs/cell_counts.rst

# layout stages, each from the database of the one before
floorplan: $(FLOW_DIR)/1_floorplan.odb

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
	mkdir -p $(FLOW_DIR)
	$(call stamped,$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log))

$(FLOW_DIR)/2_scan_swap.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call stamped,$(call layout,flow/scan_swap.tcl,$(FLOW_DIR)/2_scan_swap.log))

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_scan_swap.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call stamped,$(call layout,flow/pdn.tcl,$(FLOW_DIR)/3_pdn.log))

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/3_pdn.odb flow/place.tcl $(FLOW_COMMON)
	$(call stamped,$(call layout,flow/place.tcl,$(FLOW_DIR)/4_global_place.log))

# spare cells join the stitched database, so the chains never take their flops
$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/4_global_place.odb flow/scan_stitch.tcl flow/spare_cells.tcl $(FLOW_COMMON)
	$(call stamped,$(call layout,flow/scan_stitch.tcl,$(FLOW_DIR)/5_scan_stitch.log) && \
	    $(call layout,flow/spare_cells.tcl,$(FLOW_DIR)/5_spare_cells.log))

$(FLOW_DIR)/6_detail_place.odb: $(FLOW_DIR)/5_scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call stamped,$(call layout,flow/detail_place.tcl,$(FLOW_DIR)/6_detail_place.log))

place: $(FLOW_DIR)/6_detail_place.odb

# floorplan and scan targets: utilization at the start, then the placed design;
# a strip turned a quarter and a bus out of order must be refused
check-floorplan: $(FLOW_DIR)/6_detail_place.odb
	$(call check,flow/check_floorplan.tcl,$(FLOW_DIR)/2_scan_swap.def)
	$(call check,flow/check_floorplan.tcl,$(FLOW_DIR)/6_detail_place.def)
	python3 tests/cases/macro_r90.py $(FLOW_DIR)/6_detail_place.def $(FLOW_DIR)/macro_r90.def
	if $(call check,flow/check_floorplan.tcl,$(FLOW_DIR)/macro_r90.def) | grep "macro .* in R"; then \
	    echo "check-floorplan: the turned strip was refused"; \
	else \
	    echo "check-floorplan: the turned strip was not refused"; exit 1; \
	fi
	python3 tests/cases/bus_swap.py $(FLOW_DIR)/6_detail_place.def $(FLOW_DIR)/bus_swap.def
	if $(call check,flow/check_floorplan.tcl,$(FLOW_DIR)/bus_swap.def) | grep "bus rpt_data out of order"; then \
	    echo "check-floorplan: the swapped bus was refused"; \
	else \
	    echo "check-floorplan: the swapped bus was not refused"; exit 1; \
	fi

picture: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/6_detail_place.odb flow/picture.tcl
	$(call view,flow/picture.tcl,$(FLOW_DIR)/picture.log)

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.log $(FLOW_DIR)/*.png

# clock tree, routing, ECO and the sign-off views
.PHONY: cts route final gds correlation signoff

$(FLOW_DIR)/7_place_repair.odb: $(FLOW_DIR)/6_detail_place.odb flow/place_repair.tcl $(FLOW_COMMON)
	$(call stamped,$(call layout,flow/place_repair.tcl,$(FLOW_DIR)/7_place_repair.log))

$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/7_place_repair.odb flow/cts.tcl $(FLOW_COMMON)
	$(call stamped,$(call layout,flow/cts.tcl,$(FLOW_DIR)/8_cts.log))

$(FLOW_DIR)/9_shift_hold.odb: $(FLOW_DIR)/8_cts.odb flow/shift_hold.tcl $(FLOW_COMMON) constraints/shift.sdc \
    constraints/capture.sdc
	$(call stamped,$(call layout,flow/shift_hold.tcl,$(FLOW_DIR)/9_shift_hold.log))

cts: $(FLOW_DIR)/9_shift_hold.odb

$(FLOW_DIR)/11_route.odb: $(FLOW_DIR)/9_shift_hold.odb flow/route.tcl $(FLOW_COMMON)
	$(call stamped,$(call layout,flow/route.tcl,$(FLOW_DIR)/11_route.log))

route: $(FLOW_DIR)/11_route.odb

$(FLOW_DIR)/12_eco.odb: $(FLOW_DIR)/11_route.odb flow/eco.tcl $(FLOW_COMMON)
	$(call stamped,$(call layout,flow/eco.tcl,$(FLOW_DIR)/12_eco.log))

$(FLOW_DIR)/final.def: $(FLOW_DIR)/12_eco.odb flow/finish.tcl $(FLOW_COMMON)
	$(call stamped,$(call layout,flow/finish.tcl,$(FLOW_DIR)/13_final.log))
	cp $(NETLIST) $(FLOW_DIR)/synth.v

final: $(FLOW_DIR)/final.def

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	$(call stamped,klayout -zz -r flow/gds.py -rd design=$(FLOW_DIR)/final.def -rd gds=$@ -rd setup=$(TECH_DIR)/setup.tcl > $(FLOW_DIR)/gds.log 2>&1)

gds: $(FLOW_DIR)/final.gds

# layer rc and stage margins against the extracted routed block
correlation: $(FLOW_DIR)/final.def flow/correlation.tcl flow/correlation.py
	$(call check,flow/correlation.tcl,$(FLOW_DIR)/final.def) > $(FLOW_DIR)/correlation.log 2>&1; \
	status=$$?; cat $(FLOW_DIR)/correlation.rst; tail -1 $(FLOW_DIR)/correlation.log; exit $$status

# workload power of a sign-off run by unit and class, with the clock gates'
# and SRAMs' use (SIGNOFF_RUN: the run's folder)
.PHONY: power-breakdown
SIGNOFF_RUN = $(BUILD)/signoff/nprach_bank

power-breakdown: flow/power_netlist.tcl flow/power_breakdown.py
	mkdir -p $(POWER_DIR)
	ODB=$(SIGNOFF_RUN)/layout/final.odb OUT=$(POWER_DIR)/connectivity.tsv $(CHECKER) flow/power_netlist.tcl \
	    > $(POWER_DIR)/connectivity.log 2>&1 || { tail -n 5 $(POWER_DIR)/connectivity.log; exit 1; }
	python3 flow/power_breakdown.py $(SIGNOFF_RUN) $(POWER_DIR)/connectivity.tsv $(POWER_DIR)/breakdown.rst
	head -n 22 $(POWER_DIR)/breakdown.rst

# every stage through the GDS, then the sign-off command (with SIGNOFF_FLAGS,
# for example -j 14) with its output kept in build/signoff/nprach_bank.log, the
# project's own checks on the final layout (with the spare cells and the
# abstract against release 1.1's) and the hand-off set, all of them even when
# one fails
SIGNOFF_LOGS = $(BUILD)/signoff

signoff: $(FLOW_DIR)/final.gds
	status=0; mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/nprach_bank.status; \
	{ signoff run signoff/nprach_bank.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/nprach_bank 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/nprach_bank.status; } | tee $(SIGNOFF_LOGS)/nprach_bank.log; \
	[ "$$(cat $(SIGNOFF_LOGS)/nprach_bank.status 2>/dev/null)" = 0 ] || status=1; \
	$(MAKE) own-checks CHECKED_DEF=$(FLOW_DIR)/final.def || status=1; \
	$(MAKE) spare-check || status=1; \
	$(MAKE) abstract-compare || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) reset-timing || status=1; \
	$(MAKE) reset-timing-faults || status=1; \
	exit $$status

# own checks: scan shift through every chain, no unknown control output after
# reset, utilization and size, and the supply feed model; on the placed design
# unless CHECKED_DEF names another (the final one once it is built). The
# utilization target is a starting figure, so it is measured on the floorplan
# after scan replacement, and the size on the placed design.
.PHONY: own-checks own-checks-faults feeds

include tools/sim.mk

CHECKS_DIR = $(BUILD)/checks
CHECKED_DEF = $(FLOW_DIR)/6_detail_place.def
PLACED_DEF = $(FLOW_DIR)/6_detail_place.def
START_DEF = $(FLOW_DIR)/2_scan_swap.def
FEEDS = signoff/feeds.toml
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
LAYOUT_NETLIST = $(CHECKS_DIR)/$(basename $(notdir $(CHECKED_DEF)))/netlist.v
CHAINS = $(dir $(LAYOUT_NETLIST))chains.txt

# a check: name and command; it passes on exit 0, and its log is kept
own_check = echo "-- $(1)"; start=$$(date +%s); \
    if $(2) > $(CHECKS_DIR)/$(1).log 2>&1; then result=pass; else result=FAIL; status=1; fi; \
    grep -v -e '^\[INFO' -e '^\[WARNING' -e '^$$' $(CHECKS_DIR)/$(1).log | tail -n 14; \
    echo "$(1): $$result in $$(( $$(date +%s) - start )) s"

# a bad input: name, command and the message with which the check must refuse it
own_fault = echo "-- $(1)"; \
    if $(2) > $(CHECKS_DIR)/faults/$(1).log 2>&1; then \
        echo "$(1): not refused, the check passed"; status=1; \
    elif grep -q -E '$(3)' $(CHECKS_DIR)/faults/$(1).log; then \
        grep -E '$(3)' $(CHECKS_DIR)/faults/$(1).log | head -n 2; echo "$(1): refused"; \
    else \
        tail -n 5 $(CHECKS_DIR)/faults/$(1).log; echo "$(1): failed without the expected message"; status=1; \
    fi

# netlist and chain lengths of the checked layout
$(LAYOUT_NETLIST): $(CHECKED_DEF) checks/netlist.tcl
	mkdir -p $(dir $@)
	CHECKS_DIR=$(dir $@) $(call check,checks/netlist.tcl,$(CHECKED_DEF)) > $(CHECKS_DIR)/netlist.log 2>&1 || \
	    { grep -v '^\[INFO' $(CHECKS_DIR)/netlist.log | tail -n 12; exit 1; }
	grep '^chain' $(CHECKS_DIR)/netlist.log

# a stage's DEF is written with its database
$(FLOW_DIR)/6_detail_place.def: $(FLOW_DIR)/6_detail_place.odb
$(FLOW_DIR)/2_scan_swap.def: $(FLOW_DIR)/2_scan_swap.odb

# feed points of the chip's straps, written into the committed feed model
feeds: $(CHECKED_DEF)
	mkdir -p $(CHECKS_DIR)
	FEEDS=$(FEEDS) $(call check,checks/feeds.tcl,$(CHECKED_DEF)) > $(CHECKS_DIR)/feeds_write.log 2>&1 || \
	    { tail -n 5 $(CHECKS_DIR)/feeds_write.log; exit 1; }
	grep '^feeds' $(CHECKS_DIR)/feeds_write.log

own-checks: $(LAYOUT_NETLIST) $(NETLIST) $(PLACED_DEF) $(START_DEF)
	@status=0; \
	$(call own_check,scan_shift,$(call simulate,scan_shift_tb,$(CELL_MODELS) $(LAYOUT_NETLIST) checks/scan_shift_tb.sv +chains=$(CHAINS))); \
	$(call own_check,reset_x_layout,$(call simulate,reset_x_tb,$(CELL_MODELS) $(LAYOUT_NETLIST) checks/reset_x_tb.sv)); \
	$(call own_check,reset_x_synth,$(call simulate,reset_x_tb,$(CELL_MODELS) $(NETLIST) checks/reset_x_tb.sv)); \
	$(call own_check,start_utilization,$(call check,flow/check_floorplan.tcl,$(START_DEF))); \
	$(call own_check,size,NETLIST=$(NETLIST) $(call check,checks/size.tcl,$(PLACED_DEF))); \
	$(call own_check,feeds,FEEDS=$(FEEDS) $(call check,checks/feeds_check.tcl,$(CHECKED_DEF))); \
	$(call own_check,reset_assertion,python3 checks/reset_assertion.py $(NETLIST) $(CHECKS_DIR)/reset_assertion); \
	echo "own-checks: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; \
	exit $$status

# each own check on an input broken on purpose, generated into build/checks/faults
own-checks-faults: $(LAYOUT_NETLIST) $(NETLIST) $(PLACED_DEF)
	@mkdir -p $(CHECKS_DIR)/faults
	@rm -f $(CHECKS_DIR)/faults/*
	@status=0; \
	python3 tests/cases/scan_break.py $(LAYOUT_NETLIST) $(CHECKS_DIR)/faults/scan_break.v 3 || status=1; \
	$(call own_fault,scan_break,$(call simulate,scan_shift_tb,$(CELL_MODELS) $(CHECKS_DIR)/faults/scan_break.v checks/scan_shift_tb.sv +chains=$(CHAINS)),chain 3. [0-9]+ flops.* [1-9][0-9]* errors); \
	python3 tests/cases/unreset_flop.py $(NETLIST) $(CHECKS_DIR)/faults/unreset_flop.v rpt_valid || status=1; \
	$(call own_fault,unreset_flop,$(call simulate,reset_x_tb,$(CELL_MODELS) $(CHECKS_DIR)/faults/unreset_flop.v checks/reset_x_tb.sv),rpt_valid unknown in [1-9]); \
	python3 tests/cases/unreset_pointers.py $(NETLIST) $(CHECKS_DIR)/faults/unreset_pointers.v || status=1; \
	$(call own_fault,unreset_pointers,$(call simulate,reset_x_tb,$(CELL_MODELS) $(CHECKS_DIR)/faults/unreset_pointers.v checks/reset_x_tb.sv),misplaced-mark words 0 of 1); \
	python3 tests/cases/oversize_netlist.py $(NETLIST) $(CHECKS_DIR)/faults/oversize.v || status=1; \
	$(call own_fault,oversize,NETLIST=$(CHECKS_DIR)/faults/oversize.v $(call check,checks/size.tcl,$(PLACED_DEF)),FAIL synthesized cells over the ceiling); \
	$(call own_fault,no_count,NETLIST=$(CHECKS_DIR)/faults/missing.v $(call check,checks/size.tcl,$(PLACED_DEF)),FAIL no synthesized count); \
	python3 tests/cases/feeds_shift.py $(FEEDS) $(CHECKS_DIR)/faults/feeds_shift.toml || status=1; \
	$(call own_fault,feeds_shift,FEEDS=$(CHECKS_DIR)/faults/feeds_shift.toml $(call check,checks/feeds_check.tcl,$(CHECKED_DEF)),is on no TopMetal1 stripe); \
	$(call own_fault,feeds_missing,FEEDS=$(CHECKS_DIR)/faults/missing.toml $(call check,checks/feeds_check.tcl,$(CHECKED_DEF)),FAIL no feed model); \
	echo "own-checks-faults: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; \
	exit $$status

# Reset assertion in the synthesized netlist: no register takes a flop that a
# reset can clear at any time unless that reset also clears it, and the flops
# of a reset asserted at clock edges feed registers of that clock only. A copy
# whose link side takes the link reset from its synchronizer's second stage
# must be refused.
.PHONY: reset-assertion

RESET_ASSERTION_DIR = $(BUILD)/reset_assertion
RESET_ASSERTION_FAULTS = $(RESET_ASSERTION_DIR)/faults

reset-assertion: $(NETLIST) checks/reset_assertion.py tests/cases/reset_bypass.py
	@rm -rf $(RESET_ASSERTION_FAULTS) && mkdir -p $(RESET_ASSERTION_FAULTS)
	@status=0; \
	python3 checks/reset_assertion.py $(NETLIST) $(RESET_ASSERTION_DIR) > $(RESET_ASSERTION_DIR)/check.log 2>&1 || status=1; \
	grep -v -e '^reset from' -e '^    ' $(RESET_ASSERTION_DIR)/check.log | tail -n 12; \
	if ! python3 tests/cases/reset_bypass.py $(NETLIST) $(RESET_ASSERTION_FAULTS)/reset_bypass.v u_link_rst; then \
	    echo "reset-assertion: the faulty copy was not written"; status=1; \
	elif python3 checks/reset_assertion.py $(RESET_ASSERTION_FAULTS)/reset_bypass.v $(RESET_ASSERTION_FAULTS) \
	        > $(RESET_ASSERTION_FAULTS)/check.log 2>&1; then \
	    echo "reset-assertion: the bypassed link reset was not refused"; status=1; \
	elif grep -q '^FAIL  u_lfifo.write_gray\[0\] .* u_link_rst.second clears at any time' $(RESET_ASSERTION_FAULTS)/check.log; then \
	    grep -m 2 '^FAIL' $(RESET_ASSERTION_FAULTS)/check.log; echo "reset-assertion: the bypassed link reset was refused"; \
	else \
	    tail -n 5 $(RESET_ASSERTION_FAULTS)/check.log; echo "reset-assertion: refused without the expected message"; status=1; \
	fi; \
	echo "reset-assertion: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

# the bench from random power-up values: a short case in Verilator, the
# simulator of the sign-off's bench, in two states from each fixed seed's
# random start; every run must pass
.PHONY: bench-powerup

POWERUP_DIR = $(BUILD)/powerup/bench
POWERUP_CASE = smoke
POWERUP_SEEDS = 1 2 7 12 15 21
POWERUP_JOBS = 4
BENCH_TB = tb/nprach_bank_tb.sv
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
POWERUP_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --build-jobs $(THREADS) +define+FUNCTIONAL --top-module nprach_bank_tb

bench-powerup:
	@rm -rf $(POWERUP_DIR)
	@mkdir -p $(POWERUP_DIR)
	@echo "bench-powerup: building $(BENCH_TB)"
	@$(POWERUP_BUILD) -Mdir $(POWERUP_DIR)/obj -o bench $(CELL_MODELS) $(BENCH_RTL) $(BENCH_TB) \
	    > $(POWERUP_DIR)/build.log 2>&1 || \
	    { tail -n 20 $(POWERUP_DIR)/build.log; echo "bench-powerup: FAIL, the bench did not build"; exit 1; }
	@echo "bench-powerup: case $(POWERUP_CASE), seeds $(POWERUP_SEEDS), $(POWERUP_JOBS) at a time"
	@echo $(POWERUP_SEEDS) | tr ' ' '\n' | xargs -P $(POWERUP_JOBS) -I SEED sh -c \
	    'timeout 900 $(POWERUP_DIR)/obj/bench +case=$(POWERUP_CASE) +verilator+rand+reset+2 +verilator+seed+SEED \
	    > $(POWERUP_DIR)/seed_SEED.log 2>&1; echo $$? > $(POWERUP_DIR)/seed_SEED.status'
	@status=0; \
	for seed in $(POWERUP_SEEDS); do \
	    log=$(POWERUP_DIR)/seed_$$seed.log; \
	    if [ "$$(cat $(POWERUP_DIR)/seed_$$seed.status)" = 0 ] && grep -q '^BENCH PASS' $$log \
	            && ! grep -q '^BENCH FAIL' $$log; then \
	        echo "seed $$seed: pass"; \
	    else \
	        echo "seed $$seed: FAIL"; status=1; \
	        grep -m 3 '^BENCH FAIL' $$log || tail -n 3 $$log; \
	    fi; \
	done; \
	echo "bench-powerup: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; \
	exit $$status

# continuous integration: every step runs, also after one fails, and the last
# line counts them; CI_CHECKS are the sign-off checks on the sources. The
# sign-off's function checks (CI_BACKGROUND), the longest step, run beside the
# other steps, which run one after the other; none of them builds a file that
# another reads. Each step's log is build/ci/STEP.log, the background step's
# printed after the others end.
.PHONY: ci signoff-function model-checks check-place check-place-faults signoff-early

include tools/equivalence.mk

CI_DIR = $(BUILD)/ci
CI_CHECKS = lock,design,bench,coverage,mutants
CI_BACKGROUND = signoff-function
CI_STEPS = bench-powerup model-checks gate-test-pins gate-test-pins-faults reset-assertion place check-floorplan check-place check-place-faults equivalence signoff-early
GLOBAL_PLACE_DEF = $(FLOW_DIR)/4_global_place.def
PLACE_FAULTS = $(CI_DIR)/faults

ci:
	@mkdir -p $(CI_DIR); \
	rm -f $(CI_DIR)/steps.txt $(CI_DIR)/*.status $(CI_DIR)/*.seconds; \
	begin=$$(date +%s); \
	echo "== $(CI_BACKGROUND), beside the other steps (log $(CI_DIR)/$(CI_BACKGROUND).log)"; \
	{ start=$$(date +%s); \
	  $(MAKE) --no-print-directory $(CI_BACKGROUND) > $(CI_DIR)/$(CI_BACKGROUND).log 2>&1; \
	  echo $$? > $(CI_DIR)/$(CI_BACKGROUND).status; \
	  echo $$(( $$(date +%s) - start )) > $(CI_DIR)/$(CI_BACKGROUND).seconds; } & background=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    start=$$(date +%s); \
	    { $(MAKE) --no-print-directory $$step; echo $$? > $(CI_DIR)/$$step.status; } 2>&1 | tee $(CI_DIR)/$$step.log; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ "$$(cat $(CI_DIR)/$$step.status)" = 0 ]; then result=pass; passed=$$((passed + 1)); \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    echo "$$step: $$result in $$seconds s" | tee -a $(CI_DIR)/steps.txt; \
	done; \
	wait $$background; \
	echo "== $(CI_BACKGROUND)"; \
	cat $(CI_DIR)/$(CI_BACKGROUND).log; \
	if [ "$$(cat $(CI_DIR)/$(CI_BACKGROUND).status 2>/dev/null)" = 0 ]; then result=pass; passed=$$((passed + 1)); \
	else result=FAIL; failed=$$((failed + 1)); fi; \
	echo "$(CI_BACKGROUND): $$result in $$(cat $(CI_DIR)/$(CI_BACKGROUND).seconds 2>/dev/null || echo '?') s, beside the others" \
	    | tee -a $(CI_DIR)/steps.txt; \
	echo "== steps"; \
	cat $(CI_DIR)/steps.txt; \
	echo "ci: $$(( $$(date +%s) - begin )) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-function:
	signoff run signoff/nprach_bank.toml --only $(CI_CHECKS) --out $(CI_DIR)/signoff

# every clock gate's test pin on scan_en in the RTL; the faults step ties one
# gate's test enable low in a copy of its file, which the check must refuse
.PHONY: gate-test-pins gate-test-pins-faults

GATE_PINS_DIR = $(BUILD)/gate_test_pins
GATE_PINS_FAULTS = $(GATE_PINS_DIR)/faults

gate-test-pins:
	python3 checks/gate_test_pins.py $(GATE_PINS_DIR)

gate-test-pins-faults:
	@rm -rf $(GATE_PINS_FAULTS) && mkdir -p $(GATE_PINS_FAULTS)
	@python3 tests/cases/gate_test_pin_tied.py rtl/link_fifo.v $(GATE_PINS_FAULTS)/link_fifo.v u_head_gate
	@if python3 checks/gate_test_pins.py $(GATE_PINS_FAULTS) \
	        $(subst rtl/link_fifo.v,$(GATE_PINS_FAULTS)/link_fifo.v,$(BENCH_RTL)) > $(GATE_PINS_FAULTS)/check.log; then \
	    echo "gate-test-pins-faults: FAIL, the tied test enable was not refused"; exit 1; \
	fi; \
	grep '^FAIL' $(GATE_PINS_FAULTS)/check.log; \
	if grep -q '^FAIL  u_lfifo.u_head_gate.u_cell: SCE' $(GATE_PINS_FAULTS)/check.log; then \
	    echo "gate-test-pins-faults: PASS"; \
	else \
	    echo "gate-test-pins-faults: FAIL, refused for another reason"; exit 1; \
	fi

model-checks:
	python3 model/checks.py

# the placed design against its constraints, macro rules and supplies
$(GLOBAL_PLACE_DEF): $(FLOW_DIR)/4_global_place.odb

check-place: $(GLOBAL_PLACE_DEF) flow/check_place.tcl $(SDC)
	$(call check,flow/check_place.tcl,$(GLOBAL_PLACE_DEF))

# each broken copy must be refused, and for its own reason
place_fault = if $(2) > $(PLACE_FAULTS)/$(1).log 2>&1; then \
        echo "$(1): not refused"; status=1; \
    elif grep -q -E '$(3)' $(PLACE_FAULTS)/$(1).log; then \
        echo "$(1): refused, $$(grep -m 1 -E '$(3)' $(PLACE_FAULTS)/$(1).log)"; \
    else \
        tail -n 5 $(PLACE_FAULTS)/$(1).log; echo "$(1): refused without the expected message"; status=1; \
    fi

check-place-faults: $(GLOBAL_PLACE_DEF) flow/check_place.tcl tests/cases/place_faults.py $(SDC)
	@rm -rf $(PLACE_FAULTS)
	@mkdir -p $(PLACE_FAULTS)
	@python3 tests/cases/place_faults.py $(GLOBAL_PLACE_DEF) $(SDC) flow/settings.tcl $(PLACE_FAULTS)
	@status=0; \
	$(call place_fault,unknown_port,SDC=$(PLACE_FAULTS)/unknown_port.sdc $(call check,flow/check_place.tcl,$(GLOBAL_PLACE_DEF)),^FAIL constraints: .*not found); \
	$(call place_fault,unconstrained_output,SDC=$(PLACE_FAULTS)/unconstrained_output.sdc $(call check,flow/check_place.tcl,$(GLOBAL_PLACE_DEF)),^FAIL .* unconstrained endpoints: rpt_); \
	$(call place_fault,macro_keepout,$(call check,flow/check_place.tcl,$(PLACE_FAULTS)/macro_keepout.def),^FAIL macro .* in the keep-out); \
	$(call place_fault,open_supply,$(call check,flow/check_place.tcl,$(PLACE_FAULTS)/open_supply.def),^FAIL 1 supply pins off VDD and VSS); \
	echo "check-place-faults: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; \
	exit $$status

# the last netlist of the flow for the equivalence check, and its DEF for the early sign-off
$(FLOW_DIR)/6_detail_place.v: $(FLOW_DIR)/6_detail_place.odb flow/place_views.tcl $(FLOW_COMMON)
	$(call stamped,$(call layout,flow/place_views.tcl,$(FLOW_DIR)/6_place_views.log))

$(FLOW_DIR)/6_detail_place_plain_vias.def: $(FLOW_DIR)/6_detail_place.v

signoff-early: $(FLOW_DIR)/6_detail_place_plain_vias.def
	signoff run signoff/nprach_bank.toml --early $(FLOW_DIR)/6_detail_place_plain_vias.def --out $(CI_DIR)/signoff-early

# spare cells of the routed layout: every group in place, the unused ones with
# their inputs on tie cells and outputs open, the used ones driven, loaded and
# scanned, with their table; a copy with an unused spare's input left open must
# be refused
.PHONY: spare-check

SPARE_FAULTS = $(FLOW_DIR)/spare_faults
SPARE_OPEN_INPUT = spare_r00c00_nand2_0 A

spare-check: $(FLOW_DIR)/final.def flow/spare_check.tcl flow/spare_cells.tcl flow/spare_groups.py
	@mkdir -p $(SPARE_FAULTS)
	@status=0; \
	$(call check,flow/spare_check.tcl,$(FLOW_DIR)/final.def) > $(FLOW_DIR)/spare_check.log 2>&1 || status=1; \
	grep -e '^FAIL' -e '^spare cells' $(FLOW_DIR)/spare_check.log | head -n 20; \
	python3 flow/spare_groups.py $(FLOW_DIR)/spare_cells.rst $(FLOW_DIR)/spare_groups.rst || status=1; \
	if ! grep -q '^$(word 1,$(SPARE_OPEN_INPUT)) .* unused ' $(FLOW_DIR)/spare_cells.rst; then \
	    echo "spare-check: $(word 1,$(SPARE_OPEN_INPUT)) is no unused spare of this layout, name another in SPARE_OPEN_INPUT"; \
	    status=1; \
	fi; \
	sed -e 's/ ( $(SPARE_OPEN_INPUT) )//' $(FLOW_DIR)/final.def > $(SPARE_FAULTS)/open_input.def; \
	if FLOW_DIR=$(SPARE_FAULTS) $(call check,flow/spare_check.tcl,$(SPARE_FAULTS)/open_input.def) \
	        > $(SPARE_FAULTS)/open_input.log 2>&1; then \
	    echo "spare-check: the open input was not refused"; status=1; \
	elif grep -q '^FAIL $(SPARE_OPEN_INPUT) floating' $(SPARE_FAULTS)/open_input.log; then \
	    grep -m 2 -e '^FAIL' -e '^spare cells: FAIL' $(SPARE_FAULTS)/open_input.log; \
	    echo "spare-check: the open input was refused"; \
	else \
	    tail -n 5 $(SPARE_FAULTS)/open_input.log; echo "spare-check: refused without the expected message"; status=1; \
	fi; \
	echo "spare-check: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

# hand-off views of the routed block: layout, abstract, a timing view and
# parasitics for each corner, netlist and the constraints of each mode
.PHONY: views views-faults picture-routed

VIEWS_DIR = $(FLOW_DIR)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift capture
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/nprach_bank_$(corner).spef)
VIEW_SDC = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/nprach_bank_$(mode).sdc)
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/nprach_bank_$(corner).lib) \
    $(foreach mode,$(wordlist 2,$(words $(VIEW_MODES)),$(VIEW_MODES)), \
        $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/nprach_bank_$(mode)_$(corner).lib))
VIEW_FILES = $(VIEWS_DIR)/nprach_bank.gds $(VIEWS_DIR)/nprach_bank.lef $(VIEWS_DIR)/nprach_bank.v \
    $(VIEW_LIBS) $(VIEW_SPEF) $(VIEW_SDC)

export VIEWS_DIR VIEW_CORNERS VIEW_MODES

$(VIEWS_DIR)/nprach_bank.gds: $(FLOW_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/nprach_bank.v: $(FLOW_DIR)/final.def
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final.v $@

$(VIEWS_DIR)/nprach_bank.lef $(firstword $(VIEW_SPEF)) $(VIEW_SDC) $(VIEW_LIBS): FORCE

$(VIEWS_DIR)/nprach_bank.lef: $(FLOW_DIR)/final.def flow/views.tcl $(FLOW_COMMON)
	$(call stamped,VIEW=lef $(call layout,flow/views.tcl,$(FLOW_DIR)/views_lef.log))

# parasitics of every corner from one extraction of the routed DEF, as the
# sign-off extracts it
$(firstword $(VIEW_SPEF)): $(FLOW_DIR)/final.def flow/views.tcl flow/settings.tcl $(TECH_DIR)/setup.tcl
	mkdir -p $(VIEWS_DIR)
	$(call stamped,VIEW=spef $(call check,flow/views.tcl,$(FLOW_DIR)/final.def) > $(FLOW_DIR)/views_spef.log 2>&1)

$(wordlist 2,$(words $(VIEW_SPEF)),$(VIEW_SPEF)): $(firstword $(VIEW_SPEF)) ;

# each mode's constraints with the port budgets resolved on the extracted block;
# the Liberty views and the timing reports read these, not constraints/
$(VIEWS_DIR)/nprach_bank_%.sdc: constraints/%.sdc flow/handoff_sdc.tcl $(VIEW_SPEF) $(FLOW_DIR)/final.def
	$(call stamped,MODE=$* $(call check,flow/handoff_sdc.tcl,$(FLOW_DIR)/final.def) > $(FLOW_DIR)/views_$*_sdc.log 2>&1)

# each corner and mode in a session of its own
$(VIEW_LIBS): $(VIEWS_DIR)/nprach_bank_%.lib: $(FLOW_DIR)/final.def flow/views.tcl $(FLOW_COMMON) $(VIEW_SPEF) $(VIEW_SDC)
	$(call stamped,VIEW=$* $(call layout,flow/views.tcl,$(FLOW_DIR)/views_$*.log))

views: $(VIEW_FILES) flow/views_check.tcl
	$(call check,flow/views_check.tcl,$(FLOW_DIR)/final.def) > $(FLOW_DIR)/views_check.log 2>&1; \
	status=$$?; grep -e '^pass' -e '^FAIL' -e '^views' $(FLOW_DIR)/views_check.log; exit $$status

# the views check on a broken copy of the views, which it must refuse for each
# fault: the slow view's reset arcs back to setup, the fast view's SRAM
# temperature unmarked, one port budget of the main mode without its clock pin,
# an obstruction over a pin of the abstract and one taken out of it
VIEWS_FAULTS = $(FLOW_DIR)/views_faults
FAULT_LIB = nprach_bank_$(lastword $(VIEW_CORNERS)).lib
FAULT_RESET_LIB = nprach_bank_$(firstword $(VIEW_CORNERS)).lib
FAULT_SDC = nprach_bank_$(firstword $(VIEW_MODES)).sdc

views-faults: $(VIEW_FILES) flow/views_check.tcl
	@rm -rf $(VIEWS_FAULTS) && mkdir -p $(VIEWS_FAULTS)
	@for file in $(notdir $(VIEW_FILES)); do ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_FAULTS)/$$file; done
	@rm $(VIEWS_FAULTS)/$(FAULT_LIB) $(VIEWS_FAULTS)/$(FAULT_RESET_LIB) $(VIEWS_FAULTS)/$(FAULT_SDC)
	@sed -e '/SRAM timing at/d' $(VIEWS_DIR)/$(FAULT_LIB) > $(VIEWS_FAULTS)/$(FAULT_LIB)
	@sed -e 's/recovery_rising/setup_rising/' $(VIEWS_DIR)/$(FAULT_RESET_LIB) > $(VIEWS_FAULTS)/$(FAULT_RESET_LIB)
	@sed -e '0,/ -reference_pin \[get_pins {[^}]*}\]/s///' $(VIEWS_DIR)/$(FAULT_SDC) > $(VIEWS_FAULTS)/$(FAULT_SDC)
	@if VIEWS_DIR=$(VIEWS_FAULTS) $(call check,flow/views_check.tcl,$(FLOW_DIR)/final.def) > $(VIEWS_FAULTS)/views_check.log 2>&1; then \
	    echo "views-faults: not refused, the check passed"; exit 1; \
	fi; \
	grep '^FAIL' $(VIEWS_FAULTS)/views_check.log; status=0; \
	for fault in "lib $(lastword $(VIEW_CORNERS)): SRAM views .*unmarked: \\{[^}]" "lib $(firstword $(VIEW_CORNERS)): reset arcs .*setup_" \
	    "$(FAULT_SDC): .* port delays"; do \
	    if grep -q -E "^FAIL  $$fault" $(VIEWS_FAULTS)/views_check.log; then echo "refused: $$fault"; \
	    else echo "not refused: $$fault"; status=1; fi; \
	done; \
	python3 tests/cases/abstract_faults.py covered $(VIEWS_DIR) $(VIEWS_FAULTS)/covered rpt_valid || status=1; \
	python3 tests/cases/abstract_faults.py open $(VIEWS_DIR) $(VIEWS_FAULTS)/open || status=1; \
	for fault in "covered:lef: 1 of [0-9]+ signal pins covered" "open:lef Metal3: .* open outside the keep-out"; do \
	    folder=$${fault%%:*}; message=$${fault#*:}; \
	    VIEWS_DIR=$(VIEWS_FAULTS)/$$folder $(call check,flow/views_check.tcl,$(FLOW_DIR)/final.def) \
	        > $(VIEWS_FAULTS)/$$folder.log 2>&1 && { echo "not refused: $$folder abstract passed"; status=1; continue; }; \
	    if grep -q -E "^FAIL  $$message" $(VIEWS_FAULTS)/$$folder.log; then echo "refused: $$message"; \
	    else echo "not refused: $$message"; status=1; fi; \
	done; \
	echo "views-faults: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

picture-routed: $(FLOW_DIR)/routed.png

$(FLOW_DIR)/routed.png: $(FLOW_DIR)/final.def flow/picture_routed.tcl
	$(call view,flow/picture_routed.tcl,$(FLOW_DIR)/picture_routed.log)

# the abstract against that of release 1.1, which is rebuilt from the release's
# own commit in a folder of the build, because a committed LEF would carry the
# name of the tool that wrote it; ABSTRACT_REFERENCE can name another LEF. A
# copy with one pin moved must be refused.
.PHONY: abstract-compare

REFERENCE_COMMIT = 5851e0bd9160979e553629305710f1bcc64c7316
REFERENCE_DIR = $(BUILD)/reference/$(REFERENCE_COMMIT)
ABSTRACT_REFERENCE = $(REFERENCE_DIR)/build/flow/views/$(TOP).lef
ABSTRACT_FAULTS = $(FLOW_DIR)/abstract_faults

$(REFERENCE_DIR)/build/flow/views/$(TOP).lef:
	rm -rf $(REFERENCE_DIR)/source && mkdir -p $(REFERENCE_DIR)/source
	git archive $(REFERENCE_COMMIT) | tar -x -C $(REFERENCE_DIR)/source
	env MAKEFLAGS= make -C $(REFERENCE_DIR)/source BUILD=$(abspath $(REFERENCE_DIR)/build) THREADS=$(THREADS) \
	    $(abspath $@) > $(REFERENCE_DIR)/build.log 2>&1 || { tail -n 20 $(REFERENCE_DIR)/build.log; exit 1; }

abstract-compare: $(VIEWS_DIR)/$(TOP).lef $(ABSTRACT_REFERENCE) flow/abstract_compare.py tests/cases/abstract_moved_pin.py
	@mkdir -p $(ABSTRACT_FAULTS)
	@status=0; \
	python3 flow/abstract_compare.py $(ABSTRACT_REFERENCE) $(VIEWS_DIR)/$(TOP).lef || status=1; \
	python3 tests/cases/abstract_moved_pin.py $(VIEWS_DIR)/$(TOP).lef $(ABSTRACT_FAULTS)/moved_pin.lef rpt_valid || status=1; \
	if python3 flow/abstract_compare.py $(ABSTRACT_REFERENCE) $(ABSTRACT_FAULTS)/moved_pin.lef > $(ABSTRACT_FAULTS)/moved_pin.log 2>&1; then \
	    echo "abstract-compare: the moved pin was not refused"; status=1; \
	elif grep -q '^FAIL pin rpt_valid' $(ABSTRACT_FAULTS)/moved_pin.log; then \
	    grep -m 2 '^FAIL' $(ABSTRACT_FAULTS)/moved_pin.log; echo "abstract-compare: the moved pin was refused"; \
	else \
	    tail -n 5 $(ABSTRACT_FAULTS)/moved_pin.log; echo "abstract-compare: refused without the expected message"; status=1; \
	fi; \
	echo "abstract-compare: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

# the clock network of release 1.1 after its tree stage, rebuilt from its
# commit as for the abstract, in the form of this build's reports
.PHONY: clock-report

REFERENCE_CTS = $(REFERENCE_DIR)/build/flow/8_cts.def

$(REFERENCE_CTS): $(ABSTRACT_REFERENCE)

clock-report: $(REFERENCE_CTS) $(FLOW_DIR)/8_cts.odb flow/clock_report.tcl flow/clock_network.tcl
	TITLE="of release 1.1 after the tree" REPORT=$(FLOW_DIR)/clock_tree_1.1.rpt \
	    $(call check,flow/clock_report.tcl,$(REFERENCE_CTS)) > $(FLOW_DIR)/clock_report.log 2>&1 || \
	    { tail -n 5 $(FLOW_DIR)/clock_report.log; exit 1; }
	@grep '^cts:' $(FLOW_DIR)/clock_report.log; grep -h '^cts: \(before\|after\) the tree' $(FLOW_DIR)/8_cts.log

# late register arrivals of both clocks against the slew at their pins and
# the chip's driver, at the slow and fast corners
.PHONY: clock-driver

CLOCK_DRIVER_DIR = $(FLOW_DIR)/clock_driver

clock-driver: $(FLOW_DIR)/final.def $(VIEW_SPEF) $(VIEWS_DIR)/nprach_bank_func.sdc flow/clock_driver.tcl
	@mkdir -p $(CLOCK_DRIVER_DIR)
	@for corner in $(firstword $(VIEW_CORNERS)) $(lastword $(VIEW_CORNERS)); do \
	    REPORT_DIR=$(CLOCK_DRIVER_DIR) CORNER=$$corner $(call check,flow/clock_driver.tcl,$(FLOW_DIR)/final.def) \
	        > $(CLOCK_DRIVER_DIR)/$$corner.log 2>&1 || { tail -n 5 $(CLOCK_DRIVER_DIR)/$$corner.log; exit 1; }; \
	    grep -e '^corner' -e '^slew' -e '^sg13g2' $(CLOCK_DRIVER_DIR)/$$corner.log; \
	done

# assertion paths of the resets, from a register through a flop's clear or
# preset pin to the next register, which the sign-off does not time: setup at
# the slow corner and hold at the fast one. The faults step cuts both clock
# periods in a copy of the constraints, and the link domain must then fail setup.
.PHONY: reset-timing reset-timing-faults

RESET_TIMING_DIR = $(FLOW_DIR)/reset_timing
RESET_TIMING_RUNS = $(firstword $(VIEW_CORNERS)):setup $(lastword $(VIEW_CORNERS)):hold
RESET_TIMING_LINES = -e '^corner' -e '^parasitics' -e '^endpoints' -e '^not judged' -e '^registers' \
    -e '^clk_' -e '^FAIL' -e '^reset timing'
RESET_FAULT_PERIODS = clk_core 4.3400 clk_link 5.0000

reset-timing: $(FLOW_DIR)/final.def $(VIEW_SPEF) $(VIEWS_DIR)/nprach_bank_func.sdc checks/reset_timing.tcl
	@mkdir -p $(RESET_TIMING_DIR)
	@status=0; \
	for run in $(RESET_TIMING_RUNS); do \
	    corner=$${run%:*}; analysis=$${run#*:}; log=$(RESET_TIMING_DIR)/$$analysis.log; \
	    CORNER=$$corner ANALYSIS=$$analysis TIMING_SDC=$(VIEWS_DIR)/nprach_bank_func.sdc \
	        $(call check,checks/reset_timing.tcl,$(FLOW_DIR)/final.def) > $$log 2>&1 || status=1; \
	    grep $(RESET_TIMING_LINES) $$log || tail -n 5 $$log; \
	    grep -q '^reset timing .*: PASS' $$log || status=1; \
	done; \
	echo "reset-timing: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

reset-timing-faults: $(FLOW_DIR)/final.def $(VIEW_SPEF) $(VIEWS_DIR)/nprach_bank_func.sdc checks/reset_timing.tcl
	@mkdir -p $(RESET_TIMING_DIR)/faults
	@sed -e 's/^\(create_clock -name $(word 1,$(RESET_FAULT_PERIODS)) -period \)[0-9.]*/\1$(word 2,$(RESET_FAULT_PERIODS))/' \
	    -e 's/^\(create_clock -name $(word 3,$(RESET_FAULT_PERIODS)) -period \)[0-9.]*/\1$(word 4,$(RESET_FAULT_PERIODS))/' \
	    $(VIEWS_DIR)/nprach_bank_func.sdc > $(RESET_TIMING_DIR)/faults/fast_clocks.sdc
	@status=0; log=$(RESET_TIMING_DIR)/faults/fast_clocks.log; \
	for clock in $(word 1,$(RESET_FAULT_PERIODS)):$(word 2,$(RESET_FAULT_PERIODS)) \
	        $(word 3,$(RESET_FAULT_PERIODS)):$(word 4,$(RESET_FAULT_PERIODS)); do \
	    grep -q "^create_clock -name $${clock%:*} -period $${clock#*:} " $(RESET_TIMING_DIR)/faults/fast_clocks.sdc || \
	        { echo "reset-timing-faults: no period of $${clock%:*} cut in the copy"; status=1; }; \
	done; \
	if CORNER=$(firstword $(VIEW_CORNERS)) ANALYSIS=setup TIMING_SDC=$(RESET_TIMING_DIR)/faults/fast_clocks.sdc \
	        $(call check,checks/reset_timing.tcl,$(FLOW_DIR)/final.def) > $$log 2>&1; then \
	    echo "reset-timing-faults: the cut periods were not refused"; status=1; \
	elif grep -q '^FAIL clk_link setup: .* worst slack -' $$log; then \
	    grep -e '^FAIL' -e '^reset timing' $$log; echo "reset-timing-faults: the cut periods were refused"; \
	else \
	    tail -n 5 $$log; echo "reset-timing-faults: refused without the expected message"; status=1; \
	fi; \
	echo "reset-timing-faults: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

# the worst setup endpoints at the slow corner with the wire resistance of
# 125 C, from the kit's temperature coefficient of 0.00353 per kelvin
.PHONY: wire-resistance

WIRE_DIR = $(FLOW_DIR)/wire_resistance

wire-resistance: $(FLOW_DIR)/final.def $(VIEW_SPEF) $(VIEWS_DIR)/nprach_bank_func.sdc flow/wire_resistance.tcl
	@mkdir -p $(WIRE_DIR)
	@for scale in 1 1.353; do \
	    REPORT_DIR=$(WIRE_DIR) R_SCALE=$$scale $(call check,flow/wire_resistance.tcl,$(FLOW_DIR)/final.def) \
	        > $(WIRE_DIR)/r$$scale.log 2>&1 || { tail -n 5 $(WIRE_DIR)/r$$scale.log; exit 1; }; \
	    grep -e '^resistance' -e '^endpoint' $(WIRE_DIR)/r$$scale.log; \
	done

# the hand-off set: routed database, views, extracted timing of each mode at
# its corners, the technology set-up's outputs and the correlation tables,
# with the views check run on the set itself
.PHONY: handoff timing-reports

HANDOFF_DIR = $(BUILD)/handoff
TIMING_DIR = $(HANDOFF_DIR)/timing
TIMING_REPORTS = $(foreach corner,$(VIEW_CORNERS),$(TIMING_DIR)/func_$(corner).rpt) \
    $(TIMING_DIR)/shift_slow_1p08V_125C.rpt $(TIMING_DIR)/shift_fast_1p32V_m40C.rpt \
    $(TIMING_DIR)/capture_slow_1p08V_125C.rpt $(TIMING_DIR)/capture_fast_1p32V_m40C.rpt

# each mode and corner in a session of its own, on the routed DEF
$(TIMING_DIR)/%.rpt: $(FLOW_DIR)/final.def $(VIEW_FILES) flow/timing_reports.tcl $(FLOW_COMMON)
	mkdir -p $(TIMING_DIR)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*) REPORT_DIR=$(TIMING_DIR) \
	    $(call check,flow/timing_reports.tcl,$(FLOW_DIR)/final.def) > $(TIMING_DIR)/$*.log 2>&1
	sed -n '1,7p' $@

timing-reports: $(TIMING_REPORTS)

handoff: views timing-reports correlation
	mkdir -p $(HANDOFF_DIR)/setup
	cp $(FLOW_DIR)/final.odb $(HANDOFF_DIR)/$(TOP).odb
	cp $(FLOW_DIR)/final.def $(HANDOFF_DIR)/$(TOP).def
	cp $(VIEW_FILES) $(HANDOFF_DIR)/
	cp $(TECH_DIR)/setup.tcl $(TECH_DIR)/dont_use.txt $(TECH_DIR)/cells.txt $(TECH_DIR)/layer_rc.tcl $(HANDOFF_DIR)/setup/
	cp $(FLOW_DIR)/correlation.rst $(HANDOFF_DIR)/
	VIEWS_DIR=$(HANDOFF_DIR) $(call check,flow/views_check.tcl,$(FLOW_DIR)/final.def) > $(HANDOFF_DIR)/views_check.log 2>&1; \
	status=$$?; grep -e '^FAIL' -e '^views' $(HANDOFF_DIR)/views_check.log; \
	{ echo "hand-off set of $(TOP), built by make handoff"; cat $(HANDOFF_DIR)/contents.txt; \
	  echo "$(TOP).odb  routed database"; echo "$(TOP).def  routed DEF"; \
	  echo "timing/  extracted timing of each mode at its corners: summary, clock latency, worst paths"; \
	  echo "setup/  technology set-up: cell lists, layer rc, stage margins"; \
	  echo "correlation.rst  layer rc and stage margins against the extracted routed block"; } \
	    > $(HANDOFF_DIR)/contents.new; \
	mv $(HANDOFF_DIR)/contents.new $(HANDOFF_DIR)/contents.txt; \
	exit $$status

# workload power of a layout at placement or later: activity of every register
# and clock gate from the workload on the RTL, the layout's own parasitics
# (estimated unless POWER_SPEF names extracted ones), a report by unit and class
.PHONY: power-estimate power-estimate-faults

POWER_DIR = $(BUILD)/power
POWER_DEF = $(FLOW_DIR)/6_detail_place.def
POWER_SPEF =
POWER_REPORT = $(POWER_DIR)/$(basename $(notdir $(POWER_DEF))).rst
POWER_ACTIVITY = $(POWER_DIR)/workload.tsv
POWER_SIM = $(POWER_DIR)/obj/activity
POWER_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(THREADS) \
    +define+FUNCTIONAL --top-module power_activity_tb --trace-saif --trace-underscore \
    --trace-max-array 4096 --trace-max-width 4096
POWER_SCOPE = power_activity_tb.bench.dut
POWER_FAULTS = $(POWER_DIR)/faults

$(POWER_SIM): $(BENCH_TB) $(RTL) design.json tb/power_activity_tb.sv tb/power_activity.vlt
	mkdir -p $(POWER_DIR)
	$(POWER_BUILD) -Mdir $(POWER_DIR)/obj -o activity tb/power_activity.vlt $(CELL_MODELS) $(BENCH_RTL) $(BENCH_TB) \
	    tb/power_activity_tb.sv > $(POWER_DIR)/build.log 2>&1 || \
	    { tail -n 20 $(POWER_DIR)/build.log; echo "power-estimate: the workload bench did not build"; exit 1; }

# the whole workload case; a failing bench gives no activity
$(POWER_ACTIVITY): $(POWER_SIM) flow/power_activity.py tests/cases/workload.hex
	$(POWER_SIM) +case=workload +saif=$(POWER_DIR)/workload.saif > $(POWER_DIR)/workload.log 2>&1; \
	status=$$?; tail -n 3 $(POWER_DIR)/workload.log; \
	[ $$status = 0 ] && grep -q '^BENCH PASS' $(POWER_DIR)/workload.log || \
	    { echo "power-estimate: the workload run failed"; exit 1; }
	python3 flow/power_activity.py $(POWER_DIR)/workload.saif $(POWER_SCOPE) $@

power-estimate: $(POWER_ACTIVITY) $(POWER_DEF) flow/power_estimate.tcl flow/power_propagate.py $(TECH_DIR)/setup.tcl $(SDC)
	ACTIVITY=$(POWER_ACTIVITY) REPORT=$(POWER_REPORT) SPEF=$(POWER_SPEF) \
	    $(call check,flow/power_estimate.tcl,$(POWER_DEF)) > $(POWER_REPORT:.rst=.log) 2>&1; \
	status=$$?; grep -v -e '^\[INFO' -e '^\[WARNING' $(POWER_REPORT:.rst=.log) | tail -n 30; exit $$status

# the estimate on activity of another RTL (the hop extractor's registers renamed)
# and on a SAIF file cut short; both must be refused
power-estimate-faults: $(POWER_ACTIVITY) $(POWER_DEF) flow/power_estimate.tcl flow/power_activity.py
	@rm -rf $(POWER_FAULTS) && mkdir -p $(POWER_FAULTS)
	@sed -e 's/^u_hop\./u_hop_previous./' $(POWER_ACTIVITY) > $(POWER_FAULTS)/renamed.tsv
	@head -c 4000000 $(POWER_DIR)/workload.saif > $(POWER_FAULTS)/short.saif
	@status=0; \
	if ACTIVITY=$(POWER_FAULTS)/renamed.tsv REPORT=$(POWER_FAULTS)/renamed.rst \
	        $(call check,flow/power_estimate.tcl,$(POWER_DEF)) > $(POWER_FAULTS)/renamed.log 2>&1; then \
	    echo "renamed registers: not refused"; status=1; \
	elif grep -q -E '^FAIL [0-9]+ of [0-9]+ flip-flops' $(POWER_FAULTS)/renamed.log; then \
	    echo "renamed registers: refused, $$(grep -m 1 '^FAIL' $(POWER_FAULTS)/renamed.log)"; \
	else \
	    tail -n 5 $(POWER_FAULTS)/renamed.log; echo "renamed registers: refused without the expected message"; status=1; \
	fi; \
	if python3 flow/power_activity.py $(POWER_FAULTS)/short.saif $(POWER_SCOPE) $(POWER_FAULTS)/short.tsv \
	        > $(POWER_FAULTS)/short.log 2>&1; then \
	    echo "short SAIF: not refused"; status=1; \
	elif grep -q 'ends inside a block\|unread line' $(POWER_FAULTS)/short.log; then \
	    echo "short SAIF: refused, $$(cat $(POWER_FAULTS)/short.log)"; \
	else \
	    cat $(POWER_FAULTS)/short.log; echo "short SAIF: refused without the expected message"; status=1; \
	fi; \
	echo "power-estimate-faults: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

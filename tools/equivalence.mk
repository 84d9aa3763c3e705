# equivalence of the last netlist of the flow with the rtl, by eqcheck
EQUIVALENCE_DIR = $(BUILD)/ci/equivalence
EQUIVALENCE_WALL = 900
EQUIVALENCE_THREADS = $(THREADS)
STAGES_DIR = $(EQUIVALENCE_DIR)/synth

.PHONY: equivalence

# The synthesis script runs once more to write its inner stages, which guide the
# search: without them no answer came in 14 minutes, with them a proof in half a
# minute. The same inputs give the same netlist, which is compared with the flow's.
$(STAGES_DIR)/stages/hints.lec: $(TECH_DIR)/setup.tcl $(SYNTHESIS_SCRIPT) tools/synth_stages.tcl $(SDC) $(RTL)
	rm -rf $(STAGES_DIR)
	mkdir -p $(STAGES_DIR)
	$(SYNTHESIS) tools/synth_stages.tcl $(STAGES_DIR)/stages $(TECH_DIR)/setup.tcl $(STAGES_DIR) $(SDC) $(RTL) > $(STAGES_DIR)/synth.log 2>&1 || \
	    { tail -n 20 $(STAGES_DIR)/synth.log; exit 1; }

equivalence: $(FLOW_DIR)/6_detail_place.v $(STAGES_DIR)/stages/hints.lec $(NETLIST) tools/equivalence.sh tools/equivalence.job
	@cmp -s $(STAGES_DIR)/nprach_bank.v $(NETLIST) || \
	    echo "equivalence: note, the stages come from a netlist other than $(NETLIST), so they guide less"
	tools/equivalence.sh $(EQUIVALENCE_DIR) $(FLOW_DIR)/6_detail_place.v $(STAGES_DIR)/stages $(TECH_DIR)/setup.tcl \
	    $(EQUIVALENCE_WALL) $(EQUIVALENCE_THREADS) $(RTL)

# tools that run the steps; the rest of the make flow names only these variables

SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit
CHECKER = openroad -no_splash -threads $(THREADS) -exit

# synthesis: tech set-up, output folder, constraints, sources
synthesize = $(SYNTHESIS) --run-record $(2)/record.json $(SYNTHESIS_SCRIPT) $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1

# a layout stage: script and log
layout = $(LAYOUT) -log $(2) $(1) > /dev/null

# a picture or a check on the written DEF files
view = $(VIEWER) -log $(2) $(1) > /dev/null
check = DEF=$(2) $(CHECKER) $(1)

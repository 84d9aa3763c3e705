# the simulator of the project's own checks: four states, every register and
# memory word unknown at the start, cells and SRAMs from the kit's models
SIMULATOR = poppy sim --threads $(THREADS)

# a bench on a netlist: top, then files and plusargs. Specify blocks are left
# out, because the checks are zero-delay, and FUNCTIONAL picks the SRAM models'
# zero-delay form.
simulate = $(SIMULATOR) --top $(1) -nospecify +define+FUNCTIONAL $(2)

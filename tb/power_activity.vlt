`verilator_config

// the kit's cell and SRAM models stay out of the trace
tracing_off -file "*/sg13g2_*.v"
tracing_off -file "*/RM_IHPSG13_*.v"

`verilator_config
// SRAM models stay out of the dump, because macro power is not judged from it
tracing_off -file "*/RM_IHPSG13_1P_*"

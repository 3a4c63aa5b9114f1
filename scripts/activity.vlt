// ============================================================================
// activity.vlt : Verilator settings of the workload activity run
// ============================================================================

`verilator_config

// A package scope beside the design's stops OpenROAD's read_saif. The
// testbench and the top stay on, because a scope that is off hides every
// scope under it.
tracing_off -file "*/rtl/farrow_coefficients_pkg.sv"
tracing_off -file "*/tb/nubrel_model_pkg.sv"

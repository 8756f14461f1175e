`verilator_config
// The kit's clock gate model is a latch by design.
lint_off -rule LATCH -file "*/ICGx1_ASAP7_75t_L.v"

`verilator_config
// The kit's clock-gate model holds its enable in a latch, which is the cell's function.
lint_off -rule LATCH -file "*ICGx1_ASAP7_75t_L.v"
// The scan inputs are wired to the chains when they are stitched in implementation.
lint_off -rule UNUSEDSIGNAL -file "*rtl/vpu.sv" -match "*scan_in*"

set signal_layers {M2 M8}
set regfile_channel 10.0
set macro_orients {R0 MY R180}

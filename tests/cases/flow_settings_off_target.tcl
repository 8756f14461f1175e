set signal_layers {M2 M8}
set regfile_channel 10.0
set macro_orients {R0 MY R180}
set spare_kit [string map {XOR2x2_ASAP7_75t_L XOR2xp5_ASAP7_75t_L} $spare_kit]

# A two-cycle exception on thread 0's even real accumulator, which the accumulate loop forbids.
set accumulators [get_cells {u_mac.g_thread[0].acc_even_re*}]
set_multicycle_path -setup 2 -from $accumulators -to $accumulators
set_multicycle_path -hold 1 -from $accumulators -to $accumulators

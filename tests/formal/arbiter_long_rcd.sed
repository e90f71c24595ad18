s/^module dmc_arbiter (/module dmc_arbiter_mutant (/
s/assign cas_ready_next\[b\] = (rcd_count < 4'd4) & !(act_event & long_rcd);/assign cas_ready_next[b] = (rcd_count < 4'd4) \& !(act_event \& !long_rcd);/

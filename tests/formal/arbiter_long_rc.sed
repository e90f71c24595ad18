s/^module dmc_arbiter (/module dmc_arbiter_mutant (/
s/assign act_ready_next\[b\] = precharged_next\[b\] & (rc_count < 5'd4) & !(act_event & long_rc);/assign act_ready_next[b] = precharged_next[b] \& (rc_count < 5'd4) \& !(act_event \& !long_rc);/

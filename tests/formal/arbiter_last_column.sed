s/^module dmc_arbiter (/module dmc_arbiter_mutant (/
s/wire read_allowed = read_ready & !last_column & !last_rank_wide & !maintenance_urgent;/wire read_allowed = read_ready \& !1'b0 \& !last_rank_wide \& !maintenance_urgent;/

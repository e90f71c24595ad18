s/^module dmc_axi_front #(/module dmc_axi_front_mutant #(/
s/(read_count_next < TABLE_SIZE) \& intake_open;/(read_count_next <= TABLE_SIZE) \& intake_open;/

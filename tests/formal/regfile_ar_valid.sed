s/^module dmc_regfile (/module dmc_regfile_mutant (/
s/wire ar_seen = ar_valid_in & ar_offered;/wire ar_seen = 1'b1 \& ar_offered;/

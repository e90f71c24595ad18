s/^module dmc_sram_256x64 (/module dmc_sram_256x64_mutant (/
s/\.A_REN(~write),/.A_REN(1'b1),/

s/^module dmc_read_buffer #(/module dmc_read_buffer_mutant #(/
s/^    dmc_sram_256x64 u_sram (/    dmc_sram_256x64_mutant u_sram (/

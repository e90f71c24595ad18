# Failing case for check-reset-clear: read after constraints/func.sdc, it
# leaves dfi_cs_n 1.0 ns of the cycle, so its clear path from the core
# boundary reset cannot meet it.
set_output_delay {*}$core_reference -max 6.1 [get_ports dfi_cs_n]

# Functional mode at 85 MHz: the base's mode file with only the core period shortened
set core_clk_period 11.764
source [file join [file dirname [info script]] .. func.sdc]

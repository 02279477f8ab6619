# Flow constraints for the ECO's repair: the base's flow file with only the core period shortened to 85 MHz
set core_clk_period 11.764
source [file join [file dirname [info script]] .. sbas_uplink.sdc]

# Scan capture mode, as in the base: the tester's period does not follow the core clock
source [file join [file dirname [info script]] .. capture.sdc]

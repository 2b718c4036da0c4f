# Memory BIST mode at the chip's boundary: the ports are timed as in functional mode, and only the macros' ports
# inside the chip change hands.
source [file join [file dirname [info script]] func.sdc]

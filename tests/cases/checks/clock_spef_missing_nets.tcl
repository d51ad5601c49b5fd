# The single-buffer layout of clock_one_buffer, timed with a SPEF that holds no clock
# net
source [file join [file dirname [info script]] clock_one_buffer.tcl]

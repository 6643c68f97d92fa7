# Before detailed placement: port buffers at their pins, then the spare cells

source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] spares.tcl]

# Kit and SRAM views at one corner, then the layout in env(DEF)
# Callers set platform and corner (SS, TT or FF) first.

source [file join [file dirname [info script]] read_lef.tcl]

source [file join [file dirname [info script]] .. flow corner_libraries.tcl]

read_def $::env(DEF)

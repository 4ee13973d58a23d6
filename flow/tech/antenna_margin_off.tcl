# After detailed routing: antenna checks at each limit again

source [file dirname [file normalize [info script]]]/antenna_margin.tcl
antenna_margin_off

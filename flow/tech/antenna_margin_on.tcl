# Detailed route: antenna checks and repairs from 10% under each limit

source [file dirname [file normalize [info script]]]/antenna_margin.tcl
antenna_margin_on

# Covariance partition: rows and fixed cells before placement

# The platform's step cuts the rows under the SRAMs. The diodes beside the
# ports go in after it, into the rows that are left: the macro placement
# step before it refuses a fixed standard cell in its area (MPL-0050).
source $::env(PLATFORM_DIR)/tapcell.tcl
source [file dirname [info script]]/port_diodes.tcl
port_diodes

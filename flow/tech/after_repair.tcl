# Supplies and port drives after repair

# Join the supply pins of the buffers that repair added
global_connect

# Upsize and fix the cells on the ports, now that repair has sized them
keep_port_drives

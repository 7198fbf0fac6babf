# netlist of a routed database for the patch plan
# reads INPUT (.odb), writes NETLIST (Verilog without taps and fill)
source [file dirname [info script]]/setup.tcl

read_db $::env(INPUT).odb

# netlist without taps and fill, as the patch plan reads it
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $::env(NETLIST)

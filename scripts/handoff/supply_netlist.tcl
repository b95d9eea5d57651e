set level $::env(DGM_LEVEL)
source [file join [file dirname [info script]] .. .. flow $level.cfg.tcl]
read_db $::env(DGM_IN)

# without fill cells, like the final netlist
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(DGM_OUT)

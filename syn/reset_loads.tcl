# Register-level netlist for the reset load check

set top sector_trigger_top
set sources rtl/sources.f
set out build/reset_loads/netlist.json
if {[info exists ::env(RESET_LOADS_TOP)]} { set top $::env(RESET_LOADS_TOP) }
if {[info exists ::env(RESET_LOADS_SOURCES)]} { set sources $::env(RESET_LOADS_SOURCES) }
if {[info exists ::env(RESET_LOADS_OUT)]} { set out $::env(RESET_LOADS_OUT) }
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v

# read the design with the ECP5 cells as black boxes
yosys read_slang -v $cells --empty-blackboxes -f $sources --top $top
yosys hierarchy -top $top

# keep registers and memories as generic cells
yosys proc
yosys flatten
yosys opt_clean
yosys opt_dff -nosdff
yosys memory -nomap
yosys opt_clean

yosys write_json $out

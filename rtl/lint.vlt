`verilator_config

// primitive models are simulation code
lint_off -file "*sim/ecp5/*"
lint_off -rule ZERODLY -file "*sim/ecp5/*"

// files that hold a family of small cells
lint_off -rule DECLFILENAME -file "*rtl/cdc.sv"

// the generated package holds every table, and each unit uses a part of it
lint_off -rule UNUSEDPARAM -file "*rtl/gen/geometry_pkg.sv"

// delay cells whose carry flag is never used
lint_off -rule PINCONNECTEMPTY -file "*rtl/*.sv" -match "*CFLAG*"

// a cable's down events come from its synchronized up level in the core
lint_off -rule PINCONNECTEMPTY -file "*rtl/cable_receiver.sv" -match "*down_event*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/cable_receiver.sv" -match "*check_enable*"

// reset synchronizers whose held request is not used
lint_off -rule PINCONNECTEMPTY -file "*rtl/*.sv" -match "*rst_async*"

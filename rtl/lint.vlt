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

// the link reset also restarts the error checks through a registered clear
lint_off -rule SYNCASYNCNET -file "*rtl/link_state.sv"

// a cable's down events come from its synchronized up level in the core
lint_off -rule PINCONNECTEMPTY -file "*rtl/cable_receiver.sv" -match "*down_event*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/cable_receiver.sv" -match "*check_enable*"

// the core reset copies also clear some registers synchronously, as the single core reset did
lint_off -rule SYNCASYNCNET -file "*rtl/clock_reset.sv" -match "*g_core_reset*"
lint_off -rule SYNCASYNCNET -file "*rtl/sector_trigger_top.sv" -match "*core_rst*"
lint_off -rule SYNCASYNCNET -file "*rtl/link_receivers.sv" -match "*core_rst*"

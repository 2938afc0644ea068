# Netlist for simulation

set top sector_trigger_top
set out build/netlist
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v

# read the design as syn/synth.tcl does
yosys read_slang -v $cells --empty-blackboxes -f rtl/sources.f --top $top

# keep the nets that the testbench probes
# The debug tap has no load in the design, so without keep it would be optimized away. The
# readout probes inside the two frame FIFOs keep their instance prefix after elaboration.
set probes {core_clk core_rst sys_clk sys_rst core_ack core_bin read_mask read_bin link_up
  link_late arrival arrival_valid cable_clocks_ok codes codes_bin sum7 sum19 hits hits_bin
  trigger_bits trigger_bin accept accept_latency clear_timestamp hram_rst events_waiting
  queue_level u_frame_fifo.released_seen u_frame_fifo.write_used u_transmit_fifo.write_used}
set wires [lmap name $probes {string cat w:$name}]
yosys select -assert-count [llength $probes] {*}$wires
yosys setattr -set keep 1 {*}$wires

# map to the device as syn/synth.tcl does
yosys synth_ecp5 -nowidelut -top $top

# write the netlist and its cell count
yosys tee -o $out/stat.txt stat
yosys write_verilog -noattr $out/$top.v

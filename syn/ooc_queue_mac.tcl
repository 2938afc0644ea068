# HyperRAM queue and MAC, out-of-context synthesis without I/O cells

set out build/queue-mac/ooc
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
file mkdir $out

# read the queue with its PHY
yosys read_slang -v $cells --empty-blackboxes rtl/cdc.sv rtl/hyperram_phy.sv rtl/hyperram_queue.sv --top hyperram_queue
yosys hierarchy -top hyperram_queue
yosys proc
yosys flatten

# cut the I/O cells out of the PHY
# nextpnr cannot pack an I/O cell out of context, so every ODDRX1F becomes plain ports and the
# tristate drivers go with them. The balls then feed only the read samplers.
yosys expose -evert t:ODDRX1F
yosys delete t:\$tribuf
yosys expose w:u_phy.dq_drive w:u_phy.rwds_drive

# map the queue
yosys synth_ecp5 -nowidelut -top hyperram_queue
yosys tee -o $out/synth_stat.txt stat
yosys write_json $out/hyperram_queue.json

# read the MAC, its RGMII cells and the event source
yosys design -reset
yosys read_slang -v $cells --empty-blackboxes rtl/cdc.sv rtl/eth_pkg.sv rtl/rgmii_rx.sv rtl/rgmii_tx.sv \
  rtl/eth_rx.sv rtl/eth_request_fifo.sv rtl/eth_bridge.sv rtl/eth_tx.sv rtl/eth_mac.sv \
  rtl/eth_register_bridge.sv rtl/event_source.sv syn/ooc_mac_event_source.sv --top ooc_mac_event_source
yosys hierarchy -top ooc_mac_event_source
yosys proc
yosys flatten

# cut the RGMII cells
yosys expose -evert t:DELAYF t:IDDRX1F t:ODDRX1F

# map the MAC
yosys synth_ecp5 -nowidelut -top ooc_mac_event_source
yosys tee -a $out/synth_stat.txt stat
yosys write_json $out/mac_event_source.json

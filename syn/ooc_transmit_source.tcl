# Transmit FIFO and event source, out-of-context synthesis

set out build/transmit/ooc
file mkdir $out

# read and map the read side of the transmit FIFO with the event source
yosys read_slang rtl/cdc.sv rtl/frame_fifo.sv rtl/event_source.sv syn/ooc_transmit_source.sv \
  --top ooc_transmit_source
yosys synth_ecp5 -nowidelut -top ooc_transmit_source
yosys tee -o $out/synth_stat.txt stat
yosys write_json $out/transmit_source.json

# pin the EBRs to their sites of the failing full-device run
# Bank 0 goes to the left half of the die (X37) and banks 1 and 2 to X109 and X111,
# which is where seed 3 of the 15bd831 runs placed them.
yosys select -set first c:u_transmit_fifo.memory.0.0 c:u_transmit_fifo.g_bank?0?.memory.0.0 %u
yosys select -set second c:u_transmit_fifo.memory.0.1 c:u_transmit_fifo.g_bank?1?.memory.0.0 %u
yosys select -set third c:u_transmit_fifo.memory.0.2 c:u_transmit_fifo.g_bank?2?.memory.0.0 %u
yosys select -assert-count 1 @first
yosys select -assert-count 1 @second
yosys select -assert-count 1 @third
yosys setattr -set BEL {"X37/Y46/EBR3"} @first
yosys setattr -set BEL {"X109/Y46/EBR2"} @second
yosys setattr -set BEL {"X111/Y46/EBR3"} @third
yosys write_json $out/transmit_source_apart.json

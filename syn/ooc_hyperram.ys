# HyperRAM queue and its I/O cells, out-of-context synthesis

read_verilog -lib +/ecp5/cells_bb.v
read_slang rtl/cdc.sv rtl/hyperram_phy.sv rtl/hyperram_queue.sv --top hyperram_queue
synth_ecp5 -nowidelut -top hyperram_queue

!mkdir -p build/queue/ooc
tee -o build/queue/ooc/synth_stat.txt stat
write_json build/queue/ooc/hyperram_queue.json

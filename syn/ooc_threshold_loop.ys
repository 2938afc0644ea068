# Threshold loop, out-of-context synthesis

read_slang rtl/gen/geometry_pkg.sv rtl/trigger_path_pkg.sv rtl/threshold_loop.sv --top threshold_loop
synth_ecp5 -nowidelut -top threshold_loop

!mkdir -p build/loop/ooc
tee -o build/loop/ooc/synth_stat.txt stat
write_json build/loop/ooc/threshold_loop.json

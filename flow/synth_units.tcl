yosys -import

read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_verilog -sv {*}[lsort [glob rtl/core/*.v]] rtl/lib/ecp5/lib_ram_dp.v rtl/lib/ecp5/lib_global_buffer.v
hierarchy -check -top eq_core

# hierarchy kept so that every cell is charged to the module that made it
set build $::env(TOP_BUILD)
synth_ecp5 -nowidelut -noflatten -top eq_core
tee -q -o $build/units/stat.json stat -json
write_json $build/units/eq_core.json

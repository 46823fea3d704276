yosys -import

set layers $::env(LAYERS)
set out $::env(OUT)
set sources [lsort [glob rtl/*.sv]]
set primitives [exec yosys-config --datdir]/ecp5/cells_bb.v
set io_registers flow/ecp5_io_bb.v

read_slang -v $primitives -v $io_registers -G LAYERS=$layers --top cambric_top {*}$sources
synth_ecp5 -top cambric_top -json $out/cambric.json
tee -q -o $out/stat.txt stat
write_verilog -noattr $out/cambric_netlist.v

yosys -import

set layers $::env(LAYERS)
set out $::env(OUT)
set sources [lsort [glob rtl/*.sv]]
set primitives $out/primitives.v
exec python3 [file dirname [file normalize [info script]]]/../tb/gate/primitive_stubs.py $primitives {*}$sources

read_slang -v $primitives -G LAYERS=$layers --top cambric_top {*}$sources
synth_ecp5 -top cambric_top -json $out/cambric.json
tee -q -o $out/stat.txt stat
write_verilog -noattr $out/cambric_netlist.v

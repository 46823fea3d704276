yosys -import

set top $::env(TOP)
set out $::env(OUT)
set params {}
if {[info exists ::env(PARAMS)]} {
  foreach p [split $::env(PARAMS) " "] { if {$p ne ""} { lappend params -G $p } }
}
set sources [lsort [glob rtl/*.sv]]
set primitives $out/primitives.v
exec python3 [file dirname [file normalize [info script]]]/../tb/gate/primitive_stubs.py $primitives {*}$sources

read_slang -v $primitives {*}$params --top $top {*}$sources
synth_ecp5 -top $top -json $out/$top.json
tee -q -o $out/stat.txt stat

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
# Synchronous resets become logic in front of D. The flow's own flip-flop legalisation is that of
# synth_ecp5's map_ffs step without the $_SDFF_ and $_SDFFE_ cells, so only the asynchronous
# resets reach a flip-flop's LSR pin. An ECP5 logic slice holds one LSR net, and with each
# synchronous reset on LSR the strict legaliser had 433 LSR nets to fit and moved single
# registers far from their logic (floorplan document, Control sets).
synth_ecp5 -top $top -run :map_ffs
dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFF_?P?_} r -cell {$_DFFE_??_} 01 -cell {$_DFFE_?P??_} r
synth_ecp5 -top $top -run map_ffs: -json $out/$top.json
tee -q -o $out/stat.txt stat

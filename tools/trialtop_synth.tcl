# Synthesis of the trial top at the slow corner, the block taken from its timing view
# Arguments are the output folder and then the RTL files.

set out [lindex $argv 0]
set sources [lrange $argv 1 end]

foreach lib [concat $::env(LIB_SLOW) $::env(BLOCK_LIB)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(BLOCK_LEF)] {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(THREADS)

read_rtl -top trialtop {*}$sources
synthesize
report_cell_usage -flat > $out/cells.rpt
write_netlist $out/1_synth.v

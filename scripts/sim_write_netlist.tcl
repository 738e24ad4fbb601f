# ============================================================================
# sim_write_netlist.tcl : Verilog netlist and scan chains of a layout stage
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] scan.tcl]

foreach name {NL_DEF NL_VERILOG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "sim_write_netlist: $name is not set"
        exit 1
    }
}
if {![file readable $::env(NL_DEF)]} {
    puts "sim_write_netlist: cannot read $::env(NL_DEF)"
    exit 1
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(NL_DEF)

file mkdir [file dirname $::env(NL_VERILOG)]
write_verilog $::env(NL_VERILOG)

# Repair after stitching resizes scan flops, so a later stage's netlist
# needs the chains traced from its own database
if {[info exists ::env(NL_CHAINS_OUT)] && $::env(NL_CHAINS_OUT) ne ""} {
    set broken [write_scan_chains [ord::get_db_block] $scan_chains $::env(NL_CHAINS_OUT)]
    if {$broken > 0} {
        puts "sim_write_netlist: $broken scan chains of $::env(NL_DEF) do not reach scan_out"
    }
    puts "sim_write_netlist: scan chains written to $::env(NL_CHAINS_OUT)"
}
puts "sim_write_netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(NL_VERILOG)"

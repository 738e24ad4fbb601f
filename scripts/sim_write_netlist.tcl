# ============================================================================
# sim_write_netlist.tcl : Verilog netlist of a layout stage for simulation
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]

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
puts "sim_write_netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(NL_VERILOG)"

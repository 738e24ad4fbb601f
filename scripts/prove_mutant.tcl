# ============================================================================
# prove_mutant.tcl : lane miter of the RTL against one mutant
# ============================================================================
# Run by prove_mutant.sh as yosys -c, with PROOF_RTL, PROOF_MUTANT and
# PROOF_WORK set.

set rtl    $::env(PROOF_RTL)
set mutant $::env(PROOF_MUTANT)
set work   $::env(PROOF_WORK)

set lane_files {
    sfu_clock_gate.v sfu_table.v sfu_lane_lzc.v sfu_lane_booth.v sfu_lane_csa.v
    sfu_lane_square.v sfu_lane_reduce.v sfu_lane_poly.v sfu_lane_merge.v
    sfu_lane_norm.v sfu_lane_round.v sfu_lane.v
}

# Clock gate model, kept as a cell until its flops are found
set gate_model $work/gate_model.v
set handle [open $gate_model w]
puts $handle "(* keep_hierarchy *)"
puts $handle "module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);"
puts $handle "    wire open_gate = ENA | SE;"
puts $handle "    assign GCLK = CLK & open_gate;"
puts $handle "endmodule"
close $handle

# Names of the objects that a selection finds in the current module
proc selection {pattern} {
    global work
    set list_file $work/selection.txt
    yosys tee -q -o $list_file select -list {*}$pattern
    set handle [open $list_file r]
    set names {}
    foreach line [split [read $handle] "\n"] {
        if {$line ne ""} {
            lappend names [lindex [split $line /] end]
        }
    }
    close $handle
    return $names
}

# ----------------------------------------------------------------------------
# One lane, flat, every flop on clk
# ----------------------------------------------------------------------------
proc read_lane {name replace} {
    global rtl lane_files gate_model
    yosys read_verilog -lib $rtl/sfu_sram.v
    yosys read_verilog $gate_model
    foreach file $lane_files {
        if {$file eq [file tail $replace]} {
            yosys read_verilog $replace
        } else {
            yosys read_verilog $rtl/$file
        }
    }
    yosys hierarchy -check -top sfu_lane
    yosys proc
    yosys flatten
    yosys opt_clean
    yosys select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$sr t:\$ff t:\$adff t:\$aldff t:\$dffsr t:\$sdff t:\$mem_v2

    # The gate's latch is open while clk is low, so a flop behind the gate
    # loads at an edge exactly when ENA | SE was high before it. The flops
    # become enabled flops on clk, and only the macro clock pin keeps the
    # gated clock, which is then compared like any other pin.
    yosys cd sfu_lane
    set gated {}
    foreach gate [selection {t:ICGx1_ASAP7_75t_L}] {
        set loads [selection "c:$gate %co:+\\\[GCLK\\\] %co:+\\\[CLK\\\] c:* %i"]
        set flops [selection "c:$gate %co:+\\\[GCLK\\\] %co:+\\\[CLK\\\] t:\$dff %i"]
        foreach cell $loads {
            if {$cell ne $gate && [lsearch -exact $flops $cell] < 0 && ![string match *.u_sram $cell]} {
                error "gated clock of $gate drives $cell, which is not a plain flop"
            }
        }
        lappend gated $gate $flops
    }
    if {[llength $gated] == 0} {
        error "no clock gates found in $name"
    }
    yosys cd ..
    yosys setattr -mod -unset keep_hierarchy ICGx1_ASAP7_75t_L
    yosys flatten
    yosys cd sfu_lane
    foreach {gate flops} $gated {
        foreach flop $flops {
            yosys chtype -set \$dffe c:$flop
            yosys setparam -set EN_POLARITY 1 c:$flop
            yosys connect -port $flop EN $gate.open_gate
            yosys connect -port $flop CLK clk
        }
    }
    set flops [selection {t:$dff t:$dffe %u}]
    set on_clk [selection {w:clk %co:+\[CLK\] t:$dff t:$dffe %u %i}]
    if {[llength $flops] == 0 || [llength $flops] != [llength $on_clk]} {
        error "[expr {[llength $flops] - [llength $on_clk]}] flops of $name are not on clk"
    }
    yosys cd ..
    yosys opt_clean
    yosys memory -nomap
    yosys rename sfu_lane $name
}

read_lane mutant $mutant
yosys design -stash mutant_design
read_lane original none
yosys design -copy-from mutant_design -as mutant mutant

# ----------------------------------------------------------------------------
# Miter, with the table macros cut out
# ----------------------------------------------------------------------------
# Each macro's pins become outputs and its read data an input, which the
# miter shares between the two lanes
yosys expose -evert */t:sfu_sram
yosys check -assert
yosys miter -equiv -flatten original mutant miter
yosys hierarchy -top miter
yosys formalff -clk2ff
yosys memory_map
yosys opt -fast
yosys setundef -undriven -zero
yosys setundef -zero
yosys setundef -zero -init
yosys write_rtlil $work/miter.il

proc write_miter {base} {
    yosys techmap
    yosys opt -fast
    yosys aigmap
    yosys opt_clean
    yosys select -assert-none t:\$_DFF_* t:\$_DLATCH_*
    yosys tee -q -o $base.stat stat
    yosys write_aiger -zinit -map $base.map $base.aig
}

yosys design -save miter_rtl
write_miter $work/miter

# Same miter with both tables reading zeros, a quick first search
yosys design -load miter_rtl
foreach table {a b} {
    yosys delete -port miter/in_u_table_$table.u_sram.rdata
    yosys connect -set in_u_table_$table.u_sram.rdata 64'd0 miter
}
write_miter $work/miter_zero

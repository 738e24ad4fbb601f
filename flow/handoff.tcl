# ============================================================================
# handoff.tcl : abstract, netlist, parasitics, SDC and timing models
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
set_thread_count $::env(HANDOFF_THREADS)

set step        $::env(HANDOFF_STEP)
set database    $::env(HANDOFF_DB)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $::env(HANDOFF_WORK)
set spef_file   $handoff_dir/$design_top.spef
file mkdir $handoff_dir $work_dir

# The views add the typical corner to the two the layout is repaired at
dict set corner_code typical TT

proc read_file_lines {file} {
    set channel [open $file]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    return $lines
}

proc write_file_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}

# A mode file with the files it sources, as one list of lines. The port
# budgets from at_mean_arrival are put in as the pins it chose on this
# layout, so that the result reads on its own.
proc resolved_sdc {file} {
    set lines {}
    foreach line [read_file_lines $file] {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            lappend lines {*}[resolved_sdc [file join [file dirname $file] $name]]
        } elseif {[regexp {^\s*source\s+(\S+)\s*$} $line -> script]} {
            lappend lines "# Port budgets below count from the register clock pin nearest the"
            lappend lines "# mean arrival at SS, TT and FF, found on the routed layout ($script)."
        } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
            set words [set ::$name]
            if {![dict exists $words -reference_pin]} {
                error "handoff: $name has no reference pin, so the clock tree is missing"
            }
            set reference [dict get $words -reference_pin]
            lappend lines "set $name \[list -clock $clock -reference_pin \[get_pins {[get_full_name $reference]}\]\]"
        } elseif {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
            error "handoff: cannot resolve '$line' in $file"
        } else {
            lappend lines $line
        }
    }
    return $lines
}

switch -- $step {
    views {
        # ------------------------------------------------------------------
        # Netlist, abstract and parasitics
        # ------------------------------------------------------------------
        read_libraries
        read_db $database
        read_constraints 1
        stage_hook handoff

        write_verilog $handoff_dir/$design_top.v
        write_abstract_lef $handoff_dir/$design_top.lef

        # The rules hold one process corner, so one file serves SS, TT and FF
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $spef_file
    }

    sdc {
        # ------------------------------------------------------------------
        # Mode constraints, resolved on the routed layout
        # ------------------------------------------------------------------
        set mode $::env(HANDOFF_MODE)
        set mode_sdc constraints/${design_top}_$mode.sdc

        set corner_names {slow typical fast}
        read_libraries
        read_db $database
        read_spef $spef_file
        set ::clock_tree_built 1
        read_sdc $mode_sdc

        set header [list \
            "# ============================================================================" \
            "# ${design_top}_$mode.sdc : $mode mode of the routed $design_top, resolved" \
            "# ============================================================================" \
            "# Resolved from $mode_sdc and the files it sources. Clocks must be" \
            "# propagated, since the port budgets count from register clock pins." \
            ""]
        set lines [resolved_sdc $mode_sdc]
        write_file_lines $handoff_dir/${design_top}_$mode.sdc [concat $header $lines]

        # The timing models are written without the port drivers, which would
        # otherwise be counted into every arc of the model
        if {$mode eq "func"} {
            set model_lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
            write_file_lines $work_dir/${design_top}_model.sdc $model_lines
        }
    }

    model {
        # ------------------------------------------------------------------
        # Timing model of one corner
        # ------------------------------------------------------------------
        # One corner a session: with several loaded, the fast model takes the
        # slow corner's clock-to-output
        set code $::env(HANDOFF_CORNER)
        set corner [lindex [dict filter $corner_code value $code] 0]
        if {$corner eq ""} {
            error "handoff: no corner $code in [dict values $corner_code]"
        }
        set corner_names [list $corner]
        read_libraries
        read_db $database
        read_sdc $work_dir/${design_top}_model.sdc
        set_propagated_clock [all_clocks]
        read_spef $spef_file

        set raw_model $work_dir/${design_top}_$code.lib
        write_timing_model -library_name ${design_top}_$code -cell_name $design_top $raw_model

        set header [list \
            "/* $design_top timing model at $code, on the func mode constraints" \
            "   (${design_top}_func.sdc of this hand-off, without set_driving_cell)," \
            "   propagated clocks and the parasitics of $design_top.spef. Arc delays" \
            "   leave out the on-chip derates, which the top applies to the block as" \
            "   to its own cells. Setup and hold values include them. */"]
        write_file_lines $handoff_dir/${design_top}_$code.lib [concat $header [read_file_lines $raw_model]]
    }

    default {
        error "handoff: unknown step $step"
    }
}

# ============================================================================
# handoff.tcl : release 1.0's hand-off views under 1.0 GHz constraints
# ============================================================================

source [file join [file dirname [info script]] .. config.tcl]
set release_script [file join [file dirname [info script]] .. handoff.tcl]

# ----------------------------------------------------------------------------
# Mode constraints of the speed grade
# ----------------------------------------------------------------------------
# Release 1.0's script reads constraints/sfu_<mode>.sdc by a fixed path and
# inlines a sourced file only when it lies beside the mode file. The speed
# grade's mode files stand beside its implementation SDC and source the
# common file one folder up. The sdc step therefore reads a copy of the mode
# file that sources a copy of the common file beside it, and a write trace
# on mode_sdc swaps the fixed path for the copy's as the script sets it.
set speed_step $::env(HANDOFF_STEP)
if {$speed_step eq "sdc"} {
    set speed_mode $::env(HANDOFF_MODE)
    set fixed_sdc  constraints/${design_top}_$speed_mode.sdc
    set speed_sdc  [file join [file dirname $sdc_file] ${design_top}_$speed_mode.sdc]
    set copy_dir   $::env(HANDOFF_WORK)/sdc_$speed_mode
    set copy_sdc   $copy_dir/${design_top}_$speed_mode.sdc

    set channel [open $speed_sdc]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set upward {^\s*source\s+\[file join \[file dirname \[info script\]\] \.\. (\S+)\]\s*$}
    set found [lsearch -all -regexp $lines $upward]
    if {[llength $found] != 1} {
        error "handoff: $speed_sdc does not source a file one folder up exactly once"
    }
    set index [lindex $found 0]
    regexp $upward [lindex $lines $index] -> common
    lset lines $index "source \[file join \[file dirname \[info script\]\] $common\]"

    file mkdir $copy_dir
    file copy -force [file join [file dirname $speed_sdc] .. $common] $copy_dir/$common
    set channel [open $copy_sdc w]
    puts $channel [join $lines \n]
    close $channel

    set copy_reads 0
    proc read_copy {args} {
        if {$::mode_sdc ne $::fixed_sdc} {
            error "handoff: release 1.0's script reads $::mode_sdc, not $::fixed_sdc"
        }
        set ::mode_sdc $::copy_sdc
        incr ::copy_reads
    }
    trace add variable ::mode_sdc write read_copy
}

source $release_script

# ----------------------------------------------------------------------------
# Mode file named in the resolved SDC
# ----------------------------------------------------------------------------
# The header names the copy, which gives way to the speed grade's own file
if {$speed_step eq "sdc"} {
    if {$copy_reads != 1} {
        error "handoff: release 1.0's script read no mode file through the copy"
    }
    set resolved $::env(HANDOFF_DIR)/${design_top}_$speed_mode.sdc
    set lines [read_file_lines $resolved]
    set header_end [lsearch -exact $lines ""]
    set header [lrange $lines 0 $header_end]
    if {[llength [lsearch -all -glob $header "* $copy_sdc *"]] != 1} {
        error "handoff: the header of $resolved does not name $copy_sdc"
    }
    set header [lmap line $header {string map [list " $copy_sdc " " $speed_sdc "] $line}]
    write_file_lines $resolved [concat $header [lrange $lines [expr {$header_end + 1}] end]]
}

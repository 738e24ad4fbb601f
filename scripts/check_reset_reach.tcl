# ============================================================================
# check_reset_reach.tcl : what the shader reset reaches between clock edges
# ============================================================================

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow config.tcl]

proc give_up {message} {
    puts "reset reach: cannot run: $message"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        give_up "$name is not set"
    }
    return $default
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set def_file    [setting NL_DEF]
set sdc         [setting NL_SDC constraints/repair/sfu_func.sdc]
set source      [setting RESET_SOURCE u_shader_reset.stage2*]
set hold_source [setting RESET_HOLD u_intake.reset_seen*]
foreach file [list $def_file $sdc] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}

if {[catch {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
    foreach lib [corner_libs slow] {
        read_liberty $lib
    }
    read_def $def_file
    source $sdc
} message]} {
    give_up "cannot load the layout: $message"
}

# ----------------------------------------------------------------------------
# Endpoints behind the reset synchronizer
# ----------------------------------------------------------------------------
# rst_n clears the synchronizer's second stage at once, so every endpoint
# that this register's output reaches sees the reset assert between clock
# edges. Registers that the reset clears may see it so, since they are
# cleared again at the next edge. The tables, their clock gates and the
# MBIST status, which the reset leaves as they are, must not.
set clock_pins [get_pins -quiet $source/CLK]
if {[llength $clock_pins] != 1} {
    give_up "$source matches [llength $clock_pins] register clock pins, not 1"
}

set kinds {
    table_pins   {*u_macro/ce_in *u_macro/we_in *u_macro/addr_in* *u_macro/wd_in*}
    table_gates  {*u_macro_gate.u_icg/ENA}
    mbist_status {u_mbist.done*/D u_mbist.aborted*/D u_mbist.ack_toggle*/D *fail_flag*/D}
}

set paths [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
    give_up "no timed path from [get_full_name $clock_pins]"
}

set found [dict create]
set others 0
foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set kind ""
    foreach {name patterns} $kinds {
        foreach pattern $patterns {
            if {[string match $pattern $pin]} {
                set kind $name
                break
            }
        }
        if {$kind ne ""} {
            break
        }
    }
    if {$kind eq ""} {
        incr others
    } else {
        dict lappend found $kind $pin
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "check reset reach: from [get_full_name $clock_pins], [llength $paths] endpoints, [file tail $def_file]"
set failed 0
foreach {name patterns} $kinds {
    set pins [expr {[dict exists $found $name] ? [dict get $found $name] : {}}]
    if {[llength $pins] == 0} {
        puts [format "%-14s PASS  none reached" $name]
    } else {
        set failed 1
        puts [format "%-14s FAIL  %d reached, such as %s" $name [llength $pins] [lindex [lsort $pins] 0]]
    }
}
puts [format "%-14s       %d reached, all cleared by the reset" others $others]

# ----------------------------------------------------------------------------
# Table writes held by the registered reset
# ----------------------------------------------------------------------------
# The queue's registers may take the reset at the first edge or miss it,
# as it asserts between edges. Every table's write enable must lie behind
# the intake's registered copy of the reset, which holds off a write in the
# cycle after that edge whatever the queue took.
set write_pins [get_pins -quiet *u_macro/we_in]
set hold_clock [get_pins -quiet $hold_source/CLK]
if {[llength $write_pins] == 0} {
    give_up "no table write enable found"
}
if {[llength $hold_clock] != 1} {
    set failed 1
    puts [format "%-14s FAIL  %s matches %d registers, not 1" write_hold $hold_source [llength $hold_clock]]
} else {
    set held 0
    foreach pin $write_pins {
        if {[llength [find_timing_paths -from $hold_clock -to $pin -path_delay max]] == 1} {
            incr held
        }
    }
    if {$held == [llength $write_pins]} {
        puts [format "%-14s PASS  %d of %d table write enables behind %s" write_hold $held [llength $write_pins] \
                  [get_full_name $hold_clock]]
    } else {
        set failed 1
        puts [format "%-14s FAIL  %d of %d table write enables behind %s" write_hold $held [llength $write_pins] \
                  [get_full_name $hold_clock]]
    }
}

if {$failed} {
    puts "reset reach: FAIL"
    exit 1
}
puts "reset reach: PASS"

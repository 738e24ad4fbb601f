# ============================================================================
# hooks.tcl : speed grade's settings at each stage
# ============================================================================

# The layout tool's own settings, then the speed grade's over release 1.0's
source tools/pnr_hooks.tcl
source [file join flow speed config.tcl]

# The chain tracer of scripts/scan.tcl follows at most eight repeaters from
# one chain element to the next. Hold repair at 1.0 GHz put nine buffers
# behind scan_in[14] on the first layout, so the speed grade's stages trace
# sixteen. Only the tracer's first call is widened, since the repeaters it
# passes call it again with one step less.
if {[info commands next_on_chain] ne "" && [info commands released_next_on_chain] eq ""} {
    rename next_on_chain released_next_on_chain
    proc next_on_chain {net port depth} {
        if {[lindex [info level -1] 0] eq "trace_scan_chains"} {
            set depth 16
        }
        tailcall released_next_on_chain $net $port $depth
    }
}

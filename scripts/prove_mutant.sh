#!/bin/sh
# ============================================================================
# prove_mutant.sh : sequential equivalence of one lane mutant with the RTL
# ============================================================================
# Usage: scripts/prove_mutant.sh tests/cases/NAME.patch
# Exit status 0: proved equal, 1: counterexample, 2: undecided or failed.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=${1:-}
proof_dir=${PROOF_DIR:-$root/build/proof}
prove_seconds=${PROOF_SECONDS:-300}
search_seconds=${PROOF_SEARCH_SECONDS:-600}
search_frames=${PROOF_FRAMES:-12}
export TMPDIR=/tmp

undecided() {
    echo "prove_mutant: $*" >&2
    echo "PROOF UNDECIDED"
    exit 2
}

# ----------------------------------------------------------------------------
# Patched copy of the one lane file
# ----------------------------------------------------------------------------
[ -n "$patch_file" ] || undecided "usage: prove_mutant.sh PATCH"
[ -r "$patch_file" ] || undecided "cannot read $patch_file"
for tool in yosys yosys-abc patch timeout; do
    command -v "$tool" > /dev/null 2>&1 || undecided "$tool not found"
done

target=$(sed -n 's|^+++ b/||p' "$patch_file" | cut -f 1)
count=$(printf '%s\n' "$target" | grep -c .)
[ "$count" -eq 1 ] || undecided "the patch must change exactly one file, it changes $count"
case $target in
    rtl/sfu_lane*.v|rtl/sfu_table.v|rtl/sfu_clock_gate.v) ;;
    *) undecided "$target is not a file of the lane" ;;
esac

name=$(basename "$patch_file" .patch)
work=$proof_dir/$name
rm -rf "$work"
mkdir -p "$work/rtl" || undecided "cannot make $work"
cp "$root/$target" "$work/rtl/" || undecided "cannot copy $target"
patch -s -p1 -d "$work" --no-backup-if-mismatch < "$patch_file" || undecided "the patch does not apply to $target"
cmp -s "$root/$target" "$work/$target" && undecided "the patch changes nothing"

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------
start=$(date +%s)
PROOF_RTL=$root/rtl PROOF_MUTANT=$work/$target PROOF_WORK=$work \
    timeout 600 yosys -c "$root/scripts/prove_mutant.tcl" > "$work/miter.log" 2>&1 ||
    undecided "the miter was not built, see $work/miter.log"
for file in miter.aig miter.map miter_zero.aig miter_zero.map; do
    [ -s "$work/$file" ] || undecided "the miter step left no $file"
done

# Control inputs and operand of the last ten cycles of a counterexample,
# one line a cycle. The whole trace stays in counterexample.txt.
show_trace() {
    awk '
        FNR == NR {
            if ($1 == "input") {
                name[$2] = $4
                place[$2] = $3
            }
            next
        }
        /^pi[0-9]+@[0-9]+=[01]$/ {
            split(substr($0, 3), field, /[@=]/)
            index_bit = field[1] + 0
            cycle = field[2] + 0
            signal = name[index_bit]
            sub(/^in_/, "", signal)
            if (field[3] == 1)
                value[cycle, signal] += 2 ^ place[index_bit]
            if (cycle > last)
                last = cycle
        }
        END {
            count = split("rst scan_en in_valid in_func in_operand mode_write mode_index mode_data cfg_write_a cfg_write_b cfg_addr mbist_active", shown, " ")
            first = last > 9 ? last - 9 : 0
            for (cycle = first; cycle <= last; cycle++) {
                line = sprintf("cycle %3d:", cycle)
                for (item = 1; item <= count; item++)
                    line = line sprintf(" %s=%x", shown[item], value[cycle, shown[item]])
                print line
            }
        }
    ' "$1" "$2"
}

counterexample() {
    seconds=$(( $(date +%s) - start ))
    echo "prove_mutant: $name differs from the RTL, $1 (${seconds} s)"
    show_trace "$2" "$work/counterexample.txt"
    echo "PROOF FAILED"
    exit 1
}

# ----------------------------------------------------------------------------
# Proof, then bounded searches for a counterexample
# ----------------------------------------------------------------------------
# dprove merges the equal logic of the two lanes, proves the rest by
# induction and simulates at random. It stops undecided at its time limit
# and leaves what it could not solve in the current folder.
cd "$work" || undecided "cannot enter $work"
timeout $((prove_seconds + 120)) yosys-abc -c "read_aiger $work/miter.aig; strash; dprove -T $prove_seconds; write_cex -n $work/counterexample.txt" > "$work/dprove.log" 2>&1
if grep -q "^Networks are equivalent" "$work/dprove.log"; then
    seconds=$(( $(date +%s) - start ))
    echo "prove_mutant: $name is equal to the RTL from a start of zeros, in every cycle, at every output and table pin (${seconds} s)"
    echo "PROOF PASSED"
    exit 0
fi
if grep -q "NOT EQUIVALENT" "$work/dprove.log" && [ -s "$work/counterexample.txt" ]; then
    counterexample "$(grep -m 1 'was asserted in frame' "$work/dprove.log")" "$work/miter.map"
fi

# Both tables reading zeros, which is one value of the free read data
timeout $((search_seconds + 120)) yosys-abc -c "read_aiger $work/miter_zero.aig; strash; bmc3 -F $search_frames -T $search_seconds; write_cex -n $work/counterexample.txt" > "$work/search_zero.log" 2>&1
if grep -q "was asserted in frame" "$work/search_zero.log" && [ -s "$work/counterexample.txt" ]; then
    counterexample "tables reading zeros, $(grep -m 1 'was asserted in frame' "$work/search_zero.log")" "$work/miter_zero.map"
fi

timeout $((search_seconds + 120)) yosys-abc -c "read_aiger $work/miter.aig; strash; bmc3 -F $search_frames -T $search_seconds; write_cex -n $work/counterexample.txt" > "$work/search.log" 2>&1
if grep -q "was asserted in frame" "$work/search.log" && [ -s "$work/counterexample.txt" ]; then
    counterexample "$(grep -m 1 'was asserted in frame' "$work/search.log")" "$work/miter.map"
fi

undecided "no proof and no counterexample within $search_frames cycles, see $work"

#!/bin/bash
# ------------------------------------------------------------------------------
# make_views.sh    Run-time SRAM views for the flow and sign-off
# ------------------------------------------------------------------------------
# For each macro it writes, in the output folder:
#   NAME_TT_1p8V_25C.lib          the flow's Liberty
#   NAME_TT_1p8V_25C.signoff.lib  sign-off's Liberty
#   NAME.lef                      the LEF of both
#
# Both Liberty copies give every input pin or bus that has no max_transition
# of its own a limit of 0.5 ns (specification, section 14.3). The view's
# default_max_transition is 0.5 ns, but a timer applies a library's default
# limit to output pins only, so without this the SRAM's csb0, web0, din0,
# clk0, csb1 and clk1 would be held to the design-wide limit of the SDC.
# The flow's copy also drops the 0.04 ns limit of the addr and wmask buses,
# which no cell meets and which stops repair_design at the slow corner; the
# SDC's transition limit holds them, and sign-off's copy keeps the view's
# limit on them, for its list of macro pins to hold to the SDC's.
set -euo pipefail

kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros
out=${1:-build/views}
macros="sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8"
input_limit=0.5

# Brace depth after a line, from the depth before it: library 0, cell 1,
# pin or bus group 2
depth_function='
    function depth_after(line,   opened, closed, s) {
        s = line; opened = gsub(/\{/, "", s)
        s = line; closed = gsub(/\}/, "", s)
        return depth + opened - closed
    }
'

mkdir -p "$out"

# Liberty copy; $1 source, $2 target, $3 1 to drop the addr and wmask limits
write_lib() {
    awk -v drop="$3" -v limit="$input_limit" "$depth_function"'
        function group_start(line) {
            if (depth != 2 || line !~ /^[ \t]*(pin|bus)[ \t]*\(/) return ""
            sub(/^[ \t]*(pin|bus)[ \t]*\(/, "", line); sub(/\).*/, "", line)
            return line
        }
        # First pass: the top-level pin and bus groups with a limit of their own
        FNR == NR {
            name = group_start($0); if (name != "") group = name
            if (depth >= 3 && group != "" && $0 ~ /^[ \t]*max_transition[ \t]*:/) own[group] = 1
            depth = depth_after($0); if (depth <= 2) group = ""
            next
        }
        FNR == 1 { depth = 0; group = "" }
        {
            name = group_start($0); if (name != "") group = name
            inside = (depth == 3 && group != "")
            depth = depth_after($0)
        }
        drop && inside && group ~ /^(addr|wmask)[0-9]*$/ && /^[ \t]*max_transition[ \t]*:/ {
            removed++; if (depth <= 2) group = ""; next
        }
        { print }
        inside && !(group in own) && /^[ \t]*direction[ \t]*:[ \t]*input[ \t]*;/ {
            print "        max_transition : " limit " ;"; added++
        }
        depth <= 2 { group = "" }
        END {
            if (added == 0) { print "make_views: no input pin got a limit" > "/dev/stderr"; exit 1 }
            if (drop && removed == 0) { print "make_views: no addr or wmask limit dropped" > "/dev/stderr"; exit 1 }
        }
    ' "$1" "$1" > "$2.tmp"
    mv "$2.tmp" "$2"
}

# Every input group of a Liberty copy has exactly one max_transition, of
# $2 ns, except the addr and wmask groups, which have $3 (none: no limit)
check_lib() {
    awk -v limit="$2" -v bus_limit="$3" "$depth_function"'
        depth == 2 && /^[ \t]*(pin|bus)[ \t]*\(/ {
            group = $0; sub(/^[ \t]*(pin|bus)[ \t]*\(/, "", group); sub(/\).*/, "", group)
            input[group] = 0; count[group] = 0; value[group] = ""
        }
        depth == 3 && group != "" && /^[ \t]*direction[ \t]*:[ \t]*input/ { input[group] = 1 }
        depth == 3 && group != "" && /^[ \t]*max_transition[ \t]*:/ {
            v = $0; sub(/^[^:]*:[ \t]*/, "", v); sub(/[ \t]*;.*/, "", v)
            count[group]++; value[group] = v
        }
        { depth = depth_after($0); if (depth <= 2) group = "" }
        END {
            for (g in input) {
                if (!input[g]) continue
                inputs++
                want = (g ~ /^(addr|wmask)[0-9]*$/) ? bus_limit : limit
                if (want == "none") {
                    if (count[g] != 0) { printf "make_views: %s keeps a limit\n", g > "/dev/stderr"; bad++ }
                } else if (count[g] != 1 || value[g] + 0 != want + 0) {
                    printf "make_views: %s has %d limits (%s), wanted %s\n", g, count[g], value[g], want > "/dev/stderr"; bad++
                }
            }
            if (inputs == 0) { print "make_views: no input group found" > "/dev/stderr"; exit 1 }
            exit bad > 0
        }
    ' "$1"
}

for macro in $macros; do
    kit_lib=$kit/lib/${macro}_TT_1p8V_25C.lib

    write_lib "$kit_lib" "$out/${macro}_TT_1p8V_25C.lib" 1
    check_lib "$out/${macro}_TT_1p8V_25C.lib" "$input_limit" none

    write_lib "$kit_lib" "$out/${macro}_TT_1p8V_25C.signoff.lib" 0
    check_lib "$out/${macro}_TT_1p8V_25C.signoff.lib" "$input_limit" 0.04

    # LEF: a gate area on every input pin
    # The kit's LEF has no antenna values, so the router can leave long
    # unprotected wires on these pins without check_antennas seeing them.
    awk '
        { print }
        /^[ \t]*DIRECTION[ \t]+INPUT[ \t]*;/ { print "      ANTENNAGATEAREA 0.06 ;"; added++ }
        END { if (added == 0) exit 1 }
    ' "$kit/lef/$macro.lef" > "$out/$macro.lef.tmp"
    mv "$out/$macro.lef.tmp" "$out/$macro.lef"
done

echo "make_views: views written to $out"

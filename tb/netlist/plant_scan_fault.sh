#!/bin/bash
# Copy of a placed netlist with one scan chain damaged
# usage: plant_scan_fault.sh swap|break NETLIST PORT DEPTH OUT
set -euo pipefail

mode=$1
netlist=$2
port=$3
depth=$4
out=$5

# SI pins of flops DEPTH and DEPTH + 5, following the chain from scan_in[PORT] through each QN and any
# buffers or inverters. Net names must be plain, as they are in the bank netlist.
read -r first_line first_net second_line second_net < <(
    awk -v start="scan_in[$port]" -v depth="$depth" '
        /^ [A-Za-z0-9_]+ +[^ ]+ +\(/ { cell = $1; si = ""; qn = ""; a = ""; y = ""; si_line = 0 }
        match($0, /\.SI\([^)]*\)/) { si = substr($0, RSTART + 4, RLENGTH - 5); si_line = NR }
        match($0, /\.QN\([^)]*\)/) { qn = substr($0, RSTART + 4, RLENGTH - 5) }
        match($0, /\.A\([^)]*\)/) { a = substr($0, RSTART + 3, RLENGTH - 4) }
        match($0, /\.Y\([^)]*\)/) { y = substr($0, RSTART + 3, RLENGTH - 4) }
        /\);$/ {
            if (si != "") { feeds[si] = qn; line_of[si] = si_line }
            if (cell ~ /^(BUF|INV|HB)/ && a != "") { through[a] = y }
            si = ""; a = ""
        }
        END {
            net = start
            for (flop = 1; flop <= depth + 5; flop++) {
                for (hops = 0; !(net in feeds) && (net in through) && hops < 20; hops++)
                    net = through[net]
                if (!(net in feeds)) exit 1
                if (flop == depth) { first = net }
                if (flop == depth + 5) { print line_of[first], first, line_of[net], net; exit 0 }
                net = feeds[net]
            }
        }' "$netlist") || true

if [ -z "${second_line:-}" ]; then
    echo "chain at scan_in[$port] not followed to flop $((depth + 5))" >&2
    exit 1
fi

quoted_first=$(printf '%s' "$first_net" | sed 's/[][\.*^$]/\\&/g')
quoted_second=$(printf '%s' "$second_net" | sed 's/[][\.*^$]/\\&/g')

case $mode in
    # a five-flop loop and a chain five flops shorter
    swap)
        sed -e "${first_line}s/\.SI(${quoted_first})/.SI(${second_net})/" \
            -e "${second_line}s/\.SI(${quoted_second})/.SI(${first_net})/" "$netlist" > "$out"
        ;;
    break)
        sed -e "${first_line}s/\.SI(${quoted_first})/.SI(1'b0)/" "$netlist" > "$out"
        ;;
    *)
        echo "unknown fault $mode" >&2
        exit 1
        ;;
esac

if cmp -s "$netlist" "$out"; then
    echo "no change made to $netlist" >&2
    exit 1
fi
if [ "$mode" = swap ]; then
    echo "SI of flops $depth and $((depth + 5)) of the chain at scan_in[$port] swapped (lines $first_line and $second_line)"
else
    echo "SI of flop $depth of the chain at scan_in[$port] tied low (line $first_line)"
fi

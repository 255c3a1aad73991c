#!/bin/sh
# Arguments: HANDOFF_DIR, the sources, --, the views.
set -u
handoff_dir=$1
shift

sources=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
	sources="$sources $1"
	shift
done
shift

# No manifest unless every source and view is there and not empty
missing=0
for file in $sources "$@"; do
	if [ ! -s "$file" ]; then
		echo "handoff: missing or empty: $file" >&2
		missing=1
	fi
done
[ $missing -eq 0 ] || exit 1

commit=$(git -C "$PROJECT_ROOT" rev-parse HEAD) || exit 1
if [ -n "$(git -C "$PROJECT_ROOT" status --porcelain)" ]; then
	commit="$commit with local changes"
fi

manifest=$handoff_dir/MANIFEST.txt
{
	echo "Pingo-IME hand-off views, written by flow/handoff/manifest.sh (make handoff)"
	echo
	echo "commit: $commit"
	echo
	echo "source databases and views:"
	for file in $sources; do
		echo "  $file"
	done
	echo
	echo "notes:"
	echo "  GDS: the flow's 6_final.gds, copied."
	echo "  LEF: write_abstract_lef -bloat_occupied_layers from 6_final.odb."
	for level in ime_lane ime_top; do
		count=$(awk '/^HANDOFF removed/ {total += $4} END {print total + 0}' "$handoff_dir/$level/netlist.log")
		masters=$(awk '/^HANDOFF removed/ {print $3}' "$handoff_dir/$level/netlist.log" | sort | tr '\n' ' ')
		echo "  $level.v: write_verilog from 6_final.odb, with the $count physical-only cells left out"
		echo "    (no signal pins: taps, fill and decaps), of the masters ${masters:-none}"
	done
	echo "  Liberty: write_timing_model, one openroad session a corner, only that corner's cell libraries loaded,"
	echo "    inputs without a driving cell, clock source latency 0. The lane's from the flow constraints"
	echo "    (functional and scan clocks together) with the tap buffer's edge on clk_core (18, 13, 11 ps)."
	echo "    The top's from the func constraints with ideal input edges. The top reads the lanes through"
	echo "    their views of the same corner and the banks (fakeregfile_128x64) through their typical-only"
	echo "    Liberty, so every top arc through a bank is an estimate, at every corner."
	for level in ime_lane ime_top; do
		distinct=$(for file in "$handoff_dir/$level/${level}"_*.spef; do
			grep -v '^\*DATE' "$file" | sha256sum
		done | sort -u | wc -l)
		if [ "$distinct" -eq 1 ]; then
			echo "  $level SPEF: extract_parasitics with rcx_patterns.rules, one session a corner. The kit has one set of"
			echo "    RC rules, and the three corners' files are identical apart from their *DATE line."
		else
			echo "  $level SPEF: extract_parasitics with rcx_patterns.rules, one session a corner; $distinct different files for three corners."
		fi
		for corner in slow typical fast; do
			unread=$(grep -c 'STA-16[45][0-9]' "$handoff_dir/$level/model_$corner.log")
			if [ "$unread" -gt 0 ]; then
				names=$(sed -n 's/.*STA-16[45][0-9].* \(net\|instance\) \([^ ]*\) not found.*/\2/p' "$handoff_dir/$level/model_$corner.log" | sed 's/:.*//' | sort -u | tr '\n' ' ')
				echo "  $level $corner Liberty: the SPEF read back with $unread warnings on names not found ($names); those connections were timed without parasitics."
			fi
		done
	done
	echo "  SDC: written by write_sdc after reading the project's constraints of the mode (func, shift),"
	echo "    at the slow corner on its extracted SPEF, so the port budgets name the reference registers"
	echo "    chosen on the routed tree."
	echo
	echo "views (bytes, sha256, path under $handoff_dir):"
	for file in "$@"; do
		size=$(stat -c %s "$file")
		sum=$(sha256sum "$file" | cut -d ' ' -f 1)
		printf '  %12s  %s  %s\n' "$size" "$sum" "${file#$handoff_dir/}"
	done
} > "$manifest.tmp" || exit 1
mv "$manifest.tmp" "$manifest"

#!/bin/sh
# Usage: eco/rounds.sh BUILD MAX_ROUNDS
# Each round's input is extracted in a session of its own, because
# extraction inside the repair session drops the router's patches.
set -e
build=$1
rounds=$2
input=$build/start.odb
round=1
mkdir -p "$build/logs" "$build/reports"
while :; do
    work=$build/round$round
    rm -rf "$work"
    mkdir -p "$work"
    IN_DB=$input SPEF_DIR=$work $OPENROAD eco/extract014.tcl > "$build/logs/round${round}_extract.log" 2>&1 ||
        { echo "round $round: extraction failed, see $build/logs/round${round}_extract.log"; exit 1; }
    IN_DB=$input IN_SPEF=$work/parasitics OUT_DB=$work.odb OUT_LOG=$build/reports/round$round.txt ROUND=$round \
        $OPENROAD eco/setup_repair.tcl > "$build/logs/round${round}_repair.log" 2>&1 ||
        { echo "round $round: repair failed, see $build/logs/round${round}_repair.log"; exit 1; }
    head -1 "$build/reports/round$round.txt"
    if grep -q "^round $round: clean" "$build/reports/round$round.txt"; then
        rm -f "$work.odb"
        cp "$input" "$build/repaired.odb"
        rm -rf "$build/repaired"
        mv "$work" "$build/repaired"
        exit 0
    fi
    grep "^round $round: .* cells changed" "$build/reports/round$round.txt"
    if grep -q "no change could be made" "$build/reports/round$round.txt"; then
        echo "round $round: setup is still missed and no change could be made"
        exit 1
    fi
    if [ "$round" -ge "$rounds" ]; then
        echo "setup is still missed after $rounds rounds"
        exit 1
    fi
    input=$work.odb
    round=$((round + 1))
done

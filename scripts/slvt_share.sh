#!/bin/sh
# SLVT share of the cells in a netlist or DEF
# Usage: slvt_share.sh FILE MAX_PCT
set -e
file=$1
limit=$2
if [ ! -s "$file" ]; then
  echo "slvt_share: FAIL, no file $file"
  exit 1
fi
counts=$(grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM) ' "$file" | sed -E 's/.*_ASAP7_75t_([A-Z]+) /\1/' | sort | uniq -c)
if [ -z "$counts" ]; then
  counts=$(grep -oE ' [A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM) ' "$file" | sed -E 's/.*_ASAP7_75t_([A-Z]+) /\1/' | sort | uniq -c)
fi
echo "$counts" | awk -v limit="$limit" -v file="$file" '
  { count[$2] = $1; total += $1 }
  END {
    if (total == 0) { print "slvt_share: FAIL, no kit cells found in " file; exit 1 }
    share = 100.0 * count["SL"] / total
    printf "slvt_share: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%), limit %s%%\n", total, count["L"], count["R"], count["SL"], share, limit
    if (share > limit) { print "slvt_share: FAIL"; exit 1 }
    print "slvt_share: PASS"
  }'

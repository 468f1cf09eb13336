#!/usr/bin/env bash
# the kit's antenna deck with every gate counted unless a diode joins it on the same layer
# stack, since the stock deck passes a gate whose driver only a higher metal joins
# usage: antenna_strict.sh GDS TOP FOLDER
set -euo pipefail
gds=$1
top=$2
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || { echo "antenna: no layout $gds"; exit 1; }

# KLayout resolves a relative report path from the layout's folder, so both are made absolute
mkdir -p "$3"
out=$(cd "$3" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for pattern in 'area(d) > 0.16 ? 0 :' '"d" => diode' "script_dir = '$decks'"; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "antenna: the kit's deck no longer takes the edit ($pattern)"; exit 1; }
done
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1 \
  || { tail -20 "$out/antenna.log"; exit 1; }
python3 "$(dirname "$0")/count_markers.py" "$out/antenna.lyrdb"

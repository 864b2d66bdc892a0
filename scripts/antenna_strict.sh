#!/bin/bash
# Strict antenna check of a GDS
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR
#
# The kit's antenna deck decides whether a gate has a protection diode from
# the net's full connectivity, so a driver or diode that only a higher metal
# joins protects the lower layers too. Here the deck is rewritten at run time
# (into OUTDIR, from the kit's copy) so that on each layer a gate counts as
# protected only by the diffusion that the metal up to that layer joins to it,
# and every gate is held to the limit without a diode (Ant.b, 200). The
# rewrite fails if any of its three edits finds nothing to change in the
# kit's deck. scripts/antenna_report.py then reads the report.
set -u
gds=$1
top=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$deck_dir/antenna.drc
mkdir -p "$out"
# klayout reads relative paths from the layout's folder
out=$(cd "$out" && pwd)
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/antenna_drc.log" "$out/antenna.txt"
for file in "$gds" "$kit_deck"; do
  test -f "$file" || { echo "FAIL $file is missing"; exit 1; }
done
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
command -v klayout > /dev/null || { echo "FAIL klayout is not on PATH"; exit 1; }

# Each edit must match exactly once in the kit's deck
count() { grep -c -F -- "$1" "$2"; }
for text in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})'; do
  found=$(count "$text" "$kit_deck")
  if [ "$found" != 1 ]; then
    echo "FAIL the kit's antenna deck holds '$text' $found times, not once"
    exit 1
  fi
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$kit_deck" > "$out/strict.drc"
for text in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  found=$(count "$text" "$out/strict.drc")
  if [ "$found" != 1 ]; then
    echo "FAIL the strict deck holds '$text' $found times, not once"
    exit 1
  fi
done

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd log="$out/antenna_drc.log" > "$out/klayout.log" 2>&1
status=$?
echo "klayout exit $status after $(( $(date +%s) - start )) s"
# klayout ends with 0 even where the deck stopped, so its log is read too
if [ $status -ne 0 ] || grep -q '^ERROR' "$out/klayout.log"; then
  tail -20 "$out/klayout.log"
  echo "FAIL the strict antenna deck stopped"
  exit 1
fi
python3 "$here/antenna_report.py" "$out/antenna.lyrdb" "$out/klayout.log" | tee "$out/antenna.txt"
exit "${PIPESTATUS[0]}"

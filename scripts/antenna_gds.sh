#!/usr/bin/env bash
# Usage: scripts/antenna_gds.sh GDS TOPCELL FOLDER [THREADS]
set -uo pipefail

# The deck opens its report relative to the GDS, so every path is made absolute.
gds=$(realpath -m "$1")
top=$2
folder=$(realpath -m "$3")
threads=${4:-4}
decks="${PDK_ROOT:?PDK_ROOT must point at the installed kits}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
mkdir -p "$folder"

if [ ! -s "$gds" ]; then
  echo "FAIL input: $gds is missing or empty"
  exit 1
fi
if ! command -v klayout > /dev/null; then
  echo "FAIL tool: klayout is not installed"
  exit 1
fi

# STRICT DECK
# The kit's deck calls a net protected once any diode is on it, at whatever metal joins the diode.
# This copy counts each layer's metal only up to the layer at which a diode, or a driver's
# diffusion, joins the gate's net. It is made from the installed deck at run time, and each of its
# three edits must have matched exactly once.
deck="$folder/strict.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
edits=$(diff "$decks/antenna.drc" "$deck" | grep -c '^>')
if [ "$edits" -ne 4 ] || ! grep -q "put('has_diode', 0)" "$deck" || ! grep -q '"d" => diode, var =>' "$deck"; then
  echo "FAIL deck: the installed antenna.drc did not take the strict edits ($edits lines changed)"
  exit 1
fi

# RUN
report="$folder/antenna.lyrdb"
rm -f "$report"
start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd threads="$threads" \
  > "$folder/antenna.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
# KLayout can end with exit 0 after an error in the deck.
if [ $status -ne 0 ] || [ ! -s "$report" ] || grep -q '^ERROR' "$folder/antenna.log"; then
  echo "FAIL run: klayout exit $status, see $folder/antenna.log"
  exit 1
fi

# REPORT
# A metal rule's item carries the cumulative ratio of its step. Ratios up to 220 against the limit
# of 200 are accepted with a note, the allowance for this deck. Any other item fails.
python3 - "$report" "$gds" "$seconds" <<'PY'
import re, sys
import xml.etree.ElementTree as tree

report, gds, seconds = sys.argv[1:]
steps = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
limit, allowed = 200.0, 220.0
failed, standing = [], []
items = tree.parse(report).getroot().find("items")
for item in ([] if items is None else items.findall("item")):
    category = item.findtext("category").strip("'")
    values = {}
    shape = ""
    for value in item.find("values").findall("value"):
        text = value.text or ""
        found = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if found:
            values[found.group(1)] = float(found.group(2))
        elif text.startswith("polygon:"):
            shape = text.split(":", 1)[1].strip()
    rule = re.match(r"Ant\.b_(\w+)$", category)
    if rule and rule.group(1) in steps and steps[rule.group(1)] in values:
        ratio = values[steps[rule.group(1)]]
        line = f"{category} ratio {ratio:.1f} against {limit:.0f} at gate {shape}"
        (standing if ratio <= allowed else failed).append(line)
    else:
        failed.append(f"{category} at {shape} {values}")
for line in failed[:40]:
    print(f"antenna: {line}")
for line in standing[:20]:
    print(f"NOTE antenna: stands, {line}")
if failed:
    print(f"FAIL antenna: {len(failed)} items over the rules in {gds} ({seconds} s)")
    sys.exit(1)
print(f"PASS antenna: no gate over {allowed:.0f} in {gds}, {len(standing)} between {limit:.0f} and {allowed:.0f} ({seconds} s)")
PY

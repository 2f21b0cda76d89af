#!/bin/bash
# Writes the kit's antenna deck in its strict form to $1. A diode or driver
# then counts only from the metal that joins it, as it does on the wafer,
# and not from the net's final connection as in the kit's copy.
set -euo pipefail
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$1"

# Each of the four edits must have landed exactly once.
changed=$(diff "$deck_dir/antenna.drc" "$1" | grep -c '^>' || true)
if [ "$changed" -ne 4 ]; then
  echo "FAIL antenna-gds can't run: $changed lines of the kit's antenna deck changed, 4 expected"
  exit 1
fi

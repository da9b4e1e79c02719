#!/usr/bin/env bash
# writes a run-time copy of the kit's antenna deck in which a driver or diode protects a gate only from
# the layer at which it joins the gate's net: the kit's deck counts a diffusion that only a higher metal
# joins as protecting every layer. Usage: antenna_deck.sh OUTPUT.drc
set -euo pipefail
decks="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$1"
# each of the four edits must have taken, or the copy is the kit's deck or broken
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$edit" "$1"; then
    echo "antenna_deck.sh: the kit's antenna deck did not take the edit: $edit" >&2
    rm -f "$1"
    exit 1
  fi
done

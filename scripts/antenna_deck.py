#!/usr/bin/env python3
"""Write the strict form of the kit's antenna deck"""

# The kit's antenna.drc counts a diode, or a driver's diffusion, for every
# layer of a net once any metal of the net joins it to the gate, so a gate
# reached by a long Metal4 wire passes when a diode joins it on Metal5 only.
# The strict form counts each layer's metal only while no diffusion is
# joined to the gate by that layer and the ones below it, and holds every
# gate to the ratio without a diode (Ant.b, Ant.d). The three edits are
# those of the kit deck's own lines; each must apply exactly once, or the
# kit deck has changed and this script stops. Two more edits add a report
# of the gates at half a limit or more (Near.b, Near.d), which breaks no
# rule and shows how close the layout comes.
# Usage: antenna_deck.py KIT_DECK OUT

import os
import re
import sys

EDITS = (
    # The diode flag: no gate counts as protected for all its layers
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # Each layer's net takes the diffusion in with the gate
    (r"\{ var =>", '{ "d" => diode, var =>'),
    # A layer adds nothing once the diffusion is joined
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
    # A report of the gates at half the limit or more, which breaks no rule
    (r"^  ant_b\.forget$", "  ant_b.forget\n"
     "  near_b = ar_all_layers.selected_if(\"(value('#{ratio}') >= #{ant_b_ratio / 2})\")\n"
     "  near_b.output(\"Near.b_#{met_name}\", \"Cumulative #{met_name} ratio at half the limit or more\")\n"
     "  near_b.forget"),
    (r"^  ant_d\.forget$", "  ant_d.forget\n"
     "  near_d = ar_all_layers.selected_if(\"(value('#{ratio}') >= #{ant_d_ratio / 2})\")\n"
     "  near_d.output(\"Near.d_#{via_name}\", \"Cumulative #{via_name} ratio at half the limit or more\")\n"
     "  near_d.forget"),
)


def main():
    kit_deck, out = sys.argv[1], sys.argv[2]
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match, r=replacement: r, text, flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"antenna-deck: '{pattern}' matched {count} times in {kit_deck}, not once")
    # The deck finds its rule values beside itself
    kit_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"^( *)script_dir = .*$", lambda match: f"{match.group(1)}script_dir = '{kit_dir}'",
                          text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"antenna-deck: the script_dir line matched {count} times in {kit_deck}, not once")
    with open(out, "w") as handle:
        handle.write(text)
    print(f"antenna-deck: wrote {out} from {kit_deck}")


if __name__ == "__main__":
    main()

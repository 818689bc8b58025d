#!/usr/bin/env python3
"""Drop one pin of a black box from an equivalence reference."""

import re
import sys


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: drop_box_pin.py MODULE PIN REF BOXES OUT_REF OUT_BOXES")
    module, pin, ref_path, boxes_path, out_ref, out_boxes = sys.argv[1:]

    # Take the pin off every instance of the box
    with open(ref_path) as handle:
        ref = handle.read()
    instance = re.compile(r"^  %s (\w+) \((.*?)^  \);" % re.escape(module), re.M | re.S)
    connection = re.compile(r",?\n\s*\.%s\([^()]*\)" % re.escape(pin))
    count = 0

    def strip(match):
        nonlocal count
        body, found = connection.subn("", match.group(0))
        if found != 1:
            sys.exit("drop_box_pin: %s of %s has %d connections of %s" % (match.group(1), module, found, pin))
        count += 1
        return body

    ref = instance.sub(strip, ref)
    if count == 0:
        sys.exit("drop_box_pin: no instance of %s in %s" % (module, ref_path))

    # Take the pin off the box declaration
    with open(boxes_path) as handle:
        boxes = handle.read()
    header = re.compile(r"(module %s\()([^)]*)\)" % re.escape(module))
    match = header.search(boxes)
    if not match:
        sys.exit("drop_box_pin: no module %s in %s" % (module, boxes_path))
    ports = [port.strip() for port in match.group(2).split(",")]
    if pin not in ports:
        sys.exit("drop_box_pin: %s has no port %s" % (module, pin))
    ports.remove(pin)
    boxes = boxes[:match.start(2)] + ", ".join(ports) + boxes[match.end(2):]
    boxes, found = re.subn(r"^\s*input\s+(\[[^]]*\]\s*)?%s;\n" % re.escape(pin), "", boxes, flags=re.M)
    if found != 1:
        sys.exit("drop_box_pin: %d declarations of %s in %s" % (found, pin, boxes_path))

    with open(out_ref, "w") as handle:
        handle.write(ref)
    with open(out_boxes, "w") as handle:
        handle.write(boxes)
    print("equiv: %s.%s dropped from %d instances" % (module, pin, count))


if __name__ == "__main__":
    main()

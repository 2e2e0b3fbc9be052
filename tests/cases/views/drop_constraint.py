import re
import sys


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: drop_constraint.py MODEL_LIB OUT_LIB PIN RELATED_PIN TIMING_TYPE GROUP")
    source, target, pin_name, related, timing_type, group = sys.argv[1:]
    with open(source) as handle:
        lines = handle.read().split("\n")

    # Each timing group of the pin is held until it closes, then kept whole or without GROUP
    output = []
    held = None
    pin = None
    depth = 0
    dropped = 0
    for line in lines:
        opened = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$", line)
        closed = re.match(r"\s*\}\s*$", line)
        if opened:
            depth += 1
            if depth == 3 and opened.group(1) == "pin":
                pin = opened.group(2)
            elif depth == 4 and pin == pin_name and opened.group(1) == "timing":
                held = []
        if held is None:
            output.append(line)
        else:
            held.append(line)
        if closed:
            if depth == 4 and held is not None:
                text = "\n".join(held)
                if re.search(rf'related_pin\s*:\s*"{re.escape(related)}"\s*;', text) and \
                        re.search(rf"timing_type\s*:\s*{re.escape(timing_type)}\s*;", text):
                    kept = []
                    inner = 0
                    skipping = False
                    for item in held:
                        if re.match(rf"\s*{re.escape(group)}\s*\(", item) and item.rstrip().endswith("{"):
                            skipping = True
                            dropped += 1
                        if skipping:
                            inner += item.count("{") - item.count("}")
                            if inner == 0:
                                skipping = False
                            continue
                        kept.append(item)
                    held = kept
                output.extend(held)
                held = None
            if depth == 3:
                pin = None
            depth -= 1
    if dropped != 1:
        sys.exit(f"{source}: {dropped} {group} groups in the {timing_type} arc of {pin_name} from {related}, not 1")
    with open(target, "w") as handle:
        handle.write("\n".join(output))


main()

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: clock_pin_limits.py MODEL_LIB OUT_LIB PIN=VALUE...")
    changes = dict(item.split("=", 1) for item in sys.argv[3:])
    with open(sys.argv[1]) as handle:
        lines = handle.read().split("\n")
    output = []
    pin = None
    depth = 0
    done = set()
    for line in lines:
        opened = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$", line)
        if opened:
            depth += 1
            if depth == 3 and opened.group(1) == "pin":
                pin = opened.group(2)
        elif re.match(r"\s*\}\s*$", line):
            if depth == 3:
                pin = None
            depth -= 1
        elif depth == 3 and pin in changes and re.match(r"\s*max_transition\s*:", line):
            done.add(pin)
            if changes[pin] == "none":
                continue
            line = re.sub(r":\s*[^;]*;", f": {changes[pin]};", line)
        output.append(line)
    missing = sorted(set(changes) - done)
    if missing:
        sys.exit(f"{sys.argv[1]}: no max_transition in the pin groups of {', '.join(missing)}")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(output))


main()

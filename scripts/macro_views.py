import re
import sys


# The SRAM Liberty sets 0.04 ns on the address and mask buses, which no kit cell meets; the copy drops it.
def liberty(source, target):
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    if count == 0:
        sys.exit(f"{source}: no 0.04 ns max_transition found")
    with open(target, "w") as handle:
        handle.write(text)


# The SRAM LEF has no antenna figures; each input pin gets a gate area so that antenna repair sees its net.
def lef(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    output = []
    in_input_pin = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            in_input_pin = False
        if words[:2] == ["DIRECTION", "INPUT"]:
            in_input_pin = True
        if in_input_pin and words[:1] == ["PORT"]:
            indent = line[: len(line) - len(line.lstrip())]
            output.append(f"{indent}ANTENNAGATEAREA 0.06 ;\n")
            in_input_pin = False
        output.append(line)
    with open(target, "w") as handle:
        handle.writelines(output)


kind, source, target = sys.argv[1:4]
{"lib": liberty, "lef": lef}[kind](source, target)

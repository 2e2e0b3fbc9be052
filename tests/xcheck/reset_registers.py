"""Lists the registers that the RTL resets and writes the four-state check's test of them.

Usage: reset_registers.py OUT.svh DESIGN.json [DESIGN.json ...]

Each DESIGN.json is the flat design as Yosys writes it after proc. A register with a reset is a
flip-flop with an asynchronous load of a constant. The set checked is the union over the designs,
so a register that the frozen RTL resets is checked in a changed copy that lost the reset.
"""
import json
import sys


def reset_variables(path):
    with open(path) as handle:
        module = json.load(handle)["modules"]["gibsons_chan"]
    owner = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                owner.setdefault(bit, []).append(name)
    found = set()
    for cell in module["cells"].values():
        if cell["type"] not in ("$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"):
            continue
        if cell["type"].startswith("$aldff") and any(isinstance(bit, int) for bit in cell["connections"]["AD"]):
            continue
        for bit in cell["connections"]["Q"]:
            names = owner.get(bit)
            if not names:
                sys.exit(f"reset_registers: a reset flip-flop of {path} drives no named net")
            found.add(min(names, key=len))
    return found


def main():
    out = sys.argv[1]
    variables = set()
    for path in sys.argv[2:]:
        found = reset_variables(path)
        if not found:
            sys.exit(f"reset_registers: {path} has no register with a reset")
        variables |= found
    lines = [f"  localparam int RESET_REGISTERS = {len(variables)};", ""]
    lines.append("  task automatic check_reset_registers(input string when);")
    for name in sorted(variables):
        lines.append(f"    if ($isunknown({{>>{{dut.{name}}}}}))")
        lines.append(f"      report_register(\"{name}\", when);")
    lines.append("  endtask")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"reset registers: {len(variables)}")


main()

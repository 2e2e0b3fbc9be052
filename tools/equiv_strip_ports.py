import re
import sys


def strip_ports(text, top, ports):
    header = re.compile(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if match is None:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports not in module {top}: {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[: match.start(1)] + ", ".join(kept) + text[match.end(1) :]

    # The output declaration becomes a wire, unless the netlist declares one already
    for port in ports:
        output = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if output.search(text) is None:
            sys.exit(f"{port} is not an output of module {top}")
        if wire.search(text):
            text = output.sub("", text, count=1)
        else:
            text = output.sub(r"\1wire\2" + port + ";", text, count=1)
    return text


def main():
    source, target, top = sys.argv[1:4]
    ports = sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    if ports:
        text = strip_ports(text, top, ports)
    with open(target, "w") as handle:
        handle.write(text)


main()

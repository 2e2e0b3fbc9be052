"""Compares two SPEF files of one layout: total capacitance and wire resistance of the nets that both hold.

Usage: spef_compare.py A.spef B.spef
Prints the nets of each, the sums over the common nets, and the median and mean of A over B per net.
A net without a *D_NET total in either file, or no common net, ends the script with an error.
"""
import re
import statistics
import sys


def read_spef(path):
    names = {}
    capacitance = {}
    resistance = {}
    in_map = False
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                capacitance[net] = float(words[2])
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif net is not None and section == "res":
                words = line.split()
                if len(words) == 4:
                    resistance[net] += float(words[3])
    if not capacitance:
        raise ValueError(f"{path}: no *D_NET")
    return capacitance, resistance


def main():
    first, second = sys.argv[1:3]
    cap_a, res_a = read_spef(first)
    cap_b, res_b = read_spef(second)
    common = [net for net in cap_a if net in cap_b and cap_b[net] > 0]
    if not common:
        raise ValueError("no common net")
    cap_ratio = [cap_a[net] / cap_b[net] for net in common]
    res_ratio = [res_a[net] / res_b[net] for net in common if res_b[net] > 0]
    print(f"nets: {len(cap_a)} in {first}, {len(cap_b)} in {second}, {len(common)} in both")
    print(f"capacitance over the common nets: {sum(cap_a[net] for net in common):.3f} pF against "
          f"{sum(cap_b[net] for net in common):.3f} pF")
    print(f"capacitance per net, first over second: median {statistics.median(cap_ratio):.4f}, "
          f"mean {statistics.mean(cap_ratio):.4f}")
    print(f"wire resistance per net, first over second: median {statistics.median(res_ratio):.4f}, "
          f"mean {statistics.mean(res_ratio):.4f}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)

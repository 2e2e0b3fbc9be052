import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Joins a splice's change list and the change list of eco_diff.py against the spliced netlist.")
parser.add_argument("splice", help="change list of the splice")
parser.add_argument("diff", help="change list of eco_diff.py against the spliced netlist")
parser.add_argument("roots", help="the splice's list of replaced nets and spliced cells")
parser.add_argument("--out", required=True)
args = parser.parse_args()

replaced = set()
spliced = set()
for line in open(args.roots):
    kind, name = line.split(None, 1)
    (replaced if kind == "net" else spliced).add(name.strip())

converted = 0
lines = []
# A spliced cell's net is not yet in the database when the layout script reads the list, so it is named {new}. A replaced
# old net is named {net}, so that the layout script joins that net and not a buffered copy of it.
for line in open(args.diff):
    def fix(match):
        global converted
        instance, pin, net = match.group(1), match.group(2), match.group(3)
        if instance in spliced:
            converted += 1
            return "{new} {" + net + "}"
        if net in replaced:
            converted += 1
            return "{net} {" + net + "}"
        return match.group(0)
    lines.append(re.sub(r"\{old\} \{([^{}]*)\} \{([^{}]*)\} \{([^{}]*)\}", fix, line))
    if line.startswith("{removed}") or line.startswith("{added}") or line.startswith("{port}"):
        sys.exit(f"{args.diff}: a spliced change adds or removes no register or port: {line.strip()}")

with open(args.out, "w") as out:
    out.write(open(args.splice).read())
    out.writelines(lines)
print(f"merged {args.splice} and {args.diff}: {converted} references to spliced nets")

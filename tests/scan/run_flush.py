import argparse
import collections
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Scan flush of a stitched netlist in Verilator.")
parser.add_argument("netlist")
parser.add_argument("chains", help="chain order written by flow/scan_stitch.tcl: chain number and flop per line")
parser.add_argument("work")
parser.add_argument("--break-chain", type=int, metavar="CHAIN", help="reconnect one SCD pin of this chain in a copy of the netlist")
args = parser.parse_args()

pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
cell_models = [f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v", f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
sram_models = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
os.makedirs(args.work, exist_ok=True)

order = collections.defaultdict(list)
with open(args.chains) as handle:
    for line in handle:
        chain, flop = line.split()
        order[int(chain)].append(flop.replace("\\", ""))
if sorted(order) != list(range(8)):
    sys.exit(f"{args.chains}: chains {sorted(order)}, not 0 to 7")

with open(args.netlist) as handle:
    netlist = handle.read()
instances = {}
for match in re.finditer(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist, re.M | re.S):
    name = match.group(2).lstrip("\\")
    instances[name] = match
scan_flops = [name for name, match in instances.items() if re.match(r"sky130_fd_sc_hd__s(df|edf)", match.group(1))]
listed = sum(len(flops) for flops in order.values())
if len(scan_flops) != listed:
    sys.exit(f"{args.netlist} holds {len(scan_flops)} scan flops, the chains {listed}")

# A broken copy: the fifth flop of the chain takes its SCD from the Q of the third, so one flop drops out
if args.break_chain is not None:
    flops = order[args.break_chain]
    victim = instances[flops[4]]
    source = instances[flops[2]]
    q_net = re.search(r"\.Q\(([^)]*?)\s*\)", source.group(3)).group(1)
    pins = re.sub(r"\.SCD\(([^)]*?)\s*\)", lambda match: f".SCD({q_net} )", victim.group(3), count=1)
    netlist = netlist[: victim.start(3)] + pins + netlist[victim.end(3) :]
    target = os.path.join(args.work, "broken.v")
    with open(target, "w") as handle:
        handle.write(netlist)
    print(f"chain {args.break_chain}: {flops[4]}/SCD now reads the Q of {flops[2]}")
    args.netlist = target

build = os.path.join(args.work, "obj")
command = [
    os.environ.get("VERILATOR", "verilator"), "--binary", "--timing", "-j", os.environ.get("THREADS", "4"),
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
    "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "scan_flush_tb", "-Mdir", build, "-o", "scan_flush",
    *cell_models, *sram_models, args.netlist, "tests/scan/scan_flush_tb.sv",
]
with open(os.path.join(args.work, "build.log"), "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        sys.exit(f"Verilator build failed; see {args.work}/build.log")

lengths = [f"+length{chain}={len(order[chain])}" for chain in range(8)]
result = subprocess.run([os.path.join(build, "scan_flush"), "+verilator+rand+reset+2", *lengths], capture_output=True, text=True)
print(result.stdout, end="")
verdicts = [line for line in result.stdout.splitlines() if line.startswith("BENCH")]
if result.returncode != 0 or verdicts != ["BENCH PASS"]:
    sys.exit("scan flush failed")

"""Prints the port inputs of a mutant proof's counterexample, one line per clk cycle.

usage: python3 scripts/mutant_trace.py WORK
WORK is the folder of scripts/mutant_proof.sh, with miter.aim and cex.txt.
"""

import re
import sys
from collections import defaultdict

work = sys.argv[1]
reset_cycles = 4                           # RESET_CYCLES of the miter

# Yosys numbers the ports first. The inputs after them set the start values of flops.
names = {}
for line in open(f"{work}/miter.aim"):
    fields = line.split()
    if fields and fields[0] == "input":
        names[int(fields[1])] = (fields[3], int(fields[2]))

values = defaultdict(lambda: defaultdict(dict))
length = 0
for line in open(f"{work}/cex.txt"):
    match = re.match(r"pi(\d+)@(\d+)=([01])", line)
    if not match:
        continue
    index, frame, value = int(match.group(1)), int(match.group(2)), int(match.group(3))
    length = max(length, frame + 1)
    if index in names:
        name, bit = names[index]
        values[frame][name][bit] = value

ports = ["rst_n", "aresetn", "in_valid", "in_sof", "in_eol", "in_data", "out_ready",
         "s_axi_awvalid", "s_axi_awaddr", "s_axi_wvalid", "s_axi_wdata", "s_axi_wstrb",
         "s_axi_bready", "s_axi_arvalid", "s_axi_araddr", "s_axi_rready"]
print("cycle " + " ".join(ports))
for frame in range(length):
    row = []
    for port in ports:
        bits = values[frame].get(port, {})
        number = sum(bit_value << bit for bit, bit_value in bits.items())
        if port in ("rst_n", "aresetn") and frame < reset_cycles:
            number = 0
        row.append(f"{number:x}")
    print(f"{frame:5d} " + " ".join(row))

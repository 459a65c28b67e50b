import re
import sys

CHAINS = 16

header = re.compile(r"chain (\d+) group (\d+) in li_data\[(\d+)\] out lo_data\[(\d+)\] length (\d+) lockups (\d+)$")
flop_line = re.compile(r"  flop (\S+) (\S+)$")
lockup_line = re.compile(r"  lockup (\S+)$")


def fail(message):
    print(f"chains: {message}")
    sys.exit(1)


def verilog_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# DESCRIPTION
description, include = sys.argv[1], sys.argv[2]
chains = {}
current = None
with open(description) as file:
    for number, line in enumerate(file, 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        match = header.match(line)
        if match:
            chain, group, scan_in, scan_out, length, _ = map(int, match.groups())
            if chain in chains or not (chain == scan_in == scan_out and group == chain // 4):
                fail(f"line {number}: chain {chain} is repeated or not on li_data[{chain}], lo_data[{chain}], group {chain // 4}")
            current = chains[chain] = {"length": length, "flops": []}
            continue
        match = flop_line.match(line)
        if match and current is not None:
            current["flops"].append(verilog_name(match.group(1)))
            continue
        if lockup_line.match(line) and current is not None:
            continue
        fail(f"line {number} not understood: {line!r}")

if sorted(chains) != list(range(CHAINS)):
    fail(f"the description holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")

# BENCH INCLUDE
# Flops are numbered chain by chain, from the scan input, so each group is one range of numbers.
first = []
lines = []
index = 0
for chain in range(CHAINS):
    first.append(index)
    for name in chains[chain]["flops"]:
        lines.append(f"assign flop_q[{index}] = dut.\\{name} .Q;")
        lines.append(f"assign flop_d[{index}] = dut.\\{name} .D;")
        index += 1
first.append(index)

declared = [chains[chain]["length"] for chain in range(CHAINS)]
listed = [len(chains[chain]["flops"]) for chain in range(CHAINS)]
with open(include, "w") as file:
    file.write(f"localparam int FLOPS = {index};\n")
    file.write(f"localparam int LONGEST = {max(declared + listed)};\n")
    file.write(f"int declared_length [{CHAINS}] = '{{{', '.join(map(str, declared))}}};\n")
    file.write(f"int listed_length [{CHAINS}] = '{{{', '.join(map(str, listed))}}};\n")
    file.write(f"int first_flop [{CHAINS + 1}] = '{{{', '.join(map(str, first))}}};\n")
    file.write("logic [FLOPS-1:0] flop_q;\n")
    file.write("logic [FLOPS-1:0] flop_d;\n")
    file.write("\n".join(lines) + "\n")
print(f"chains: {index} flops in {CHAINS} chains, lengths {min(declared)} to {max(declared)}")

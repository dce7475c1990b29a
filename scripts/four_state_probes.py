import re
import sys

REQUIRED = ("u_tap.state", "u_tap.instruction", "u_tap.bist_start", "u_bist_seq.busy")
INSTANCE = r"^\s*(\w+)\s+\\((?:u_tap\.(?:state|instruction|bist_start)|u_bist_seq\.busy)\S*)\s*\((.*?)\);"

output, netlists = sys.argv[1], sys.argv[2:]

top = None
for name in netlists:
    match = re.search(r"^module uop_cache\s*\(.*?^endmodule", open(name).read(), re.S | re.M)
    if match:
        top = match.group(0)
if top is None:
    sys.exit("no module uop_cache in " + " ".join(netlists))

# the port's state from trst_n on, the requests from the fourth core edge on
tap_lines = []
core_lines = []
for cell, instance, pins in re.findall(INSTANCE, top, re.S | re.M):
    # buffers that the flow names after a flop's net are not judged
    if not re.search(r"DFF|SDF|DHL|DLL", cell):
        continue
    pin = re.search(r"\.(QN?)\(", pins)
    if not pin:
        sys.exit("no flop output on " + instance)
    line = f'      judge("{instance}", ^dut.\\{instance} .{pin.group(1)}, "core", core_edge);'
    if instance.startswith(("u_tap.state", "u_tap.instruction")):
        tap_lines.append(line)
    else:
        core_lines.append(line)

missing = [kind for kind in REQUIRED if not any(f'"{kind}' in line for line in tap_lines + core_lines)]
if missing:
    sys.exit("no flops for " + ", ".join(missing))

with open(output, "w") as probes:
    probes.write("  function automatic void judge_netlist();\n")
    probes.write("    if (trst_asserted) begin\n" + "\n".join(tap_lines) + "\n    end\n")
    probes.write("    if (core_edge >= REGISTERED_FROM_EDGE) begin\n" + "\n".join(core_lines) + "\n    end\n")
    probes.write("  endfunction\n")
print(f"{len(tap_lines)} test access port flops and {len(core_lines)} request flops judged")

import json
import re
import sys


def window(run, log_path):
    text = open(log_path).read()
    period = json.load(open("design.json"))["clocks"][0]["period_ns"]

    def number(pattern):
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            sys.exit("power ratios: no single match for %s in %s" % (pattern, log_path))
        return float(found[0])

    if run == "workload":
        start = number(r"^FIGURE power_from_ns ([\d.]+)$")
        stop = number(r"^FIGURE power_to_ns ([\d.]+)$")
    elif run == "one_window":
        start = number(r"^one_window: measured phase from ([\d.]+) ns$")
        stop = number(r"^one_window: measured phase to ([\d.]+) ns$")
    elif run == "idle":
        # the last 2,000 of the 3,000 idle cycles, after the gates have settled
        stop = number(r"^idle: 3000 cycles from ([\d.]+) ns$") + 3000 * period
        start = stop - 2000 * period
    else:
        sys.exit("power ratios: no window for the run " + run)
    print("%.1f %.1f" % (start, stop))


def trace(raw_path, start_path, out_path):
    # toggles less the first state, which the trace writer counts as a toggle
    toggles = re.compile(r"\(TC (\d+)\)")
    name = re.compile(r"^\s*\((?:INSTANCE )?(\S+)")
    with open(raw_path) as raw, open(start_path) as start, open(out_path, "w") as out:
        for line, first in zip(raw, start):
            if line.startswith("(DURATION"):
                first = line
            if line.split(" (T0")[0] != first.split(" (T0")[0]:
                sys.exit("power ratios: the two traces differ at " + line.strip())
            count = toggles.search(line)
            if count:
                line = toggles.sub("(TC %d)" % (int(count.group(1)) - int(toggles.search(first).group(1))), line)
            found = name.match(line)
            if found and "/" in found.group(1) and not line.startswith("(DIVIDER"):
                sys.exit("power ratios: a divider inside the name " + found.group(1))
            out.write(line)
        if raw.readline() or start.readline():
            sys.exit("power ratios: the two traces differ in length")


def rename(path):
    # a divider inside a flattened name becomes "$", in the netlist and its parasitics alike,
    # where SPEF escapes it
    escaped = re.compile(r"\\\S+")
    lines = []
    with open(path) as source:
        for line in source:
            if path.endswith(".spef"):
                if not line.startswith("*DIVIDER"):
                    line = line.replace("\\/", "\\$").replace("/", "\\$")
            else:
                line = escaped.sub(lambda match: match.group(0).replace("/", "$"), line)
            lines.append(line)
    with open(path, "w") as out:
        out.writelines(lines)


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("power ratios: unbalanced group")


def liberty(source_path, out_path):
    # the macro's view without the arcs into its outputs
    text = open(source_path).read()
    pieces = []
    position = 0
    removed = 0
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\w+\s*\)\s*\{", text):
        if match.start() < position:
            continue
        end = group_end(text, match.start())
        body = text[match.start():end]
        if re.search(r"direction\s*:\s*output\s*;", body):
            kept = []
            cursor = 0
            for arc in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
                if arc.start() < cursor:
                    continue
                kept.append(body[cursor:arc.start()])
                cursor = group_end(body, arc.start())
                removed += 1
            kept.append(body[cursor:])
            body = "".join(kept)
        pieces.append(text[position:match.start()])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    if removed == 0:
        sys.exit("power ratios: no output arcs in " + source_path)
    open(out_path, "w").write("".join(pieces))


if __name__ == "__main__":
    {"window": window, "trace": trace, "rename": rename, "liberty": liberty}[sys.argv[1]](*sys.argv[2:])

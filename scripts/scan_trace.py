#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[{},]")
RANGE = re.compile(r"\[(\d+):(\d+)\]")
FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_bits = {}
        self.buses = {}
        self.alias = {}
        self.cells = []


def bit_name(name):
    return name.lstrip("\\").replace(" ", "")


def declared_bits(name, range_text):
    match = RANGE.search(range_text or "")
    if not match:
        return [name]
    msb, lsb = int(match.group(1)), int(match.group(2))
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expression_bits(module, text):
    bits = []
    for token in TOKEN.findall(text):
        if token in "{},":
            continue
        if "'" in token:
            width = re.match(r"(\d*)'", token).group(1)
            bits.extend(["<constant>"] * int(width or 1))
            continue
        token = token.replace(" ", "")
        part = re.match(r"^([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$", token)
        if part:
            bits.extend(declared_bits(part.group(1), f"[{part.group(2)}:{part.group(3)}]"))
        elif token in module.buses:
            bits.extend(module.buses[token])
        else:
            bits.append(bit_name(token))
    return bits


def connections(text):
    pins = []
    position = 0
    while True:
        position = text.find(".", position)
        if position < 0:
            return pins
        match = re.compile(r"\.(\\\S+|[A-Za-z_][\w$]*)\s*\(").match(text, position)
        if not match:
            position += 1
            continue
        depth = 1
        end = match.end()
        while depth:
            if text[end] == "\\":
                while not text[end].isspace():
                    end += 1
            elif text[end] == "(":
                depth += 1
            elif text[end] == ")":
                depth -= 1
            end += 1
        pins.append((bit_name(match.group(1)), text[match.end():end - 1]))
        position = end


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            for statement in match.group(3).split(";"):
                statement = statement.strip()
                keyword = statement.split(None, 1)[0] if statement else ""
                if keyword in ("input", "output", "inout", "wire"):
                    range_text = RANGE.search(statement)
                    names = RANGE.sub(" ", statement[len(keyword):]).replace(",", " ").split()
                    for name in names:
                        name = bit_name(name)
                        bits = declared_bits(name, range_text.group(0) if range_text else "")
                        if range_text:
                            module.buses[name] = bits
                        if keyword != "wire":
                            module.ports[name] = keyword
                            module.port_bits[name] = bits
                elif keyword == "assign":
                    left, right = statement[len(keyword):].split("=", 1)
                    for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                        module.alias.setdefault(target, []).append(source)
                elif keyword:
                    head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                    if not head:
                        raise SystemExit(f"unparsed statement in {module.name}: {statement[:120]}")
                    module.cells.append((head.group(1), bit_name(head.group(2)), connections(head.group(3))))
            modules[module.name] = module
    return modules


class Netlist:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.views = {}
        self.memo = {}

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]

        # nets joined by assign statements
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for target, sources in module.alias.items():
            for source in sources:
                parent[find(source)] = find(target)

        loads = {}
        drivers = {}
        inputs = {}
        outputs = {}
        flops = []
        for cell_type, cell_name, pins in module.cells:
            if FLOP.match(cell_type):
                flops.append(cell_name)
            pin_nets = {}
            if cell_type in self.modules:
                block = self.modules[cell_type]
                for pin, text in pins:
                    for port_bit, net in zip(block.port_bits.get(pin, []), expression_bits(module, text)):
                        pin_nets[port_bit] = find(net)
            else:
                for pin, text in pins:
                    bits = expression_bits(module, text)
                    if len(bits) == 1:
                        pin_nets[pin] = find(bits[0])
            for pin, net in pin_nets.items():
                loads.setdefault(net, []).append((cell_type, cell_name, pin, pin_nets))
            if (BUFFER.match(cell_type) or INVERTER.match(cell_type)) and "Y" in pin_nets:
                drivers[pin_nets["Y"]] = pin_nets.get("A")
            elif CLOCK_GATE.match(cell_type) and "GCLK" in pin_nets:
                drivers[pin_nets["GCLK"]] = pin_nets.get("CLK")
        for port, direction in module.ports.items():
            for port_bit in module.port_bits[port]:
                if direction == "output":
                    outputs.setdefault(find(port_bit), []).append(port_bit)
                else:
                    inputs[find(port_bit)] = port_bit
        view = {"find": find, "loads": loads, "drivers": drivers, "inputs": inputs, "outputs": outputs,
                "flops": flops}
        self.views[name] = view
        return view

    # scan inputs, block scan inputs and scan outputs behind a net, through buffers and inverters
    def successors(self, name, net):
        view = self.view(name)
        found = []
        stack = [(view["find"](net), 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port_bit in view["outputs"].get(net, []):
                if port_bit.startswith("scan_out["):
                    found.append(("port", port_bit, None, parity))
            for cell_type, cell_name, pin, pin_nets in view["loads"].get(net, []):
                if FLOP.match(cell_type) and pin == "SI":
                    found.append(("flop", cell_name, pin_nets, parity))
                elif (BUFFER.match(cell_type) or INVERTER.match(cell_type)) and pin == "A" and "Y" in pin_nets:
                    stack.append((pin_nets["Y"], parity ^ bool(INVERTER.match(cell_type))))
                elif cell_type in self.modules and pin.startswith("scan_in["):
                    found.append(("block", cell_name, (cell_type, pin, pin_nets), parity))
        return found

    # the input port that a clock pin is driven from, through buffers, inverters and clock gates
    def clock_port(self, name, net):
        view = self.view(name)
        net = view["find"](net) if net else None
        for _ in range(64):
            if net is None or net in view["inputs"]:
                break
            net = view["drivers"].get(net)
        return view["inputs"].get(net)

    def trace(self, name, port_bit, path=""):
        key = (name, port_bit)
        if key in self.memo:
            return self.memo[key]
        net = port_bit
        length = 0
        parity = 0
        flops = []
        blocks = []
        clocks = set()
        seen = set()
        while True:
            found = self.successors(name, net)
            where = f"after {path}{flops[-1]}" if flops else f"at {path}{port_bit}"
            if not found:
                raise ChainError(f"breaks {where}: no scan input, block scan input or scan output follows")
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                raise ChainError(f"forks {where} into {names}")
            kind, target, extra, inversion = found[0]
            parity ^= inversion
            if kind == "port":
                result = (target, length, parity, flops, blocks, clocks)
                self.memo[key] = result
                return result
            if target in seen:
                raise ChainError(f"loops back to {path}{target}")
            seen.add(target)
            if kind == "flop":
                if "QN" not in extra:
                    raise ChainError(f"breaks at {path}{target}: its QN is unconnected")
                flops.append(target)
                length += 1
                parity ^= 1
                clocks.add(self.clock_port(name, extra.get("CLK")))
                net = extra["QN"]
            else:
                block_type, block_pin, pin_nets = extra
                end, block_length, block_parity, _, _, block_clocks = self.trace(block_type, block_pin,
                                                                               f"{path}{target}/")
                if end not in pin_nets:
                    raise ChainError(f"breaks at {path}{target}/{end}: the pin is unconnected")
                length += block_length
                parity ^= block_parity
                blocks.append((target, block_pin, end, block_length))
                clocks.update(self.clock_port(name, pin_nets.get(clock)) if clock else None for clock in block_clocks)
                net = pin_nets[end]

    def flop_total(self, name):
        view = self.view(name)
        total = len(view["flops"])
        for cell_type, _, _ in self.modules[name].cells:
            if cell_type in self.modules:
                total += self.flop_total(cell_type)
        return total


def rewire(path, instance, pin, net, output):
    with open(path) as handle:
        text = handle.read()
    name = re.escape(instance) if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else re.escape("\\" + instance + " ")
    match = re.search(r"\n\s*\S+\s+" + name + r"\s*\(", text)
    if not match:
        raise SystemExit(f"no instance {instance} in {path}")
    end = text.index(";", match.end())
    statement, count = re.subn(r"\." + pin + r"\((.*?)\)", f".{pin}({net})", text[match.start():end])
    if count != 1:
        raise SystemExit(f"instance {instance} has no {pin} connection")
    with open(output, "w") as handle:
        handle.write(text[:match.start()] + statement + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top")
    parser.add_argument("--report")
    parser.add_argument("--order", help="folder for each chain's flop order")
    parser.add_argument("--fault", nargs=4, metavar=("INSTANCE", "PIN", "NET", "OUTPUT"),
                        help="write a copy of the netlist with the pin on another net, or open for an empty net")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    if arguments.fault:
        rewire(arguments.netlists[0], *arguments.fault)
        return

    modules = parse(arguments.netlists)
    if arguments.top not in modules:
        raise SystemExit(f"module {arguments.top} is in none of {' '.join(arguments.netlists)}")
    netlist = Netlist(modules, arguments.top)
    top = modules[arguments.top]
    if "scan_in" not in top.port_bits:
        raise SystemExit(f"{arguments.top} has no scan_in port")

    # each chain from its scan_in
    failures = 0
    chained = 0
    entered = set()
    lines = []
    for port_bit in sorted(top.port_bits["scan_in"], key=lambda bit: int(re.sub(r"\D", "", bit) or 0)):
        index = int(re.sub(r"\D", "", port_bit) or 0)
        try:
            end, length, parity, flops, blocks, clocks = netlist.trace(arguments.top, port_bit)
        except ChainError as error:
            print(f"chain {index}: {port_bit} {error}")
            lines.append(f"chain {index} broken")
            failures += 1
            continue
        if end != f"scan_out[{index}]":
            print(f"chain {index}: {port_bit} ends at {end}")
            lines.append(f"chain {index} broken")
            failures += 1
            continue
        if None in clocks or len(clocks) != 1:
            names = ", ".join(sorted(clock or "no clock port" for clock in clocks))
            print(f"chain {index}: runs on {names}, not one clock port")
            failures += 1
        for block, pin, _, _ in blocks:
            if (block, pin) in entered:
                print(f"chain {index}: enters {block}/{pin} a second time")
                failures += 1
            entered.add((block, pin))
        chained += length
        parts = [f"{block} {pin} to {out} {count}" for block, pin, out, count in blocks]
        own = len(flops)
        detail = "; ".join(parts + [f"{arguments.top} {own}"])
        polarity = "inverted" if parity else "true"
        clock = ", ".join(sorted(clock or "no clock port" for clock in clocks))
        print(f"chain {index}: {port_bit} to {end}, {length} flops ({detail}) on {clock}, output {polarity}")
        lines.append(f"chain {index} length {length} invert {parity} blocks {len(blocks)}")
        if arguments.order:
            with open(f"{arguments.order}/chain_{index}.txt", "w") as handle:
                handle.write("\n".join(flops) + "\n")

    # flops left out of every chain
    total = netlist.flop_total(arguments.top)
    print(f"scan flops: {total}, on the traced chains: {chained}")
    if failures == 0 and chained != total:
        print(f"{total - chained} scan flops are on no chain")
        failures += 1
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

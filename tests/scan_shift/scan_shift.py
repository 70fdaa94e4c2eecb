#!/usr/bin/env python3
"""Scan shift check of a placed or routed netlist: trace every chain, then shift a pattern through it in Icarus."""
import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# The kit's RVT models; empty.v gives the physical-only cells (taps, fillers)
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL|SRAM)$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port -> (direction, width or 0 for a scalar)
        self.widths = {}       # net or port -> width or 0
        self.insts = {}        # instance -> (master, {pin: [bits]})
        self.assigns = []      # (left bit, right bit)


def bit_name(name, index=None):
    """The key of one bit: bus bits as name[index]; escaped names that are not simple keep their backslash."""
    if name.startswith("\\"):
        name = name[1:]
        if not SIMPLE_NAME.match(name):
            name = "\\" + name
    return name if index is None else f"{name}[{index}]"


TOKEN = re.compile(r"\s*(\\\S+|[{},]|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[[^\]]*\])?)")


def expand(module, expression):
    """The bits of an expression, most significant first; constants as '0' and '1'."""
    bits = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            raise ValueError(f"{module.name}: cannot read '{expression}'")
        position = match.end()
        token = match.group(1)
        if token in "{},":
            continue
        if "'" in token and token[0].isdigit():
            width, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            bits.extend(str((number >> bit) & 1) for bit in reversed(range(int(width))))
            continue
        if token.startswith("\\"):
            bits.append(bit_name(token))
            continue
        select = re.match(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", token)
        if select:
            name, high = select.group(1), int(select.group(2))
            low = int(select.group(3)) if select.group(3) else high
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            continue
        width = module.widths.get(token, 0)
        bits.extend([token] if width == 0 else [f"{token}[{index}]" for index in reversed(range(width))])
    return bits


def parse_netlist(path, modules):
    """Ports, instances and assigns of every module in a netlist as OpenROAD's write_verilog writes it."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(bit_name(match.group(1)))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1 if declaration.group(2) else 0
                for name in declaration.group(4).split(","):
                    name = bit_name(name.strip())
                    module.widths[name] = width
                    if declaration.group(1) != "wire":
                        module.ports[name] = (declaration.group(1), width)
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                module.assigns.append((assign.group(1), assign.group(2)))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if instance:
                pins = {pin: connection for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", instance.group(3), re.S)}
                module.insts[bit_name(instance.group(2))] = (instance.group(1), pins)
        # Expressions read once every width is known
        for name, (master, pins) in module.insts.items():
            module.insts[name] = (master, {pin: expand(module, connection) for pin, connection in pins.items()})
        module.assigns = [(left, right) for lefts, rights in module.assigns
                          for left, right in zip(expand(module, lefts), expand(module, rights))]
        modules[module.name] = module


def cell_directions(kit_folder):
    """Output pins of every kit cell, from the kit's Verilog models."""
    outputs = {}
    for name in KIT_MODELS:
        text = open(os.path.join(kit_folder, name)).read()
        for match in re.finditer(r"\bmodule\s+(\S+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            pins = match.group(2).replace(" ", "").split(",") if match.group(2) else []
            declared = re.findall(r"\boutput\s+([^;]*);", match.group(3))
            outs = {pin.strip() for line in declared for pin in line.split(",")}
            outputs[match.group(1)] = (pins, outs)
    return outputs


def kit_master(master):
    """The RVT model that stands for any flavour of a kit cell."""
    match = FLAVOUR.match(master)
    return f"{match.group(1)}_ASAP7_75t_R" if match else master


class Design:
    """Drivers and loads of every bit in every module of the netlists."""

    def __init__(self, modules, kit):
        self.modules = modules
        self.kit = kit
        self.loads = {}
        self.drivers = {}
        for module in modules.values():
            loads = {}
            drivers = {}
            for name, (direction, width) in module.ports.items():
                for bit in ([name] if width == 0 else [f"{name}[{index}]" for index in range(width)]):
                    if direction == "input":
                        drivers.setdefault(bit, []).append(("port", name))
            for instance, (master, pins) in module.insts.items():
                for pin, bits in pins.items():
                    for position, bit in enumerate(bits):
                        pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                        if self.is_output(master, pin):
                            drivers.setdefault(bit, []).append((instance, pin_bit))
                        else:
                            loads.setdefault(bit, []).append((instance, pin_bit))
            for left, right in module.assigns:
                drivers.setdefault(left, []).append(("assign", right))
                loads.setdefault(right, []).append(("assign", left))
            self.loads[module.name] = loads
            self.drivers[module.name] = drivers

    def is_output(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports.get(pin, ("input",))[0] == "output"
        if master.startswith("fakeram"):
            return pin == "rd_out"
        model = self.kit.get(kit_master(master))
        if model is None:
            raise KeyError(f"no model for {master}")
        return pin in model[1]

    def output_bit(self, module, instance):
        master, pins = self.modules[module].insts[instance]
        for pin, bits in pins.items():
            if self.is_output(master, pin):
                return bits[0]
        return None

    def trace(self, module, start, scan_out, path, notes):
        """Follow one chain from the bit start to a bit of scan_out. Each step collects, through buffers,
        inverters and assigns, every SI pin, block scan input or scan output it reaches; exactly one may be
        found. path gets (instance path, inverting stages before and at the flop). Returns (port bit, inversions)."""
        module_netlist = self.modules[module]
        bit = start
        inversions = 0
        while True:
            found = []
            frontier = [(bit, inversions)]
            seen = set()
            while frontier:
                net, parity = frontier.pop()
                if net in seen:
                    continue
                seen.add(net)
                drivers = self.drivers[module].get(net, [])
                if len(drivers) > 1:
                    notes.append(f"{module}: net {net} has {len(drivers)} drivers: "
                                 + ", ".join(f"{name}/{pin}" for name, pin in drivers))
                if re.match(rf"{re.escape(scan_out)}\[\d+\]$", net) or net == scan_out:
                    found.append(("port", net, parity))
                for instance, pin in self.loads[module].get(net, []):
                    if instance == "assign":
                        frontier.append((pin, parity))
                        continue
                    master = module_netlist.insts[instance][0]
                    base = kit_master(master)
                    if re.match(r"(BUF|HB)", base):
                        frontier.append((self.output_bit(module, instance), parity))
                    elif base.startswith("INV"):
                        frontier.append((self.output_bit(module, instance), parity + 1))
                    elif base.startswith("SDF") and pin == "SI":
                        found.append(("flop", instance, parity))
                    elif master in self.modules and pin.startswith("scan_in"):
                        found.append(("block", instance, pin, parity))
            if len(found) != 1:
                what = "nothing" if not found else ", ".join(str(item[1]) + ("/" + item[2] if item[0] == "block" else "")
                                                             for item in found)
                raise RuntimeError(f"{module}: after {len(path)} flops the chain from {start} reaches {what}")
            item = found[0]
            if item[0] == "port":
                return item[1], item[2]
            if item[0] == "flop":
                instance = item[1]
                inversions = item[2] + 1
                path.append(([instance], inversions))
                bit = self.modules[module].insts[instance][1]["QN"][0]
                continue
            # A hardened block: its own chain from the scan input to a scan output
            instance, pin, parity = item[1], item[2], item[3]
            master, pins = module_netlist.insts[instance]
            inner = []
            out_pin, inner_inversions = self.trace(master, pin, "scan_out", inner, notes)
            path.extend(([instance] + names, parity + stages) for names, stages in inner)
            inversions = parity + inner_inversions
            out_name, out_index = re.match(r"(\w+)\[(\d+)\]", out_pin).groups()
            bits = pins[out_name]
            bit = bits[len(bits) - 1 - int(out_index)]


def read_chains(path):
    """Chains of a chains file: {scan input bit: (scan output bit, [flop names], header count)}; names lose
    Tcl's escapes."""
    chains = {}
    current = None
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        header = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)$", line)
        if header:
            current = []
            chains[header.group(2)] = (header.group(3), current, int(header.group(4)))
        else:
            current.append(line.replace("\\[", "[").replace("\\]", "]"))
    return chains


def split_path(name, level, modules):
    """A flop's path as instance names: a block instance, then the flop inside it; flat names keep their dots."""
    head, _, rest = name.partition(".")
    if rest and head in level.insts and level.insts[head][0] in modules:
        return [head, rest]
    return [name]


def reference(names):
    """A hierarchical reference below dut."""
    return ".".join(name if SIMPLE_NAME.match(name) else "\\" + name.lstrip("\\") + " " for name in names)


def shift_mode(sdc):
    """Ports that the shift mode holds, from its set_case_analysis lines."""
    held = {}
    for match in re.finditer(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", open(sdc).read()):
        held[match.group(2)] = int(match.group(1))
    return held


def design_file(level):
    """The design JSON whose top is the level."""
    for path in [os.path.join(ROOT, "design.json")] + sorted(
            os.path.join(ROOT, "designs", name) for name in os.listdir(os.path.join(ROOT, "designs"))):
        if path.endswith(".json") and json.load(open(path)).get("top") == level:
            return json.load(open(path))
    raise SystemExit(f"no design JSON has top {level}")


def make_unique(text, module):
    """Instance names that equal a net name are illegal Verilog; the simulation copy renames the instances."""
    clashes = [name for name in module.insts if name in module.widths]
    for name in clashes:
        text = re.sub(rf"(\n\s*\S+\s+){re.escape(verilog_text(name))}(\s*\()",
                      lambda match: match.group(1) + verilog_text(name + "_inst") + match.group(2), text, count=1)
    return text, clashes


def simulation_copy(netlist, name, modules, out):
    """Parse a netlist into modules and write the copy that Icarus reads."""
    parse_netlist(netlist, modules)
    text, clashes = make_unique(open(netlist).read(), modules[name])
    if clashes:
        print(f"netlist of {name}: {len(clashes)} instance names equal net names (illegal Verilog), e.g. {clashes[0]}; "
              "the simulation copy renames those instances")
    copy = os.path.join(out, f"{name}_sim.v")
    open(copy, "w").write(text)
    return copy


def instance_key(name):
    """The key of an instance named as a chains file names it."""
    return name if SIMPLE_NAME.match(name) else "\\" + name


def verilog_text(key):
    """A net or instance key as Verilog writes it: escaped names end with a space."""
    return key + " " if key.startswith("\\") else key


def break_chain(text, module, chain_flops):
    """Reconnect the SI of the middle flop of a chain to the SI net of the flop before it, so one flop is skipped."""
    middle = instance_key(chain_flops[len(chain_flops) // 2])
    before = instance_key(chain_flops[len(chain_flops) // 2 - 1])
    new_net = module.insts[before][1]["SI"][0]
    instance = re.search(rf"\n\s*\S+\s+{re.escape(verilog_text(middle))}\s*\((.*?)\);", text, re.S)
    connection = re.search(r"\.SI\(\s*(.*?)\s*\)", instance.group(0))
    edited = instance.group(0)[:connection.start()] + f".SI({verilog_text(new_net)})" + instance.group(0)[connection.end():]
    return text[:instance.start()] + edited + text[instance.end():], middle.lstrip("\\"), new_net


def chain_table(design, level_name, chains, block_chains, failures):
    """Each scan input bit of the level traced to a scan output bit and held against the chains files.
    A chain is simulated as its chains file lists it, with the inverters that the trace found."""
    level = design.modules[level_name]
    table = []
    for index in range(level.ports["scan_in"][1]):
        start = f"scan_in[{index}]"
        listed = chains.get(start)
        notes = []
        path = []
        try:
            end, inversions = design.trace(level_name, start, "scan_out", path, notes)
        except RuntimeError as error:
            if listed is None and not path:
                print(f"{start}: no chain")
                continue
            failures.append(f"chain {index}: {error}")
            end, inversions, path = None, None, []
        failures.extend(f"chain {index}: {note}" for note in sorted(set(notes)))
        names = [".".join(name.lstrip("\\") for name in names) for names, _ in path]

        # Expected order: the level's chains file, else the chains file of the block the chain runs through
        expected = listed[1] if listed else None
        if expected is None and path and len(path[0][0]) > 1:
            block, first = path[0][0][0], path[0][0][1].lstrip("\\")
            entry = [chain for chain in block_chains.get(level.insts[block][0], {}).values() if chain[1][:1] == [first]]
            expected = [f"{block}.{name}" for name in entry[0][1]] if entry else None
        if listed and listed[2] != len(listed[1]):
            failures.append(f"chain {index}: header says {listed[2]} flops, the list holds {len(listed[1])}")
        if expected is not None and names and names != expected:
            position = next((k for k, (a, b) in enumerate(zip(names, expected)) if a != b), min(len(names), len(expected)))
            failures.append(f"chain {index}: netlist order leaves the chains file at flop {position} "
                            f"({len(names)} flops traced, {len(expected)} listed)")
        if end and end != f"scan_out[{index}]":
            failures.append(f"chain {index}: ends at {end}")

        flops = expected if expected is not None else names
        traced = dict(zip(names, [stages for _, stages in path]))
        stages = [traced.get(name, position + 1) for position, name in enumerate(flops)]
        inverters = inversions - len(path) if inversions is not None and names == flops else 0
        out_index = int(re.match(r"scan_out\[(\d+)\]", end).group(1)) if end else index
        table.append((index, out_index, flops, stages, len(flops) + inverters))
        print(f"chain {index}: {start} to scan_out[{out_index}], {len(flops)} flops, {len(flops) + inverters} inverting stages"
              + ("" if path else ", not traced"))
    return table


def write_include(path, level_name, modules, table, info, held):
    """The bench's part that follows the netlist: the instance with shift mode held, the chain table, the probes."""
    level = modules[level_name]
    clocks = [clock["port"] for clock in info["clocks"]]
    resets = {reset["port"]: 1 if reset["active"] == "low" else 0
              for reset in [info["reset"]] + info.get("more_resets", []) if reset}
    connections = []
    for port, (direction, _) in level.ports.items():
        if port in clocks:
            value = "shift_clk"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port in held:
            value = f"1'b{held[port]}"
        elif port in resets:
            value = f"1'b{resets[port]}"
        else:
            value = "'0" if direction == "input" else ""
        connections.append(f"    .{port} ({value})")
    lines = [f"  {level_name} dut (", ",\n".join(connections), "  );"]

    total = max(sum(len(flops) for _, _, flops, _, _ in table), 1)
    lines.append(f"  wire [{total - 1}:0] flop_q;")
    lines.append("  initial begin")
    offset = 0
    parity = []
    for number, (index, out_index, flops, stages, inverting) in enumerate(table):
        lines.append(f"    chain_in[{number}] = {index}; chain_out[{number}] = {out_index}; "
                     f"chain_length[{number}] = {len(flops)}; chain_offset[{number}] = {offset}; "
                     f"chain_invert[{number}] = {inverting % 2};")
        parity.extend(stage % 2 for stage in stages)
        offset += len(flops)
    # In words of 64 bits: Icarus's scanner cannot take one literal of some thousand digits
    for low in range(0, len(parity), 64):
        word = parity[low:low + 64]
        lines.append(f"    flop_invert[{low} +: {len(word)}] = {len(word)}'b{''.join(str(bit) for bit in reversed(word))};")
    lines.append("  end")
    offset = 0
    for _, _, flops, _, _ in table:
        for name in flops:
            lines.append(f"  assign flop_q[{offset}] = dut.{reference(split_path(name, level, modules))}.QN;")
            offset += 1
    open(path, "w").write("\n".join(lines) + "\n")


def write_flavours(path, modules, kit, failures):
    """LVT and SLVT cells stand on the kit's RVT model of the same cell: same function, other timing."""
    masters = {master for module in modules.values() for master, _ in module.insts.values()}
    aliases = []
    for master in sorted(masters):
        base = kit_master(master)
        if master != base and base in kit:
            pins, outputs = kit[base]
            declarations = "".join(f"  {'output' if pin in outputs else 'input'} {pin};\n" for pin in pins)
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            aliases.append(f"module {master} ({', '.join(pins)});\n{declarations}  {base} model ({connections});\nendmodule\n")
        elif master not in modules and base not in kit and not master.startswith("fakeram"):
            failures.append(f"no model for {master}")
    open(path, "w").write("".join(aliases))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="top module of the netlist: llc_bank or llc_slice")
    parser.add_argument("netlist", help="Verilog of the level from OpenROAD's write_verilog")
    parser.add_argument("chains", help="the level's chains file from scan stitching")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST,CHAINS",
                        help="netlist and chains file of a hardened block that the level instantiates")
    parser.add_argument("--sram-model", default=os.path.join(ROOT, "model/fakeram_256x128.v"))
    parser.add_argument("--shift-sdc", help="default flow/LEVEL/shift.sdc")
    parser.add_argument("--out", required=True, help="build folder of the run")
    parser.add_argument("--break-chain", type=int, metavar="N", help="skip one flop of chain N in a copy of the netlist")
    parser.add_argument("--compare", type=int, metavar="BITS",
                        help="bits checked at each scan output, at least; default the longest chain")
    args = parser.parse_args()

    started = time.time()
    kit_folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    os.makedirs(args.out, exist_ok=True)
    kit = cell_directions(kit_folder)
    modules = {}
    block_chains = {}
    blocks = []
    for block in args.block:
        name, files = block.split("=")
        netlist, chains_file = files.split(",")
        block_chains[name] = read_chains(chains_file)
        blocks.append(simulation_copy(netlist, name, modules, args.out))
    chains = read_chains(args.chains)

    # Netlist as simulated: optionally one chain broken, instances renamed where they clash with nets
    netlist = args.netlist
    if args.break_chain is not None:
        original = {}
        parse_netlist(netlist, original)
        text, skipped, net = break_chain(open(netlist).read(), original[args.level],
                                         chains[f"scan_in[{args.break_chain}]"][1])
        print(f"broken copy: SI of {skipped} (chain {args.break_chain}) now on {net}; the flop before it is skipped")
        netlist = os.path.join(args.out, f"{args.level}_broken.v")
        open(netlist, "w").write(text)
    simulated = simulation_copy(netlist, args.level, modules, args.out)

    failures = []
    design = Design(modules, kit)
    table = chain_table(design, args.level, chains, block_chains, failures)
    held = shift_mode(args.shift_sdc or os.path.join(ROOT, "flow", args.level, "shift.sdc"))
    print("shift mode: " + ", ".join(f"{port} = {value}" for port, value in held.items()))
    write_include(os.path.join(args.out, "scan_shift_dut.svh"), args.level, modules, table, design_file(args.level), held)
    flavours = os.path.join(args.out, "flavours.v")
    write_flavours(flavours, modules, kit, failures)

    # Icarus, with the kit's models in place
    vvp = os.path.join(args.out, "scan_shift.vvp")
    total = sum(len(flops) for _, _, flops, _, _ in table)
    command = ["iverilog", "-g2012", "-o", vvp, "-s", "scan_shift_tb", "-I", args.out,
               f"-Pscan_shift_tb.CHAINS={max(len(table), 1)}", f"-Pscan_shift_tb.WIDTH={modules[args.level].ports['scan_in'][1]}",
               f"-Pscan_shift_tb.MAX_LENGTH={max([len(flops) for _, _, flops, _, _ in table] + [1])}",
               f"-Pscan_shift_tb.FLOPS={max(total, 1)}", *([f"-Pscan_shift_tb.COMPARE={args.compare}"] if args.compare else []),
               os.path.join(ROOT, "tests/scan_shift/scan_shift_tb.sv"),
               simulated, *blocks, flavours, args.sram_model, *[os.path.join(kit_folder, name) for name in KIT_MODELS]]
    build = subprocess.run(command, capture_output=True, text=True)
    open(os.path.join(args.out, "build.log"), "w").write(build.stdout + build.stderr)
    if build.returncode != 0:
        print("\n".join(line for line in (build.stdout + build.stderr).splitlines() if "sorry: ifnone" not in line)[:3000])
        raise SystemExit(f"Icarus build failed; see {args.out}/build.log")
    run = subprocess.run(["vvp", "-n", vvp], capture_output=True, text=True)
    log = run.stdout + run.stderr
    open(os.path.join(args.out, "shift.log"), "w").write(log)

    # One line a chain from the bench; the first wrong flop by name
    for line in log.splitlines():
        if not line.startswith("CHAIN"):
            continue
        number = int(line.split()[1])
        wrong = re.search(r"first wrong flop (\d+)", line)
        if wrong:
            line += f" ({table[number][2][int(wrong.group(1))]})"
        print(line)
        if " FAIL" in line:
            failures.append(f"chain {table[number][0]} does not shift")
    if "SCAN SHIFT DONE" not in log:
        failures.append(f"the shift did not finish; see {args.out}/shift.log")
    for failure in failures:
        print("FAIL " + failure)
    print(f"{args.level}: {len(table)} chains, {total} flops, {time.time() - started:.0f} s; "
          + ("SCAN PASS" if not failures else f"SCAN FAIL, {len(failures)} findings"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

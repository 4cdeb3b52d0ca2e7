# ---------------------------------------------------------------------------
# gate_netlist.py  Netlist reading and Icarus runs for netlist checks
# ---------------------------------------------------------------------------
import glob
import hashlib
import os
import random
import re
import subprocess
import sys

KIT_MODELS  = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"
SRAM_MODEL  = "sim/fakeregfile_64x64.sv"
PACKAGE     = "rtl/common/tsb_pkg.sv"
FLOP_DELAY  = 0.01
FLOP_CELLS  = re.compile(r"^(SDF|DFF)")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


# ===========================================================================
# Structural Verilog
# ===========================================================================
class Report:
    """Lines of a netlist check's report and its misses."""

    def __init__(self, title, path):
        self.title = title
        self.path = path
        self.lines = []
        self.misses = []

    def say(self, text=""):
        self.lines.append(text)
        print(text, flush=True)

    def miss(self, text):
        self.misses.append(text)
        self.say("MISS  " + text)

    def finish(self):
        self.say()
        self.say(f"{self.title} {'FAIL' if self.misses else 'PASS'}: {len(self.misses)} misses")
        open(self.path, "w").write("\n".join(self.lines) + "\n")
        sys.exit(1 if self.misses else 0)


def name_netlists(report, args):
    """Lists both netlists with their digests; a missing one ends the check."""
    for label, netlist, odb in (("top", args.top, args.top_odb), ("slice", args.slice, args.slice_odb)):
        if not os.path.isfile(netlist):
            report.miss(f"no {label} netlist {netlist}")
            report.finish()
        digest = hashlib.md5(open(netlist, "rb").read()).hexdigest()[:12]
        report.say(f"{label:<6} {netlist} (md5 {digest}), written from {odb or 'an unnamed database'}")
        if odb and os.path.isfile(odb) and os.path.getmtime(odb) > os.path.getmtime(netlist):
            report.miss(f"{netlist} is older than {odb}")
    final = all(os.path.basename(odb) == "6_final.odb" for odb in (args.top_odb, args.slice_odb))
    report.say(f"final netlists: {'yes' if final else 'no, a trial on earlier stages'}")


def read_netlists(args):
    """Kit models, their port directions, the top netlist's modules and the slice module."""
    models = kit_models(args.flow_home)
    directions = port_directions(models + [SRAM_MODEL])
    modules = read_verilog(args.top)
    slice_modules = read_verilog(args.slice)
    if "tsb" not in modules or "tsb_slice" not in slice_modules:
        raise NetlistError("the netlists must hold modules tsb and tsb_slice")
    return models, directions, modules, slice_modules["tsb_slice"]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = {}
        self.loads = {}
        self.drivers = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def tokens(text):
    for match in TOKEN.finditer(re.sub(r"//[^\n]*", "", text)):
        escaped, word, constant, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("op", other)


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{b.lower()}" for b in bits]


def read_verilog(path):
    """Modules of a structural netlist as written by OpenROAD."""
    stream = list(tokens(open(path).read()))
    modules = {}
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("eof", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{path}: expected '{expected}', found '{token[1]}'")
        position += 1
        return token

    def net_expression(module):
        if peek()[1] == "{":
            take("{")
            bits = []
            while True:
                bits.extend(net_expression(module))
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        kind, text = take()
        if kind == "const":
            return constant_bits(text)
        if kind != "id":
            raise NetlistError(f"{path}: unexpected '{text}' in a connection of {module.name}")
        if peek()[1] == "[":
            take("[")
            index = take()[1]
            take("]")
            return [f"{text}[{index}]"]
        return module.bits(text)

    while peek()[0] != "eof":
        if take()[1] != "module":
            continue
        module = Module(take()[1])
        modules[module.name] = module
        while take()[1] != ";":
            pass
        while True:
            kind, word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                span = None
                if peek()[1] == "[":
                    take("[")
                    msb = int(take()[1])
                    take(":")
                    lsb = int(take()[1])
                    take("]")
                    span = (msb, lsb)
                while True:
                    name = take()[1]
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.ports[name] = word
                    if take()[1] == ";":
                        break
            elif word == "assign":
                left = net_expression(module)
                take("=")
                right = net_expression(module)
                take(";")
                for target, source in zip(left, right):
                    module.assigns[target] = source
            elif kind == "id":
                instance = Instance(word, take()[1])
                take("(")
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    bits = [] if peek()[1] == ")" else net_expression(module)
                    take(")")
                    instance.pins[pin] = bits
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance.name] = instance
            else:
                raise NetlistError(f"{path}: cannot read '{word}' in module {module.name}")
    return modules


def port_directions(paths):
    """Pin directions of the cells and models, as {module: {pin: direction}}."""
    directions = {}
    header = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule", re.S)
    declaration = re.compile(r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^\]]*\])?\s*([\w\s,]*?)(?=;|\)\s*;|,\s*(?:input|output|inout)\b|\s*\))")
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for name, body in header.findall(text):
            pins = directions.setdefault(name, {})
            for direction, names in declaration.findall(body):
                for pin in names.replace("\n", " ").split(","):
                    if pin.strip():
                        pins[pin.strip()] = direction
    return directions


# ===========================================================================
# Connectivity
# ===========================================================================
def pin_bits(instance, pin, module_of_master):
    bits = instance.pins[pin]
    if module_of_master is not None and pin in module_of_master.ranges:
        return list(zip(module_of_master.bits(pin), bits))
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - i}]", bit) for i, bit in enumerate(bits)]


def connect(modules, directions):
    """Fill in each module's drivers and loads, by net bit."""
    for module in modules.values():
        for name, direction in module.ports.items():
            for bit in module.bits(name):
                if direction == "input":
                    module.drivers.setdefault(bit, []).append(("port", bit))
                else:
                    module.loads.setdefault(bit, []).append(("port", bit))
        for instance in module.instances.values():
            inner = modules.get(instance.master)
            model = CELL_SUFFIX.sub("_ASAP7_75t_R", instance.master)
            if inner is not None:
                pins = inner.ports
            elif model in directions:
                pins = directions[model]
            else:
                raise NetlistError(f"no model gives the pins of {instance.master} ({instance.name})")
            for pin in instance.pins:
                if pin not in pins:
                    raise NetlistError(f"{instance.master} has no pin {pin} ({instance.name})")
                side = module.drivers if pins[pin] == "output" else module.loads
                for pin_bit, net in pin_bits(instance, pin, inner):
                    side.setdefault(net, []).append((instance.name, pin_bit))


def net_of(module, instance, pin_bit, inner=None):
    for name, net in pin_bits(instance, pin_bit.split("[")[0], inner):
        if name == pin_bit:
            return net
    return None


# ===========================================================================
# Simulation inputs
# ===========================================================================
def kit_models(flow_home):
    paths = sorted(glob.glob(os.path.join(flow_home, KIT_MODELS)))
    if not paths:
        raise NetlistError(f"no cell models under {os.path.join(flow_home, KIT_MODELS)}")
    return paths


# With zero-delay cells a flop on a deep branch of the clock tree sees its
# neighbour's new value in the same time step, so every flop is replaced in
# the copy by a wrapper that delays its outputs by FLOP_DELAY. The kit ships
# RVT models only, so LVT cells are renamed to their RVT twins. Escaped names
# become plain ones, so that the start-state tasks can name every flop.
def simulation_name(name):
    plain = re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("\\"))
    return plain if re.match(r"[A-Za-z_]", plain) else "_" + plain


def simulation_copy(netlist, out_dir):
    copy = os.path.join(out_dir, os.path.basename(netlist).replace(".v", ".sim.v"))
    text = CELL_SUFFIX.sub("_ASAP7_75t_R", open(netlist).read())
    text = re.sub(r"^ ((?:SDF|DFF)\w+) ", r" \1_delayed ", text, flags=re.M)
    escaped = {name for name in re.findall(r"\\\S+", text) if simulation_name(name) != name[1:]}
    plain = set(re.findall(r"(?<![\\\w$])[A-Za-z_][A-Za-z0-9_$]*", re.sub(r"\\\S+", " ", text)))
    renamed = {simulation_name(name) for name in escaped}
    if len(renamed) != len(escaped) or renamed & plain:
        raise NetlistError(f"names in {netlist} clash once made plain")
    text = re.sub(r"\\\S+", lambda match: simulation_name(match.group(0)), text)
    open(copy, "w").write(text)
    return copy


def write_delayed_flops(modules, directions, path):
    """One wrapper for each flop cell that the netlists use."""
    masters = sorted({CELL_SUFFIX.sub("_ASAP7_75t_R", instance.master)
                      for module in modules for instance in module.instances.values()
                      if FLOP_CELLS.match(instance.master)})
    with open(path, "w") as out:
        out.write("// Written by scripts/gate_netlist.py from the netlists, do not edit\n")
        out.write("`timescale 1ns/1ps\n")
        for master in masters:
            if master not in directions:
                raise NetlistError(f"no model of {master}")
            pins = directions[master]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            declarations = ", ".join(f"{direction} {pin}" for pin, direction in pins.items())
            connections = ", ".join(f".{pin}({'cell_' + pin if pin in outputs else pin})" for pin in pins)
            out.write(f"\nmodule {master}_delayed ({declarations});\n")
            out.write(f"  wire {', '.join('cell_' + pin for pin in outputs)};\n")
            out.write(f"  {master} u_cell ({connections});\n")
            for pin in outputs:
                out.write(f"  assign #{FLOP_DELAY} {pin} = cell_{pin};\n")
            out.write("endmodule\n")
    return path


def write_start_state(top, slice_module, slice_scopes, path, seed):
    """Tasks that load every flop and SRAM word with a random value."""
    generator = random.Random(seed)
    scopes = [("dut", top)] + [(f"dut.{scope}", slice_module) for scope in slice_scopes]
    forced = []
    gates = []
    memories = []
    for scope, module in scopes:
        for instance in module.instances.values():
            name = f"{scope}.{simulation_name(instance.name)}"
            if FLOP_CELLS.match(instance.master):
                forced.append((name + ".D", generator.randint(0, 1)))
            elif instance.master.startswith("ICG"):
                gates.append(name + ".ENA")
            elif instance.master == "fakeregfile_64x64":
                memories.append(name + ".memory")
    with open(path, "w") as out:
        out.write("// Written by scripts/gate_netlist.py from the netlists, do not edit\n")
        out.write("task automatic force_start_state;\n")
        for pin, value in forced:
            out.write(f"  force {pin} = 1'b{value};\n")
        for pin in gates:
            out.write(f"  force {pin} = 1'b1;\n")
        out.write("endtask\n\ntask automatic release_start_state;\n")
        for pin, _ in forced:
            out.write(f"  release {pin};\n")
        for pin in gates:
            out.write(f"  release {pin};\n")
        out.write("endtask\n\ntask automatic fill_memories;\n")
        for memory in memories:
            out.write(f"  for (int word = 0; word < 64; word++) {memory}[word] = {{$urandom, $urandom}};\n")
        out.write("endtask\n")
    return len(forced), len(memories)


def icarus(sources, top, out_dir, stem, plusargs, timeout):
    """Compile and run one bench. Returns (passed_compile, log text)."""
    binary = os.path.join(out_dir, stem + ".vvp")
    compile_log = os.path.join(out_dir, stem + ".compile.log")
    run_log = os.path.join(out_dir, stem + ".log")
    command = ["iverilog", "-g2012", "-I", out_dir, "-s", top, "-o", binary] + sources
    with open(compile_log, "w") as log:
        log.write(" ".join(command) + "\n")
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        return False, open(compile_log).read()
    command = ["vvp", "-n", binary] + plusargs
    with open(run_log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            log.write(f"TIMEOUT after {timeout} s\n")
    return True, open(run_log).read()


def compile_errors(log):
    errors = [line.strip() for line in log.splitlines() if re.search(r"error|Unknown module", line, re.I)]
    return errors[:3] or log.strip().splitlines()[-1:]


def icarus_version():
    result = subprocess.run(["iverilog", "-V"], capture_output=True, text=True)
    return (result.stdout.splitlines() or ["iverilog"])[0]

"""Flat gate netlists of the scanout assembler: reading, pin directions, scan chains and clock sources."""

import os
import re
import shlex
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = [ROOT / "macros" / "fakeram7_2048x39.sv", ROOT / "macros" / "fakeram7_64x256.sv"]
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [KIT / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = [KIT / "lef" / f"{name}.lef" for name in ("fakeram7_2048x39", "fakeram7_64x256")]

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CONSTANT = re.compile(r"^\d*'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)$")

TOKEN = re.compile(r"""
      \\(?P<escaped>\S+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<mark>\S)
""", re.X)


class NetlistError(Exception):
    pass


def read_pin_directions(paths=None):
    """Direction of every pin of every cell, from LEF, as {master: {pin: direction}}."""
    pins = {}
    for path in paths or CELL_LEFS + MACRO_LEFS:
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"no LEF {path}")
        master = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
                pins[master][pin] = "INPUT"
            elif words[0] == "DIRECTION" and master and pin:
                pins[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return pins


class Instance:
    __slots__ = ("name", "master", "pins", "spans")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.spans = {}


class Netlist:
    """One flat module. Every bit of every net is named by a string; assign statements join names."""

    def __init__(self, path, top=None):
        self.path = Path(path)
        if not self.path.is_file():
            raise NetlistError(f"no netlist {path}")
        self.text = self.path.read_text()
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.end = None
        self._parent = {}
        self._parse(top)
        self._connect()

    # Reading
    def _tokens(self):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda m: " " * len(m[0]), self.text, flags=re.S)
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            yield kind, match[kind], match.start(), match.end()

    def _parse(self, top):
        stream = _Stream(self._tokens())
        modules = {}
        while not stream.done():
            kind, value, _, _ = stream.next()
            if kind == "name" and value == "module":
                name = stream.next()[1]
                modules[name] = self._module(stream)
        if not modules:
            raise NetlistError(f"no module in {self.path}")
        self.top = top or list(modules)[-1]
        if self.top not in modules:
            raise NetlistError(f"no module {top} in {self.path}")
        self.ports, self.widths, self.instances, self.assigns, self.end = modules[self.top]

    def _module(self, stream):
        ports, widths, instances, assigns = {}, {}, {}, []
        stream.skip_to(";")
        while True:
            kind, value, start, _ = stream.next()
            if value == "endmodule":
                return ports, widths, instances, assigns, start
            if value in ("input", "output", "inout", "wire", "reg", "tri"):
                bounds = None
                if stream.peek()[1] == "[":
                    stream.next()
                    msb = int(stream.next()[1])
                    stream.expect(":")
                    lsb = int(stream.next()[1])
                    stream.expect("]")
                    bounds = (msb, lsb)
                while True:
                    name = stream.next()[1]
                    if bounds:
                        widths[name] = bounds
                    if value in ("input", "output", "inout"):
                        ports[name] = value
                    mark = stream.next()[1]
                    if mark == ";":
                        break
            elif value == "assign":
                left = self._expression(stream, widths)
                stream.expect("=")
                right = self._expression(stream, widths)
                stream.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} near {left[0]}")
                assigns.append((left, right))
            elif kind in ("name", "escaped"):
                master = value
                if stream.peek()[1] == "#":
                    stream.next()
                    stream.skip_group("(", ")")
                name = stream.next()[1]
                instance = Instance(name, master)
                stream.expect("(")
                while stream.peek()[1] != ")":
                    stream.expect(".")
                    pin = stream.next()[1]
                    stream.expect("(")
                    first = stream.peek()[2]
                    if stream.peek()[1] == ")":
                        bits = []
                    else:
                        bits = self._expression(stream, widths)
                    end = stream.peek()[2]
                    stream.expect(")")
                    instance.pins[pin] = bits
                    instance.spans[pin] = (first, end)
                    if stream.peek()[1] == ",":
                        stream.next()
                stream.expect(")")
                stream.expect(";")
                instances[name] = instance
            else:
                raise NetlistError(f"unexpected '{value}' at offset {start} of {self.path}")

    def _expression(self, stream, widths):
        kind, value, _, _ = stream.next()
        if value == "{":
            bits = []
            while True:
                bits += self._expression(stream, widths)
                mark = stream.next()[1]
                if mark == "}":
                    return bits
        if kind == "number":
            return _constant_bits(value)
        if stream.peek()[1] == "[":
            stream.next()
            msb = int(stream.next()[1])
            if stream.peek()[1] == ":":
                stream.next()
                lsb = int(stream.next()[1])
                stream.expect("]")
                return [f"{value}[{index}]" for index in _span(msb, lsb)]
            stream.expect("]")
            return [f"{value}[{msb}]"]
        if value in widths:
            return [f"{value}[{index}]" for index in _span(*widths[value])]
        return [value]

    # Connectivity
    def _find(self, bit):
        parent = self._parent
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    def net(self, bit):
        return self._find(bit)

    def _connect(self):
        for left, right in self.assigns:
            for bit, other in zip(left, right):
                if not other.startswith("'"):
                    a, b = self._find(bit), self._find(other)
                    if a != b:
                        self._parent[a] = b
        self.port_bits = {}
        for name, direction in self.ports.items():
            bits = [f"{name}[{index}]" for index in _span(*self.widths[name])] if name in self.widths else [name]
            for bit in bits:
                self.port_bits[bit] = direction
        self.directions = read_pin_directions()
        unknown = {i.master for i in self.instances.values() if i.master not in self.directions}
        if unknown:
            raise NetlistError(f"cells without LEF: {', '.join(sorted(unknown)[:5])}")
        self.drivers = {}
        self.loads = {}
        for bit, direction in self.port_bits.items():
            net = self._find(bit)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", bit))
            else:
                self.loads.setdefault(net, []).append(("port", bit))
        for instance in self.instances.values():
            for pin, bits in instance.pins.items():
                output = self.pin_direction(instance.master, pin) == "OUTPUT"
                for bit in bits:
                    if bit.startswith("'"):
                        continue
                    net = self._find(bit)
                    if output:
                        self.drivers.setdefault(net, []).append((instance.name, pin))
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin))

    def pin_direction(self, master, pin):
        """LEF direction of a pin; a macro's bus (rd_out) is listed in LEF by its bits."""
        pins = self.directions[master]
        return pins.get(pin) or pins.get(f"{pin}[0]")

    def pin_net(self, instance, pin):
        bits = self.instances[instance].pins.get(pin, [])
        if len(bits) != 1 or bits[0].startswith("'"):
            return None
        return self._find(bits[0])

    def output_pins(self, instance):
        master = self.instances[instance].master
        return [pin for pin, direction in self.directions[master].items() if direction == "OUTPUT"]

    def is_scan_flop(self, instance):
        pins = self.directions[self.instances[instance].master]
        return "SI" in pins and "SE" in pins

    def scan_flops(self):
        return [name for name in self.instances if self.is_scan_flop(name)]

    # Scan chains
    def trace_chain(self, scan_in, scan_outs):
        """Flops from a scan input to a scan output, through buffers and inverters.

        Returns (flops, inversions, end, error); error is None for a whole chain.
        """
        net = self._find(scan_in)
        flops, inversions, seen = [], 0, set()
        while True:
            found = self._next_stage(net, scan_outs)
            if len(found) != 1:
                after = f"flop {len(flops) - 1} ({flops[-1]})" if flops else "the scan input"
                names = ", ".join(f"{kind} {name}" for kind, name, _ in found[:3])
                return flops, inversions, None, (f"{len(found)} scan inputs or outputs follow {after}"
                                                 + (f": {names}" if names else ""))
            kind, name, flips = found[0]
            inversions += flips
            if kind == "port":
                return flops, inversions, name, None
            if name in seen:
                return flops, inversions, None, f"{name} is reached twice"
            seen.add(name)
            flops.append(name)
            outputs = [pin for pin in self.output_pins(name) if self.pin_net(name, pin)]
            if len(outputs) != 1:
                return flops, inversions, None, f"{name} drives {len(outputs)} outputs"
            if outputs[0] == "QN":
                inversions += 1
            net = self.pin_net(name, outputs[0])

    def _next_stage(self, net, scan_outs):
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, flips = queue.pop()
            for owner, pin in self.loads.get(current, []):
                if owner == "port":
                    if pin in scan_outs:
                        found.append(("port", pin, flips))
                    continue
                master = self.instances[owner].master
                if pin == "SI" and self.is_scan_flop(owner):
                    found.append(("flop", owner, flips))
                elif BUFFER.match(master) or INVERTER.match(master):
                    output = self.pin_net(owner, "Y")
                    if output and output not in seen:
                        seen.add(output)
                        queue.append((output, flips + (1 if INVERTER.match(master) else 0)))
        return found

    def clock_source(self, instance, pin="CLK"):
        """Port at the root of a clock pin, through buffers, inverters and clock gates."""
        net = self.pin_net(instance, pin)
        for _ in range(64):
            if net is None:
                return None
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            owner, _ = drivers[0]
            if owner == "port":
                return drivers[0][1]
            master = self.instances[owner].master
            pins = self.directions[master]
            if "CLK" in pins and pins["CLK"] == "INPUT":
                net = self.pin_net(owner, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(owner, "A")
            else:
                return None
        return None


class _Stream:
    def __init__(self, tokens):
        self._tokens = tokens
        self._ahead = []

    def next(self):
        if self._ahead:
            return self._ahead.pop()
        try:
            return next(self._tokens)
        except StopIteration:
            raise NetlistError("the netlist ends early") from None

    def peek(self):
        if not self._ahead:
            self._ahead.append(self.next())
        return self._ahead[-1]

    def done(self):
        if self._ahead:
            return False
        try:
            self._ahead.append(next(self._tokens))
            return False
        except StopIteration:
            return True

    def expect(self, mark):
        token = self.next()
        if token[1] != mark:
            raise NetlistError(f"expected '{mark}', found '{token[1]}' at offset {token[2]}")
        return token

    def skip_to(self, mark):
        while self.next()[1] != mark:
            pass

    def skip_group(self, opening, closing):
        self.expect(opening)
        depth = 1
        while depth:
            value = self.next()[1]
            depth += (value == opening) - (value == closing)


def _span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def _constant_bits(value):
    match = CONSTANT.match(value)
    if not match:
        raise NetlistError(f"constant {value} has no base")
    base, digits = match[1].lower(), match[2].replace("_", "").lower()
    width = int(value.split("'")[0]) if value.split("'")[0] else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [b for digit in digits for b in (list("xxxx") if digit == "x" else list("zzzz") if digit == "z"
                                                 else list(format(int(digit, 16), "04b")))]
    else:
        bits = list(format(int(digits, 8 if base == "o" else 10), "b"))
    bits = (["0"] * width + bits)[-width:]
    return [f"'{bit}" for bit in bits]


def write_cell_models(masters, path, model_dir=None):
    """The kit's simulation models of the given cells, in one file.

    The kit has models of the RVT cells only, so an LVT or SLVT cell gets a copy of its RVT model
    under its own name.
    """
    model_dir = Path(model_dir or KIT / "verilog" / "stdcell")
    files = sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [model_dir / "empty.v"]
    if not all(f.is_file() for f in files) or len(files) < 2:
        raise NetlistError(f"no cell models in {model_dir}")
    modules, primitives = {}, {}
    for model in files:
        text = model.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match[1], match[0])
        for match in re.finditer(r"^module\s+(\w+?)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match[1], match[0])
    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    missing = []
    for master in sorted(set(masters)):
        found = re.match(r"^(\w+?)_ASAP7_75t_(R|L|SL)$", master)
        if not found:
            continue
        body = modules.get(found[1])
        if body is None:
            missing.append(master)
            continue
        body = re.sub(r"^(module\s+\w+?)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{found[2]}", body)
        lines += ["`celldefine", body, "`endcelldefine", ""]
    if missing:
        raise NetlistError(f"no model of {', '.join(missing[:5])}")
    Path(path).write_text("\n".join(lines) + "\n")


def simulator_command(text):
    """The simulator's command line, with a relative program path taken from the current folder."""
    words = shlex.split(text)
    if words and "/" in words[0]:
        words[0] = str(Path(words[0]).resolve())
    return words


def read_chain_order(path):
    """Chains of the stitch's order file, as [(index, clock, length, [flops])]."""
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"no chain order file {path}")
    chains = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "chain":
            chains.append((int(words[1]), words[2], int(words[3]), []))
        elif chains:
            chains[-1][3].append(words[0].replace("\\", ""))
    if not chains:
        raise NetlistError(f"no chains in {path}")
    return chains

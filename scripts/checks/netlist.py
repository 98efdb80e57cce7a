"""Reader for the flat structural Verilog that synthesis and layout write."""

import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
SCAN_OUT_GATE = re.compile(r"^scan_out_gate_\d+$")
INVERTER = re.compile(r"^(INV|CKINV)")
SPARE_PREFIX = "spare_"
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$")


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = []
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def expression_bits(expression):
    """Net names of one connection, most significant first; constants as '1'b0' etc."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expression_bits(part))
        return bits
    return [clean(expression)]


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.assigns = {}
        self.loads = {}
        self.drivers = {}
        self.module = None
        self._read(path)
        self._index()

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+)", text)
        if len(modules) != 1:
            raise NetlistError("%s holds %d modules, expected one flat module" % (path, len(modules)))
        self.module = modules[0]
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = PORT_DECLARATION.match(statement)
            if declaration:
                direction, high, low, names = declaration.groups()
                for name in split_top(names):
                    name = clean(name)
                    if high is None:
                        self.ports[name] = direction
                    else:
                        step = 1 if int(low) <= int(high) else -1
                        for bit in range(int(low), int(high) + step, step):
                            self.ports["%s[%d]" % (name, bit)] = direction
                continue
            if re.match(r"^(wire|reg|supply0|supply1|tri)\b", statement):
                continue
            if statement.startswith("assign"):
                target, source = statement[len("assign"):].split("=", 1)
                target_bits = expression_bits(target)
                source_bits = expression_bits(source)
                if len(target_bits) != len(source_bits):
                    raise NetlistError("unparsed assign: %s" % statement[:120])
                for left, right in zip(target_bits, source_bits):
                    self.assigns[left] = right
                continue
            match = re.match(r"^(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*)\)$", statement, re.S)
            if not match:
                raise NetlistError("unparsed statement: %s" % statement[:120])
            cell, name, connections = match.groups()
            pins = {}
            for connection in split_top(connections):
                connection = connection.strip()
                if not connection:
                    continue
                pin = re.match(r"^\.\s*(\w+)\s*\((.*)\)$", connection, re.S)
                if not pin:
                    raise NetlistError("unparsed connection in %s: %s" % (clean(name), connection[:80]))
                pins[pin.group(1)] = expression_bits(pin.group(2))
            self.instances[clean(name)] = Instance(clean(name), clean(cell), pins)

    def _index(self):
        for instance in self.instances.values():
            for pin, bits in instance.pins.items():
                table = self.drivers if pin in OUTPUT_PINS else self.loads
                for position, net in enumerate(bits):
                    if table is self.drivers:
                        table[net] = (instance, pin, position)
                    else:
                        table.setdefault(net, []).append((instance, pin, position))
        for target, source in self.assigns.items():
            self.loads.setdefault(source, []).append((None, target, 0))

    def net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]

    def scan_flops(self):
        return [i for i in self.instances.values() if "SI" in i.pins and "SE" in i.pins and not i.name.startswith(SPARE_PREFIX)]

    def spare_flops(self):
        return [i for i in self.instances.values() if "SI" in i.pins and "SE" in i.pins and i.name.startswith(SPARE_PREFIX)]


def scan_sinks(netlist, net, flops):
    """Scan inputs and ports reached from a net through buffers, inverters and assigns, with their inversions."""
    sinks = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin, _ in netlist.loads.get(current, []):
            if instance is None and pin in netlist.ports:
                sinks.append(("port", pin, inversions))
            elif instance is None:
                queue.append((pin, inversions))
            elif pin == "SI" and instance.name in flops:
                sinks.append(("flop", instance, inversions))
            elif pin == "A" and instance.cell.startswith("AND2") and SCAN_OUT_GATE.match(instance.name):
                # the layout gates each chain end with test_mode and scan_en before its port
                output = netlist.net(instance, "Y")
                if output in netlist.ports:
                    sinks.append(("port", output, inversions))
                elif output is not None:
                    queue.append((output, inversions))
            elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                output = netlist.net(instance, "Y")
                passed = inversions + (1 if INVERTER.match(instance.cell) else 0)
                if output in netlist.ports:
                    sinks.append(("port", output, passed))
                elif output is not None:
                    queue.append((output, passed))
    return sinks


def trace_chains(netlist, count):
    """Follow each chain from scan_in through buffers, inverters and scan flops to scan_out."""
    flops = {i.name for i in netlist.scan_flops()}
    chains = []
    for chain in range(count):
        members = []
        inversions = 0
        fault = None
        net = "scan_in[%d]" % chain
        if net not in netlist.ports:
            chains.append({"chain": chain, "flops": [], "inversions": 0, "fault": "no port " + net})
            continue
        visited = set()
        while True:
            sinks = scan_sinks(netlist, net, flops)
            onward = [s for s in sinks if s[0] == "flop"]
            ends = [s for s in sinks if s[0] == "port" and s[1] == "scan_out[%d]" % chain]
            if not onward and len(ends) == 1:
                inversions += ends[0][2]
                break
            if len(onward) != 1:
                fault = "chain forks or stops after %d flops at net %s (%d scan inputs, ports %s)" % (
                    len(members), net, len(onward), ",".join(s[1] for s in sinks if s[0] == "port") or "none")
                break
            _, instance, passed = onward[0]
            if instance.name in visited:
                fault = "chain loops at %s" % instance.name
                break
            visited.add(instance.name)
            members.append(instance)
            inversions += passed + (1 if "QN" in instance.pins else 0)
            net = netlist.net(instance, "QN") or netlist.net(instance, "Q")
            if net is None:
                fault = "chain ends at the unconnected output of %s" % instance.name
                break
        chains.append({"chain": chain, "flops": members, "inversions": inversions, "fault": fault})
    return chains


def clock_root(netlist, instance, pin="CLK"):
    """First net on the clock path back from a pin that is driven by neither a buffer nor an inverter."""
    net = netlist.net(instance, pin)
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return net
        cell = driver[0].cell
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return net
        net = netlist.net(driver[0], "A")
    return net


def instance_span(text, name):
    """Start and end offsets of an instance statement in netlist text."""
    escaped = re.escape(name)
    match = re.search(r"(?m)^\s*\S+\s+(?:\\" + escaped + r"\s|" + escaped + r"\s*\()", text)
    if not match:
        raise NetlistError("no instance %s" % name)
    end = text.index(";", match.end())
    return match.start(), end + 1


def set_pin(text, name, pin, expression):
    """Connect one pin of an instance to another expression, in netlist text."""
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\.\s*" + pin + r"\s*\([^()]*\)", ".%s(%s)" % (pin, expression), statement)
    if count != 1:
        raise NetlistError("%s has no single pin %s" % (name, pin))
    return text[:start] + changed + text[end:]


def add_statements(text, statements):
    """Add declarations and instances at the end of the module, in netlist text."""
    position = text.rindex("endmodule")
    return text[:position] + "".join(" %s\n" % s for s in statements) + text[position:]

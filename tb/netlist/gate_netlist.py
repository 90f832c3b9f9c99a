import re

STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])*;")
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;")

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
FLOP_PREFIXES = ("SDF", "DFF", "ASYNC_DFF")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def inverting(master):
    return master.startswith(("INV", "CKINV"))


def buffering(master):
    return master.startswith(("BUF", "HB", "CKBUF"))


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        if not text.rstrip().endswith("endmodule") or ";" not in text:
            raise ValueError("no module, or one without its end")
        start = text.index(";") + 1
        end = text.rindex("endmodule")
        self.path = path
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.alias = {}
        self.inputs = set()
        for match in STATEMENT.finditer(text, start, end):
            statement = match.group(0).strip()
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*);", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                if kind == "input":
                    for port in map(plain, re.findall(r"\\\S+\s|[^\s,]+", names)):
                        if high is None:
                            self.inputs.add(port)
                        else:
                            bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                            self.inputs.update(f"{port}[{bit}]" for bit in bits)
                continue
            assign = ASSIGN.fullmatch(statement)
            if assign:
                self.alias[plain(assign.group(1))] = plain(assign.group(2))
                continue
            instance = INSTANCE.fullmatch(statement)
            if not instance:
                raise ValueError(f"{path}: statement not understood: {statement[:120]!r}")
            master, name = instance.group(1), plain(instance.group(2))
            pins = {pin: plain(net) for pin, net in PIN.findall(instance.group(3))}
            self.cells[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (name, pin)
        if text[end:].strip() != "endmodule":
            raise ValueError(f"{path}: more than one module")

    def trace_back(self, net):
        """Follow a net back through buffers and inverters to a flop output or a port.

        Returns (kind, name, pin, inverters), where kind is flop, port, cell, undriven or loop.
        """
        inverters = 0
        seen = set()
        while True:
            if net in seen:
                return ("loop", net, None, inverters)
            seen.add(net)
            if net in self.alias:
                net = self.alias[net]
                continue
            if net in self.inputs:
                return ("port", net, None, inverters)
            if net not in self.driver:
                return ("undriven", net, None, inverters)
            name, pin = self.driver[net]
            master = self.cells[name]
            if master.startswith(FLOP_PREFIXES):
                return ("flop", name, pin, inverters)
            if inverting(master):
                inverters += 1
            elif not buffering(master):
                return ("cell", name, pin, inverters)
            net = self.pins[name]["A"]


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def reconnect(text, instance, pin, net):
    """Return the netlist text with one pin of one instance moved to another net."""
    found = re.search(rf"\s{re.escape(verilog_name(instance))}\s*\(", text)
    if not found:
        raise ValueError(f"instance {instance} not found")
    start = found.start()
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\((\\\S+\s|[^()\s]*)\)", f".{pin}({verilog_name(net)})", statement)
    if count != 1:
        raise ValueError(f"pin {pin} of {instance} found {count} times")
    return text[:start] + changed + text[end:]

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTIONS = ("input", "output", "inout")


def plain(name):
    """An identifier without its escape."""
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    """An identifier as Verilog must write it, escaped where it is not a plain one."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # in order of the header
        self.directions = {}     # port: direction
        self.ranges = {}         # port or wire: (msb, lsb)
        self.instances = {}      # name: (master, {pin: [bits, msb first]})
        self.assigns = []        # (target bit, source bit)

    def bits(self, name):
        """The bits of a port or wire, msb first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]


class Netlist:
    def __init__(self):
        self.modules = {}

    def read(self, path):
        with open(path) as file:
            text = COMMENT.sub(" ", file.read())
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                position = self._module(tokens, position + 1)
            else:
                position += 1

    def _module(self, tokens, position):
        module = Module(plain(tokens[position]))
        self.modules[module.name] = module
        position += 1
        if tokens[position] == "(":
            end = tokens.index(")", position)
            module.ports = [plain(t) for t in tokens[position + 1:end] if t != ","]
            position = end + 1
        position += 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            word = statement[0]
            if word in DIRECTIONS or word in ("wire", "tri", "supply0", "supply1"):
                self._declaration(module, statement)
            elif word == "assign":
                equals = statement.index("=")
                targets = self._expression(module, statement[1:equals])
                sources = self._expression(module, statement[equals + 1:])
                module.assigns.extend(zip(targets, sources))
            else:
                self._instance(module, statement)
        return position + 1

    def _declaration(self, module, statement):
        words = statement[1:]
        if words and words[0] in ("wire", "logic", "reg"):
            words = words[1:]
        span = None
        if words and words[0] == "[":
            close = words.index("]")
            msb, lsb = words[1], words[3]
            span = (int(msb), int(lsb))
            words = words[close + 1:]
        for name in (plain(w) for w in words if w != ","):
            if span:
                module.ranges[name] = span
            if statement[0] in DIRECTIONS:
                module.directions[name] = statement[0]

    def _instance(self, module, statement):
        master, name = plain(statement[0]), plain(statement[1])
        pins = {}
        position = statement.index("(") + 1
        while position < len(statement) - 1:
            if statement[position] == ".":
                pin = plain(statement[position + 1])
                depth, start = 0, position + 2
                for index in range(start, len(statement)):
                    depth += {"(": 1, ")": -1}.get(statement[index], 0)
                    if depth == 0:
                        break
                pins[pin] = self._expression(module, statement[start + 1:index])
                position = index + 1
            else:
                position += 1
        module.instances[name] = (master, pins)

    def _expression(self, module, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            bits, part = [], []
            for token in tokens[1:-1] + [","]:
                if token == "," and part:
                    bits.extend(self._expression(module, part))
                    part = []
                elif token != ",":
                    part.append(token)
            return bits
        if "'" in tokens[0]:
            return ["'" + tokens[0].split("'")[1][1:]]
        name = plain(tokens[0])
        if len(tokens) == 1:
            return module.bits(name)
        if tokens[1] == "[" and tokens[3] == "]":
            return ["%s[%s]" % (name, tokens[2])]
        if tokens[1] == "[" and tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        raise ValueError("cannot read the connection %s in %s" % (" ".join(tokens), module.name))

    def pin_bits(self, master, pin, width):
        """Names of a pin's bits, msb first, as the master's ports name them."""
        module = self.modules.get(master)
        if module is not None and pin in module.ranges:
            return module.bits(pin)
        if width == 1:
            return [pin]
        return ["%s[%d]" % (pin, i) for i in range(width - 1, -1, -1)]


def model_directions(paths):
    """{module: {port: direction}} from cell and RAM models, in either port style."""
    found = {}
    name = r"(?!input\b|output\b|inout\b)[A-Za-z_]\w*"
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire\b|logic\b|reg\b)?\s*(?:\[[^\]]*\])?\s*"
                             r"(%s(?:\s*,\s*%s)*)" % (name, name))
    for path in paths:
        with open(path) as file:
            text = COMMENT.sub(" ", file.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = found.setdefault(match.group(1), {})
            for direction, names in declaration.findall(match.group(2)):
                for port in names.split(","):
                    ports[port.strip()] = direction
    return found

"""Reader for the flat structural Verilog that the router writes."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-FxXzZ_]+|\[\d+:\d+\]|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        """Bit names of a port, most significant first."""
        width = self.ports[name][1]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def split_statements(stream):
    statement = []
    for token in stream:
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule",):
            if statement:
                yield statement
            yield ["endmodule"]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def expression_bits(words, module):
    """Net bits of a connection: a name, a bit, a bus or a concatenation."""
    bits = []
    for word in words:
        if word in ("{", "}", ","):
            continue
        if word in module.ports and module.ports[word][1] is not None:
            bits.extend(module.bits(word))
        else:
            bits.append(word)
    return bits


def read(paths):
    """Modules of the files, by name."""
    modules = {}
    module = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for statement in split_statements(tokens(text)):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout"):
                width = None
                names = statement[1:]
                if names and names[0].startswith("["):
                    high, low = names[0][1:-1].split(":")
                    width = (int(high), int(low))
                    names = names[1:]
                for name in names:
                    if name != ",":
                        module.ports[name] = (head, width)
            elif head in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                equals = statement.index("=")
                left = expression_bits(statement[1:equals], module)
                right = expression_bits(statement[equals + 1:], module)
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                read_instance(statement, module)
    return modules


def read_instance(statement, module):
    master, name = statement[0], statement[1]
    pins = {}
    position = 3
    while position < len(statement):
        if statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            start = position + 3
            end = start
            while end < len(statement):
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = expression_bits(statement[start:end], module)
            position = end + 1
        else:
            position += 1
    module.instances[name] = (master, pins)

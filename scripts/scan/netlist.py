# Structural Verilog netlist reader
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|'[01])
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f'{path}: cannot read "{text[position:position + 40]}"')
        position = match.end()
        kind = match.lastgroup
        if kind == 'space':
            continue
        value = match.group(kind)
        if kind == 'escaped':
            value = value[1:]
            kind = 'name'
        tokens.append((kind, value))
    if position != len(text):
        raise ValueError(f'{path}: cannot read "{text[position:position + 40]}"')
    return tokens


def constant_bits(text):
    if text in ("'0", "'1"):
        return [f"1'b{text[1]}"]
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace('_', '')
    if base == 'b':
        bits = digits
    elif base == 'h':
        bits = ''.join(format(int(digit, 16), '04b') if digit not in 'xXzZ' else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), 'b')
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, '0')[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net, MSB first."""
        if name in self.ranges:
            start, end = self.ranges[name]
            step = -1 if start >= end else 1
            return [f'{name}[{index}]' for index in range(start, end + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ('end', '')

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise ValueError(f'{self.path}: expected "{value}", found "{token[1]}" near token {self.index}')
        self.index += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ';':
            pass

    def range(self):
        self.take('[')
        start = int(self.take()[1])
        self.take(':')
        end = int(self.take()[1])
        self.take(']')
        return start, end

    def expression(self, module):
        """Return the bits of a connection, MSB first."""
        token = self.peek()
        if token[1] == '{':
            self.take('{')
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ',':
                    self.take(',')
                    continue
                self.take('}')
                return bits
        if token[0] == 'constant':
            self.take()
            return constant_bits(token[1])
        if token[0] != 'name':
            raise ValueError(f'{self.path}: unexpected "{token[1]}" in a connection')
        self.take()
        name = token[1]
        if self.peek()[1] == '[':
            self.take('[')
            start = int(self.take()[1])
            if self.peek()[1] == ':':
                self.take(':')
                end = int(self.take()[1])
                self.take(']')
                step = -1 if start >= end else 1
                return [f'{name}[{index}]' for index in range(start, end + step, step)]
            self.take(']')
            return [f'{name}[{start}]']
        return module.bits(name)

    def module(self):
        self.take('module')
        module = Module(self.take()[1])
        if self.peek()[1] == '(':
            self.take('(')
            while self.peek()[1] != ')':
                token = self.take()
                if token[0] == 'name':
                    module.ports.append(token[1])
            self.take(')')
        self.take(';')
        while True:
            keyword = self.peek()[1]
            if keyword == 'endmodule':
                self.take()
                return module
            if keyword in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'):
                self.take()
                span = self.range() if self.peek()[1] == '[' else None
                while True:
                    name = self.take()[1]
                    if span:
                        module.ranges[name] = span
                    if keyword in ('input', 'output', 'inout'):
                        module.direction[name] = keyword
                    if self.peek()[1] == ',':
                        self.take(',')
                        continue
                    self.take(';')
                    break
            elif keyword == 'assign':
                self.take()
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                if len(left) != len(right):
                    raise ValueError(f'{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}')
                module.assigns.extend(zip(left, right))
            elif self.peek()[0] == 'name':
                cell = self.take()[1]
                if self.peek()[1] == '#':
                    raise ValueError(f'{self.path}: parameters on {cell} are not supported')
                name = self.take()[1]
                connections = {}
                self.take('(')
                while self.peek()[1] != ')':
                    self.take('.')
                    pin = self.take()[1]
                    self.take('(')
                    bits = [] if self.peek()[1] == ')' else self.expression(module)
                    self.take(')')
                    connections[pin] = bits
                    if self.peek()[1] == ',':
                        self.take(',')
                self.take(')')
                self.take(';')
                module.instances.append((cell, name, connections))
            else:
                raise ValueError(f'{self.path}: unexpected "{keyword}" in module {module.name}')


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        parser = Parser(tokenize(text, path), path)
        while parser.peek()[0] != 'end':
            if parser.peek()[1] == 'module':
                module = parser.module()
                modules[module.name] = module
            else:
                parser.skip_statement()
    return modules

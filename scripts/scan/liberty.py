# Liberty cell reader
import gzip
import re

TOKEN = re.compile(r'''
    (?P<open>[A-Za-z_][\w.]*)\s*\(\s*(?P<args>[^)]*?)\s*\)\s*\{
  | (?P<close>\})
  | (?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;
  | (?P<complex>[A-Za-z_][\w.]*)\s*\((?:[^()"]|"(?:[^"\\]|\\.)*")*\)\s*;
''', re.VERBOSE | re.DOTALL)

COMMENT = re.compile(r'/\*.*?\*/', re.DOTALL)
TABLE = re.compile(r'\b(?:values|index_\d)\s*\([^)]*\)\s*;')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value.replace('\\\n', ' ').strip()


def read_groups(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = COMMENT.sub('', handle.read())
    text = TABLE.sub('', text.replace('\\\n', ' '))
    root = Group('root', '')
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group('open'):
            group = Group(match.group('open'), unquote(match.group('args')))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group('close'):
            if len(stack) == 1:
                raise ValueError(f'{path}: unbalanced braces')
            stack.pop()
        elif match.group('simple'):
            stack[-1].attrs[match.group('simple')] = unquote(match.group('value'))
    if len(stack) != 1:
        raise ValueError(f'{path}: unterminated group {stack[-1].kind} ({stack[-1].args})')
    return root


# Boolean functions, parsed to nested tuples: ('var', name), ('const', 0|1), ('not', x), ('and'|'or'|'xor', a, b)
FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<const>[01])\b|(?P<op>[!'()*&+|^]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == '':
                break
            raise ValueError(f'cannot parse function "{text}" at {position}')
        position = match.end()
        if match.group('name'):
            tokens.append(('var', match.group('name')))
        elif match.group('const'):
            tokens.append(('const', int(match.group('const'))))
        else:
            tokens.append(('op', match.group('op')))
    tokens.append(('end', None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token[0] in ('var', 'const') or token == ('op', '(') or token == ('op', '!')

    # Precedence from high to low: negation, xor, and (also by juxtaposition), or
    def primary():
        token = take()
        if token == ('op', '!'):
            node = ('not', primary())
        elif token == ('op', '('):
            node = expression()
            if take() != ('op', ')'):
                raise ValueError(f'unbalanced parentheses in "{text}"')
        elif token[0] in ('var', 'const'):
            node = token
        else:
            raise ValueError(f'unexpected {token[1]} in "{text}"')
        while peek() == ('op', "'"):
            take()
            node = ('not', node)
        return node

    def xor_term():
        node = primary()
        while peek() == ('op', '^'):
            take()
            node = ('xor', node, primary())
        return node

    def and_term():
        node = xor_term()
        while peek() in (('op', '*'), ('op', '&')) or starts_operand(peek()):
            if peek()[0] == 'op' and peek()[1] in '*&':
                take()
            node = ('and', node, xor_term())
        return node

    def expression():
        node = and_term()
        while peek() in (('op', '+'), ('op', '|')):
            take()
            node = ('or', node, and_term())
        return node

    tree = expression()
    if peek()[0] != 'end':
        raise ValueError(f'trailing text in "{text}"')
    return tree


def to_verilog(tree, rename=lambda name: name):
    kind = tree[0]
    if kind == 'var':
        return rename(tree[1])
    if kind == 'const':
        return "1'b1" if tree[1] else "1'b0"
    if kind == 'not':
        return f'~{to_verilog(tree[1], rename)}'
    symbol = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({to_verilog(tree[1], rename)} {symbol} {to_verilog(tree[2], rename)})'


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def bus_width(library, group):
    bus_type = group.attrs.get('bus_type')
    for type_group in library.find('type'):
        if type_group.args == bus_type:
            width = int(type_group.attrs.get('bit_width', '1'))
            start = int(type_group.attrs.get('bit_from', str(width - 1)))
            end = int(type_group.attrs.get('bit_to', '0'))
            return start, end
    raise ValueError(f'bus {group.args} has unknown type {bus_type}')


def read_cells(paths):
    """Return {cell: description} with ports, output functions and sequential state."""
    cells = {}
    for path in paths:
        root = read_groups(path)
        for library in root.find('library'):
            for cell in library.find('cell'):
                ports = []
                functions = {}
                for group in cell.groups:
                    if group.kind not in ('pin', 'bus'):
                        continue
                    direction = group.attrs.get('direction', '')
                    if direction not in ('input', 'output', 'inout'):
                        continue
                    port = {'name': group.args, 'direction': direction}
                    if group.kind == 'bus':
                        port['range'] = bus_width(library, group)
                    for attribute in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin',
                                      'clock_gate_out_pin'):
                        if group.attrs.get(attribute) == 'true':
                            port['role'] = attribute
                    ports.append(port)
                    function = group.attrs.get('function') or group.attrs.get('state_function')
                    if direction == 'output' and function:
                        functions[group.args] = function
                description = {'library': path, 'ports': ports, 'functions': functions}
                for kind in ('ff', 'latch'):
                    for group in cell.find(kind):
                        state = [name.strip() for name in group.args.split(',')]
                        description[kind] = dict(group.attrs, state=state)
                if cell.find('statetable'):
                    description['statetable'] = True
                gating = cell.attrs.get('clock_gating_integrated_cell')
                if gating:
                    description['clock_gate'] = gating
                cells[cell.args] = description
    return cells

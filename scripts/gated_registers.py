#!/usr/bin/env python3
# ===========================================================================
# gated_registers.py : register clock gates and their registers from RTL
# ===========================================================================

import argparse
import re
import sys
from dataclasses import dataclass, field

GATE_MODULE = "clock_gate"
MUX_MODULE = "clock_mux"
GATE_PREFIX = "u_cg_"
RESET_NAME = re.compile(r"(^|_)(rst|reset)(_|$)")

# Reset of each clock port of the top, in the order the bench numbers them
DOMAINS = {"clk_fs": ("fs", "rst_fs_n"), "clk_cfg": ("cfg", "rst_cfg_n")}
DOMAIN_INDEX = {"fs": 0, "cfg": 1}


class ParseError(Exception):
    pass


# ---------------------------------------------------------------------------
# Tokens
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>(?:\d[\d_]*)?'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d[\d_]*(?:\.\d+)?(?:[a-z]+)?|'[01xXzZ])
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<operator><<<=|>>>=|===|!==|<<<|>>>|\|->|\|=>|<=|>=|==|!=|&&|\|\||<<|>>|\+:|-:|::|\+\+|--|\*\*|->|\#\#|[-+*/%&|^~!<>=?:;,.(){}\[\]@\#'])
""", re.VERBOSE | re.DOTALL)


@dataclass
class Token:
    kind: str
    text: str
    line: int


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append(Token(kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


# ---------------------------------------------------------------------------
# Syntax tree
# ---------------------------------------------------------------------------

@dataclass
class Declaration:
    name: str
    unpacked: int
    line: int


@dataclass
class Connection:
    port: str
    tokens: list


@dataclass
class Instance:
    module: str
    name: str
    parameters: dict
    connections: list
    line: int


@dataclass
class Assign:
    target: list
    source: list
    line: int


@dataclass
class Write:
    target: list
    conditions: list
    line: int


@dataclass
class Process:
    kind: str
    clock: str
    writes: list
    reads: list
    line: int


@dataclass
class Generate:
    variable: str
    start: list
    condition: list
    label: str
    items: list
    line: int


@dataclass
class Conditional:
    condition: list
    label: str
    items: list
    other: list
    line: int


@dataclass
class Module:
    name: str
    path: str
    parameters: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    items: list = field(default_factory=list)
    symbols: set = field(default_factory=set)
    types: set = field(default_factory=set)


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0
        self.types = set()
        self.symbols = set()

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return Token("end", "", self.tokens[-1].line if self.tokens else 0)

    def fail(self, text):
        token = self.peek()
        raise ParseError(f"{self.path}:{token.line}: {text} at {token.text!r}")

    def take(self, expected=None):
        token = self.peek()
        if token.kind == "end":
            self.fail("unexpected end of file")
        if expected is not None and token.text != expected:
            self.fail(f"expected {expected!r}")
        self.index += 1
        return token

    def take_name(self):
        token = self.take()
        if token.kind != "name":
            self.index -= 1
            self.fail("expected a name")
        return token.text

    def at(self, *texts):
        return self.peek().text in texts

    # Balanced token run up to one of the stop texts at depth 0
    def until(self, *stops):
        depth = 0
        result = []
        while True:
            token = self.peek()
            if token.kind == "end":
                self.fail(f"no {stops[0]!r} found")
            if depth == 0 and token.text in stops:
                return result
            if token.text in "([{":
                depth += 1
            elif token.text in ")]}":
                depth -= 1
                if depth < 0:
                    self.fail("unbalanced bracket")
            result.append(self.take())

    def group(self, opening, closing):
        self.take(opening)
        inner = self.until(closing)
        self.take(closing)
        return inner

    # -----------------------------------------------------------------------
    # Modules
    # -----------------------------------------------------------------------

    def source(self):
        modules = []
        while self.peek().kind != "end":
            if self.at("module"):
                modules.append(self.module())
            else:
                self.fail("only modules are read")
        return modules

    def module(self):
        self.take("module")
        module = Module(self.take_name(), self.path)
        self.types = module.types
        self.symbols = module.symbols
        if self.at("#"):
            self.take("#")
            self.take("(")
            while not self.at(")"):
                if self.at("parameter"):
                    self.take()
                entry = self.until(",", ")")
                name, value = self.parameter(entry)
                module.parameters[name] = value
                if self.at(","):
                    self.take()
            self.take(")")
        self.take("(")
        direction = None
        while not self.at(")"):
            if self.at("input", "output", "inout"):
                direction = self.take().text
            if direction is None:
                self.fail("non-ANSI port list")
            entry = self.until(",", ")")
            name = self.declared_name(entry)
            module.ports[name] = direction
            module.items.append(Declaration(name, self.unpacked_count(entry), entry[0].line))
            if self.at(","):
                self.take()
        self.take(")")
        self.take(";")
        module.items.extend(self.items("endmodule"))
        self.take("endmodule")
        return module

    def parameter(self, entry):
        if "=" not in [token.text for token in entry]:
            raise ParseError(f"{self.path}:{entry[0].line}: parameter without a value")
        split = [token.text for token in entry].index("=")
        names = [token.text for token in entry[:split] if token.kind == "name"]
        return names[-1], entry[split + 1:]

    # Name of a declaration: the last name before any unpacked dimension
    def declared_name(self, entry):
        depth = 0
        name = None
        for token in entry:
            if token.text in "([{":
                depth += 1
            elif token.text in ")]}":
                depth -= 1
            elif depth == 0 and token.text == "=":
                break
            elif depth == 0 and token.kind == "name":
                name = token.text
        if name is None:
            raise ParseError(f"{self.path}:{entry[0].line}: declaration without a name")
        return name

    def unpacked_count(self, entry):
        depth = 0
        seen_name = False
        count = 0
        for token in entry:
            if token.text == "=" and depth == 0:
                break
            if token.text == "[":
                if depth == 0 and seen_name:
                    count += 1
                depth += 1
            elif token.text == "]":
                depth -= 1
            elif depth == 0 and token.kind == "name" and token.text not in (
                    "logic", "wire", "reg", "signed", "unsigned", "bit", "int", "integer"):
                seen_name = True
        return count

    # -----------------------------------------------------------------------
    # Module items
    # -----------------------------------------------------------------------

    def items(self, *ends):
        items = []
        while not self.at(*ends):
            token = self.peek()
            if token.kind == "end":
                self.fail("unexpected end of file")
            text = token.text
            if text in ("parameter", "localparam"):
                self.take()
                entry = self.until(";")
                self.take(";")
                for part in self.split_commas(entry):
                    name, value = self.parameter(part)
                    items.append(("parameter", name, value))
            elif text in ("logic", "wire", "reg", "bit", "int", "integer") or (
                    text in self.types and self.peek(1).kind == "name"):
                entry = self.until(";")
                self.take(";")
                if "=" in [token.text for token in entry]:
                    raise ParseError(f"{self.path}:{token.line}: declaration with an initial value")
                for part in self.declaration_parts(entry):
                    items.append(Declaration(self.declared_name(part), self.unpacked_count(part), token.line))
            elif text == "typedef":
                entry = self.until(";")
                self.take(";")
                if not any(token.text == "enum" for token in entry) or entry[-1].kind != "name":
                    raise ParseError(f"{self.path}:{token.line}: only enum types are read")
                self.types.add(entry[-1].text)
                opening = [t.text for t in entry].index("{")
                for part in self.split_commas(entry[opening + 1:-2]):
                    self.symbols.add(part[0].text)
            elif text == "function":
                header = self.until("(")
                self.symbols.add(header[-1].text)
                while not self.at("endfunction"):
                    if self.peek().kind == "end":
                        self.fail("no endfunction")
                    self.take()
                self.take("endfunction")
            elif text == "assign":
                self.take()
                target = self.until("=")
                self.take("=")
                source = self.until(";")
                self.take(";")
                items.append(Assign(target, source, token.line))
            elif text == "always_ff":
                items.append(self.always_ff())
            elif text == "always_comb":
                self.take()
                writes, reads = [], []
                self.statement(writes, reads, [], blocking=True)
                items.append(Process("comb", None, writes, reads, token.line))
            elif text in ("assert", "assume", "cover"):
                self.until(";")
                self.take(";")
            elif text == "for":
                items.append(self.generate_for())
            elif text == "if":
                items.append(self.generate_if())
            elif token.kind == "name" and self.peek(1).text == ":" and self.peek(2).text in (
                    "assert", "assume", "cover"):
                self.until(";")
                self.take(";")
            elif token.kind == "name" and (self.peek(1).text == "#" or (
                    self.peek(1).kind == "name" and self.peek(2).text == "(")):
                items.append(self.instance())
            elif text == ";":
                self.take()
            else:
                self.fail("unknown module item")
        return items

    def split_commas(self, entry):
        parts, current, depth = [], [], 0
        for token in entry:
            if token.text in "([{":
                depth += 1
            elif token.text in ")]}":
                depth -= 1
            if depth == 0 and token.text == ",":
                parts.append(current)
                current = []
            else:
                current.append(token)
        parts.append(current)
        return parts

    # "logic [3:0] a, b [2];" gives one part per name, each with the type
    def declaration_parts(self, entry):
        parts = self.split_commas(entry)
        first = parts[0]
        name_at = max(index for index, token in enumerate(first)
                      if token.kind == "name" and self.declared_name(first) == token.text)
        prefix = first[:name_at]
        return [first] + [prefix + part for part in parts[1:]]

    def instance(self):
        line = self.peek().line
        module = self.take_name()
        parameters = {}
        if self.at("#"):
            self.take("#")
            for port, tokens in self.named_list():
                parameters[port] = tokens
        name = self.take_name()
        if self.at("["):
            self.fail("instance arrays are not read")
        connections = [Connection(port, tokens) for port, tokens in self.named_list()]
        self.take(";")
        return Instance(module, name, parameters, connections, line)

    def named_list(self):
        self.take("(")
        result = []
        while not self.at(")"):
            if not self.at("."):
                self.fail("only named connections are read")
            self.take(".")
            port = self.take_name()
            result.append((port, self.group("(", ")")))
            if self.at(","):
                self.take()
            elif not self.at(")"):
                self.fail("expected ',' or ')'")
        self.take(")")
        return result

    def generate_for(self):
        line = self.peek().line
        self.take("for")
        self.take("(")
        self.take("genvar")
        variable = self.take_name()
        self.take("=")
        start = self.until(";")
        self.take(";")
        condition = self.until(";")
        self.take(";")
        step = [token.text for token in self.until(")")]
        self.take(")")
        if step not in ([variable, "++"], ["++", variable]):
            raise ParseError(f"{self.path}:{line}: generate loop step other than ++")
        self.take("begin")
        if not self.at(":"):
            self.fail("generate loop without a label")
        self.take(":")
        label = self.take_name()
        items = self.items("end")
        self.take("end")
        return Generate(variable, start, condition, label, items, line)

    # "if (C) begin : a ... end else begin : b ... end", the else optional
    def generate_if(self):
        line = self.peek().line
        self.take("if")
        condition = self.group("(", ")")
        label, items = self.generate_block()
        other = None
        if self.at("else"):
            self.take("else")
            other = [self.generate_if()] if self.at("if") else [self.generate_block()]
        return Conditional(condition, label, items, other or [], line)

    def generate_block(self):
        self.take("begin")
        if not self.at(":"):
            self.fail("generate block without a label")
        self.take(":")
        label = self.take_name()
        items = self.items("end")
        self.take("end")
        return label, items

    # -----------------------------------------------------------------------
    # Processes
    # -----------------------------------------------------------------------

    def always_ff(self):
        line = self.peek().line
        self.take("always_ff")
        self.take("@")
        event = self.group("(", ")")
        if len(event) != 2 or event[0].text != "posedge" or event[1].kind != "name":
            raise ParseError(f"{self.path}:{line}: always_ff on other than a rising edge of one net")
        writes, reads = [], []
        self.statement(writes, reads, [], blocking=False)
        return Process("ff", event[1].text, writes, reads, line)

    def statement(self, writes, reads, conditions, blocking):
        token = self.peek()
        text = token.text
        if text == "begin":
            self.take()
            if self.at(":"):
                self.take()
                self.take_name()
            while not self.at("end"):
                if self.at("logic", "int", "integer", "bit"):
                    raise ParseError(f"{self.path}:{self.peek().line}: declaration inside a process")
                self.statement(writes, reads, conditions, blocking)
            self.take("end")
            if self.at(":"):
                self.take()
                self.take_name()
        elif text in ("if", "unique", "priority") and (text == "if" or self.peek(1).text == "if"):
            if text != "if":
                self.take()
            self.take("if")
            condition = self.group("(", ")")
            reads.extend(condition)
            self.statement(writes, reads, conditions + [condition], blocking)
            if self.at("else"):
                self.take()
                self.statement(writes, reads, conditions, blocking)
        elif text in ("case", "casez", "unique", "priority"):
            if text in ("unique", "priority"):
                self.take()
            self.take()
            reads.extend(self.group("(", ")"))
            while not self.at("endcase"):
                if self.at("default"):
                    self.take()
                    if self.at(":"):
                        self.take()
                else:
                    reads.extend(self.until(":"))
                    self.take(":")
                self.statement(writes, reads, conditions, blocking)
            self.take("endcase")
        elif text == "for":
            self.take()
            header = self.group("(", ")")
            if len(header) < 2 or header[0].text not in ("int", "integer", "genvar") or header[1].kind != "name":
                raise ParseError(f"{self.path}:{token.line}: loop without its own int variable")
            self.symbols.add(header[1].text)
            reads.extend(header[2:])
            self.statement(writes, reads, conditions, blocking)
        elif text == ";":
            self.take()
        elif token.kind == "name" or text == "{":
            target = self.until("<=", "=", ";")
            operator = self.take().text
            if operator == ";":
                raise ParseError(f"{self.path}:{token.line}: statement without an assignment")
            if operator == "<=" and blocking:
                raise ParseError(f"{self.path}:{token.line}: nonblocking assignment in always_comb")
            source = self.until(";")
            self.take(";")
            reads.extend(source)
            if operator == "<=" or blocking:
                writes.append(Write(target, conditions, token.line))
        else:
            self.fail("unknown statement")


# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

def clog2(value):
    value = int(value)
    result = 0
    while (1 << result) < value:
        result += 1
    return result


def evaluate(tokens, values, where):
    words = []
    for token in tokens:
        if token.kind == "name":
            if token.text == "$clog2":
                words.append("clog2")
            elif token.text in values:
                words.append(str(values[token.text]))
            else:
                raise ParseError(f"{where}: {token.text} is not a constant")
        elif token.kind == "number":
            if "'" in token.text:
                digits = token.text.partition("'")[2].lstrip("sS")
                if len(digits) == 1:
                    words.append(digits)
                else:
                    base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
                    words.append(str(int(digits[1:].replace("_", ""), base)))
            else:
                words.append(token.text.replace("_", ""))
        else:
            words.append({"&&": " and ", "||": " or ", "!": " not ", "/": "//"}.get(token.text, token.text))
    try:
        return int(eval("".join(words), {"__builtins__": {}, "clog2": clog2}))
    except Exception as error:
        raise ParseError(f"{where}: cannot evaluate {' '.join(t.text for t in tokens)} ({error})")


@dataclass
class Scope:
    path: str
    module: Module
    instance_path: str
    parent: object
    values: dict
    names: set = field(default_factory=set)
    unpacked: dict = field(default_factory=dict)
    constants: set = field(default_factory=set)

    def resolve(self, name):
        scope = self
        while scope is not None:
            if name in scope.names:
                return (scope.path, name)
            scope = scope.parent
        return None


class Design:
    def __init__(self, modules, top, prefix):
        self.modules = {module.name: module for module in modules}
        if top not in self.modules:
            raise ParseError(f"top {top} not found")
        self.scopes = []
        self.instances = {}
        self.parent_of = {}
        self.elaborate(self.modules[top], prefix, None, {})

    def elaborate(self, module, path, parent_connections, overrides):
        values = {}
        for name, tokens in module.parameters.items():
            values[name] = overrides.get(name, evaluate(tokens, values, f"{module.path}: {name}"))
        scope = Scope(path, module, path, None, values)
        scope.names.update(module.ports)
        self.instances[path] = (module, scope, parent_connections)
        self.fill(scope, module.items)

    def fill(self, scope, items):
        self.scopes.append(scope)
        scope.constants.update(scope.values)
        for item in items:
            if isinstance(item, tuple) and item[0] == "parameter":
                scope.values[item[1]] = evaluate(item[2], self.all_values(scope), f"{scope.module.path}: {item[1]}")
                scope.constants.add(item[1])
            elif isinstance(item, Declaration):
                scope.names.add(item.name)
                scope.unpacked[item.name] = item.unpacked
        scope.items = []
        for item in items:
            if isinstance(item, Generate):
                values = self.all_values(scope)
                where = f"{scope.module.path}:{item.line}"
                index = evaluate(item.start, values, where)
                while evaluate(item.condition, {**values, item.variable: index}, where):
                    child = Scope(f"{scope.path}.{item.label}[{index}]", scope.module, scope.instance_path,
                                  scope, {item.variable: index})
                    self.fill(child, item.items)
                    index += 1
                    if index > 4096:
                        raise ParseError(f"{where}: generate loop does not end")
            elif isinstance(item, Conditional):
                self.fill_conditional(scope, item)
            elif isinstance(item, Instance):
                scope.items.append(item)
                if item.module in self.modules and item.module not in (GATE_MODULE, MUX_MODULE):
                    child = self.modules[item.module]
                    overrides = {name: evaluate(tokens, self.all_values(scope), f"{scope.module.path}:{item.line}")
                                 for name, tokens in item.parameters.items()}
                    unknown = set(overrides) - set(child.parameters)
                    if unknown:
                        raise ParseError(f"{scope.module.path}:{item.line}: no parameter {sorted(unknown)}")
                    self.elaborate(child, f"{scope.path}.{item.name}", (scope, item), overrides)
            elif not (isinstance(item, tuple) or isinstance(item, Declaration)):
                scope.items.append(item)

    # The branch that the constant condition selects becomes a scope named
    # by its label, as the simulator names it.
    def fill_conditional(self, scope, item):
        where = f"{scope.module.path}:{item.line}"
        if evaluate(item.condition, self.all_values(scope), where):
            label, items = item.label, item.items
        elif item.other and isinstance(item.other[0], Conditional):
            self.fill_conditional(scope, item.other[0])
            return
        elif item.other:
            label, items = item.other[0]
        else:
            return
        child = Scope(f"{scope.path}.{label}", scope.module, scope.instance_path, scope, {})
        self.fill(child, items)

    def all_values(self, scope):
        values = {}
        chain = []
        while scope is not None:
            chain.append(scope)
            scope = scope.parent
        for link in reversed(chain):
            values.update(link.values)
        return values


# ---------------------------------------------------------------------------
# Net graph
# ---------------------------------------------------------------------------

def names_in(tokens):
    result = []
    previous = None
    for token in tokens:
        if token.kind == "name" and not token.text.startswith("$") and (previous is None or previous.text != "."):
            result.append(token.text)
        previous = token
    return result


def plain_name(tokens):
    if len(tokens) == 1 and tokens[0].kind == "name":
        return tokens[0].text
    return None


class Graph:
    def __init__(self, design):
        self.design = design
        self.uses = {}
        self.drivers = {}
        self.processes = []
        self.gates = []
        for scope in design.scopes:
            for item in scope.items:
                self.index(scope, item)

    def net(self, scope, name, line):
        key = scope.resolve(name)
        if key is None and name in scope.module.symbols:
            return None
        if key is None and name not in scope.constants and name not in self.design.all_values(scope):
            raise ParseError(f"{scope.module.path}:{line}: {name} is not declared")
        return key

    def use(self, key, entry):
        if key is not None:
            self.uses.setdefault(key, []).append(entry)

    def drive(self, key, entry):
        if key is not None:
            self.drivers.setdefault(key, []).append(entry)

    def index(self, scope, item):
        if isinstance(item, Assign):
            targets = [self.net(scope, name, item.line) for name in names_in(item.target)[:1]]
            sources = [self.net(scope, name, item.line) for name in names_in(item.source)]
            for key in targets:
                self.drive(key, ("assign", scope, item, sources))
            for key in sources:
                self.use(key, ("assign", scope, item, targets))
        elif isinstance(item, Process):
            for write in item.writes:
                names = names_in(write.target)
                if not names:
                    raise ParseError(f"{scope.module.path}:{write.line}: assignment without a target")
                key = self.net(scope, names[0], write.line)
                if key is None:
                    raise ParseError(f"{scope.module.path}:{write.line}: write to a constant")
                self.drive(key, ("process", scope, item, write))
            for name in names_in(item.reads) + [n for w in item.writes for n in names_in(w.target)[1:]]:
                self.use(self.net(scope, name, item.line), ("read", scope, item))
            if item.kind == "ff":
                clock = self.net(scope, item.clock, item.line)
                self.use(clock, ("clock", scope, item))
                self.processes.append((scope, item, clock))
        elif isinstance(item, Instance):
            child = self.design.modules.get(item.module)
            if item.module == GATE_MODULE:
                ports = {connection.port: connection.tokens for connection in item.connections}
                if set(ports) != {"clk_in", "enable", "test_enable", "clk_out"}:
                    raise ParseError(f"{scope.module.path}:{item.line}: {item.name} is not fully connected")
                for port in ("clk_in", "clk_out"):
                    if plain_name(ports[port]) is None:
                        raise ParseError(f"{scope.module.path}:{item.line}: {item.name}.{port} is not one net")
                clock_in = self.net(scope, plain_name(ports["clk_in"]), item.line)
                clock_out = self.net(scope, plain_name(ports["clk_out"]), item.line)
                self.use(clock_in, ("gate", scope, item, clock_out))
                self.drive(clock_out, ("gate", scope, item, clock_in))
                for name in names_in(ports["enable"]) + names_in(ports["test_enable"]):
                    self.use(self.net(scope, name, item.line), ("read", scope, item))
                self.gates.append((scope, item, clock_in, clock_out))
            elif item.module == MUX_MODULE:
                ports = {connection.port: connection.tokens for connection in item.connections}
                output = self.net(scope, plain_name(ports.get("clk_out", [])) or "", item.line)
                functional = [self.net(scope, name, item.line) for name in names_in(ports.get("clk_func", []))]
                self.drive(output, ("mux", scope, item, functional))
                for port, tokens in ports.items():
                    for name in names_in(tokens):
                        key = self.net(scope, name, item.line)
                        self.use(key, ("mux", scope, item, output) if port == "clk_func" else ("read", scope, item))
            else:
                path = f"{scope.path}.{item.name}"
                for connection in item.connections:
                    keys = [self.net(scope, name, item.line) for name in names_in(connection.tokens)]
                    if child is None:
                        for key in keys:
                            self.use(key, ("macro", scope, item, connection.port))
                            self.drive(key, ("macro", scope, item, connection.port))
                        continue
                    if connection.port not in child.ports:
                        raise ParseError(f"{scope.module.path}:{item.line}: {item.module} has no port {connection.port}")
                    inner = (path, connection.port)
                    if child.ports[connection.port] == "input":
                        for key in keys:
                            self.use(key, ("down", scope, item, inner, plain_name(connection.tokens)))
                        self.drive(inner, ("up", scope, item, keys))
                    else:
                        for key in keys:
                            self.drive(key, ("down", scope, item, inner))
                        self.use(inner, ("up", scope, item, keys, plain_name(connection.tokens)))


# ---------------------------------------------------------------------------
# Gates and registers
# ---------------------------------------------------------------------------

@dataclass
class Register:
    path: str
    reset: bool
    unpacked: int
    level: str
    module: str


@dataclass
class Gate:
    path: str
    domain: str
    level: str
    module: str
    registers: list


def register_text(scope, write, graph):
    names = names_in(write.target)
    key = scope.resolve(names[0])
    declaring = next(s for s in graph.design.scopes if s.path == key[0])
    values = graph.design.all_values(scope)
    tokens = write.target
    if tokens[0].text == "{":
        raise ParseError(f"{scope.module.path}:{write.line}: concatenated register target")
    constant = all(token.kind != "name" or token.text in values for token in tokens[1:])
    selects = constant_selects(tokens[1:], values, f"{scope.module.path}:{write.line}") if constant else []
    text = names[0] + "".join(selects)
    depth = 0
    leading = 0
    for token in tokens[1:]:
        if token.text == "[":
            if depth == 0:
                leading += 1
            depth += 1
        elif token.text == "]":
            depth -= 1
    unpacked = max(declaring.unpacked.get(names[0], 0) - (leading if selects else 0), 0)
    return f"{key[0]}.{text}", unpacked


# "[32*c+16 +: 16]" with c = 1 gives "[48+:16]"
def constant_selects(tokens, values, where):
    selects = []
    depth = 0
    group = []
    for token in tokens:
        if token.text == "[":
            depth += 1
            if depth == 1:
                group = []
                continue
        elif token.text == "]":
            depth -= 1
            if depth == 0:
                parts, current, operator = [], [], None
                for inner in group:
                    if inner.text in (":", "+:", "-:") and operator is None:
                        operator = inner.text
                        parts.append(current)
                        current = []
                    else:
                        current.append(inner)
                parts.append(current)
                selects.append("[" + (operator or "").join(str(evaluate(part, values, where)) for part in parts) + "]")
                continue
        if depth == 0:
            raise ParseError(f"{where}: register target with {token.text!r} outside a select")
        group.append(token)
    return selects


def level_of(design, path, top_level):
    parts = path.split(".")
    level = top_level
    for index in range(1, len(parts)):
        entry = design.instances.get(".".join(parts[:index + 1]))
        if entry is not None and entry[0].name in LEVELS:
            level = entry[0].name
    return level


LEVELS = set()


def follow_clock(graph, gate_path, start):
    registers = []
    stack = [start]
    seen = set()
    while stack:
        key = stack.pop()
        if key in seen:
            continue
        seen.add(key)
        uses = graph.uses.get(key, [])
        if not uses:
            raise ParseError(f"{gate_path}: gated clock net {key[0]}.{key[1]} has no load")
        for entry in uses:
            kind = entry[0]
            if kind == "clock":
                registers.append(entry)
            elif kind == "down" and entry[4] is not None:
                stack.append(entry[3])
            elif kind == "up" and entry[4] is not None:
                stack.extend(entry[3])
            elif kind == "assign" and plain_name(entry[2].source) is not None:
                stack.extend(k for k in entry[3] if k is not None)
            elif kind == "gate":
                raise ParseError(f"{gate_path}: drives the gate {entry[1].path}.{entry[2].name}")
            else:
                scope, item = entry[1], entry[2]
                raise ParseError(f"{gate_path}: gated clock {key[1]} read as data or by a macro "
                                 f"at {scope.module.path}:{item.line}")
    return registers


def clock_sources(graph, gate_path, start, top_path):
    found = set()
    stack = [start]
    seen = set()
    while stack:
        key = stack.pop()
        if key is None or key in seen:
            continue
        seen.add(key)
        if key[0] == top_path and key[1] in graph.design.modules[graph.design.instances[top_path][0].name].ports:
            found.add(key[1])
            continue
        drivers = graph.drivers.get(key, [])
        if not drivers:
            raise ParseError(f"{gate_path}: clock net {key[0]}.{key[1]} has no driver")
        for entry in drivers:
            kind = entry[0]
            if kind in ("assign", "mux", "up"):
                stack.extend(entry[3])
            elif kind == "down":
                stack.append(entry[3])
            elif kind == "gate":
                stack.append(entry[3])
            elif kind == "process" and entry[2].kind == "ff":
                stack.append(entry[1].resolve(entry[2].clock))
            else:
                raise ParseError(f"{gate_path}: clock net {key[1]} has a driver that is not followed "
                                 f"({kind} at {entry[1].module.path})")
    return found


def collect(graph, top_path):
    gates = []
    for scope, item, clock_in, clock_out in graph.gates:
        if not item.name.startswith(GATE_PREFIX):
            continue
        path = f"{scope.path}.{item.name}"
        sources = clock_sources(graph, path, clock_in, top_path)
        domains = {DOMAINS[name][0] for name in sources if name in DOMAINS}
        if len(domains) != 1 or not sources <= set(DOMAINS):
            raise ParseError(f"{path}: clock traced to {sorted(sources) or 'nothing'}, not to one clock port")
        registers = {}
        for _, register_scope, process in follow_clock(graph, path, clock_out):
            for write in process.writes:
                text, unpacked = register_text(register_scope, write, graph)
                names = set()
                for condition in write.conditions:
                    names.update(names_in(condition))
                reset = any(RESET_NAME.search(name) for name in names)
                level = level_of(graph.design, text, top_level=graph.design.instances[top_path][0].name)
                old = registers.get(text)
                registers[text] = Register(text, reset or (old is not None and old.reset), unpacked,
                                           level, register_scope.module.name)
        level = level_of(graph.design, path, graph.design.instances[top_path][0].name)
        gates.append(Gate(path, domains.pop(), level, scope.module.name, list(registers.values())))
    return gates


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def bench_module(gates, sources, name):
    registers = [(index, register) for index, gate in enumerate(gates) for register in gate.registers]
    lines = [
        "// " + "=" * 75,
        f"// {name}.sv : generated gated-register probes, do not edit",
        "// " + "=" * 75,
        "",
        "// Written by scripts/gated_registers.py from:",
    ]
    lines += [f"//   {source}" for source in sources]
    lines += [
        "",
        f"module {name};",
        "",
        f"  localparam int GATES     = {len(gates)};",
        f"  localparam int REGISTERS = {len(registers)};",
        "",
        "  function automatic string gate_path(int index);",
        "    case (index)",
    ]
    lines += [f"      {index}: return \"{gate.path}\";" for index, gate in enumerate(gates)]
    lines += ["      default: return \"\";", "    endcase", "  endfunction", "",
              "  // 0: clk_fs side, reset by rst_fs_n, 1: clk_cfg side, reset by rst_cfg_n",
              "  function automatic int gate_domain(int index);", "    case (index)"]
    lines += [f"      {index}: return {DOMAIN_INDEX[gate.domain]};" for index, gate in enumerate(gates)]
    lines += ["      default: return -1;", "    endcase", "  endfunction", "",
              "  function automatic string gate_level(int index);", "    case (index)"]
    lines += [f"      {index}: return \"{gate.level}\";" for index, gate in enumerate(gates)]
    lines += ["      default: return \"\";", "    endcase", "  endfunction", "",
              "  function automatic string register_path(int index);", "    case (index)"]
    lines += [f"      {number}: return \"{register.path}\";" for number, (_, register) in enumerate(registers)]
    lines += ["      default: return \"\";", "    endcase", "  endfunction", "",
              "  function automatic int register_gate(int index);", "    case (index)"]
    lines += [f"      {number}: return {gate};" for number, (gate, _) in enumerate(registers)]
    lines += ["      default: return -1;", "    endcase", "  endfunction", "",
              "  function automatic bit register_reset(int index);", "    case (index)"]
    lines += [f"      {number}: return 1'b{int(register.reset)};" for number, (_, register) in enumerate(registers)]
    lines += ["      default: return 1'b0;", "    endcase", "  endfunction", "",
              "  function automatic string register_bits(int index);", "    string bits;", "    case (index)"]
    for number, (_, register) in enumerate(registers):
        if register.unpacked == 0:
            lines.append(f"      {number}: bits = $sformatf(\"%b\", {register.path});")
        else:
            loops = ", ".join(f"i{depth}" for depth in range(register.unpacked))
            element = register.path + "".join(f"[i{depth}]" for depth in range(register.unpacked))
            lines.append(f"      {number}: foreach ({register.path}[{loops}])")
            lines.append(f"           bits = {{bits, $sformatf(\"%b\", {element})}};")
    lines += ["      default: bits = \"\";", "    endcase", "    return bits;", "  endfunction", "",
              "endmodule", ""]
    return "\n".join(lines)


def summary(gates, design):
    rows = {}
    for gate in gates:
        row = rows.setdefault(gate.level, {"instances": set(), "gates": 0, "registers": 0, "reset": 0})
        row["gates"] += 1
        row["registers"] += len(gate.registers)
        row["reset"] += sum(register.reset for register in gate.registers)
    lines = ["gated: level      instances  gates  registers  with reset  without reset"]
    for level, row in sorted(rows.items()):
        count = sum(1 for entry in design.instances.values() if entry[0].name == level)
        lines.append(f"gated: {level:<10} {count:>9}  {row['gates']:>5}  {row['registers']:>9}  "
                     f"{row['reset']:>10}  {row['registers'] - row['reset']:>13}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Register clock gates and their registers")
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", action="append", default=[], help="module counted as a level of its own")
    parser.add_argument("--prefix", default="dut", help="name of the top instance in the bench")
    parser.add_argument("--module", default="gated_registers", help="name of the written module")
    parser.add_argument("--output", required=True)
    parser.add_argument("--list", help="plain list of gates and registers")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    LEVELS.update(arguments.level)
    try:
        modules = []
        for path in arguments.files:
            with open(path) as handle:
                modules.extend(Parser(tokenize(handle.read(), path), path).source())
        names = [module.name for module in modules]
        duplicates = {name for name in names if names.count(name) > 1}
        if duplicates:
            raise ParseError(f"modules defined twice: {sorted(duplicates)}")
        design = Design(modules, arguments.top, arguments.prefix)
        graph = Graph(design)
        gates = collect(graph, arguments.prefix)
    except (ParseError, OSError) as error:
        print(f"FAIL gated registers: {error}", file=sys.stderr)
        return 1

    if not gates:
        print(f"FAIL gated registers: no {GATE_PREFIX} gate in {arguments.top}", file=sys.stderr)
        return 1
    empty = [gate.path for gate in gates if not gate.registers]
    if empty:
        print(f"FAIL gated registers: no register found for {', '.join(empty)}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(bench_module(gates, arguments.files, arguments.module))
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for gate in gates:
                handle.write(f"{gate.path} {gate.domain} {gate.level}\n")
                for register in gate.registers:
                    handle.write(f"  {register.path} {'reset' if register.reset else 'no-reset'}\n")
    for line in summary(gates, design):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Reading of a flat gate-level netlist, and the clock pins of its memories."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][\w]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}

# clock pins of each memory and the enable that each one's port is accessed with
MEMORY_CLOCKS = (
    (re.compile(r"^fakeregfile\w*$"), (("rclk", "ren_in"), ("wclk", "wen_in"))),
    (re.compile(r"^fakeram\w*$"), (("clk", "ce_in"),)),
)


class Unparsed(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def statements(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise Unparsed(f"text after the last statement: {' '.join(statement[:6])}")


def net_name(tokens):
    if not tokens:
        return ""
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{plain(tokens[0])}[{tokens[2]}]"
    if len(tokens) == 1:
        return plain(tokens[0])
    return " ".join(tokens)


def declared_bits(tokens):
    if tokens and tokens[0] == "[":
        close = tokens.index("]")
        high, low = int(tokens[1]), int(tokens[3])
        names = [plain(token) for token in tokens[close + 1:] if token != ","]
        return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]
    return [plain(token) for token in tokens if token != ","]


def connections(tokens, instance):
    if tokens[0] != "(" or tokens[-1] != ")":
        raise Unparsed(f"instance {instance} has no pin list")
    pins = {}
    position = 1
    while position < len(tokens) - 1:
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise Unparsed(f"instance {instance} has a pin connected by position")
        pin = tokens[position + 1]
        depth = 1
        end = position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        pins[pin] = net_name(tokens[position + 3:end - 1])
        position = end
    return pins


def read_netlist(path):
    """Return (input ports, {instance: (master, {pin: net})}, {net: net it is assigned from})."""
    inputs = set()
    cells = {}
    aliases = {}
    modules = 0
    for statement in statements(path):
        keyword = statement[0] if statement else ""
        if keyword == "module":
            modules += 1
        elif keyword == "endmodule" or not statement:
            continue
        elif keyword in DECLARATIONS:
            if keyword == "input":
                inputs.update(declared_bits(statement[1:]))
        elif keyword == "assign":
            equals = statement.index("=")
            aliases[net_name(statement[1:equals])] = net_name(statement[equals + 1:])
        elif len(statement) > 3 and re.match(r"[A-Za-z_]", keyword):
            instance = plain(statement[1])
            cells[instance] = (keyword, connections(statement[2:], instance))
        else:
            raise Unparsed(f"statement '{' '.join(statement[:6])}'")
    if modules != 1:
        raise Unparsed(f"{modules} modules, the check reads one flat module")
    return inputs, cells, aliases


def memory_clock_pins(cells):
    """Return (memory instance, clock pin, clock net, enable net) for every clock pin of a memory macro.

    A pin left out of the instance's pin list is given with an empty net."""
    pins = []
    for instance, (master, connected) in sorted(cells.items()):
        for pattern, clocks in MEMORY_CLOCKS:
            if pattern.match(master):
                pins += [(instance, clock, connected.get(clock, ""), connected.get(enable, ""))
                         for clock, enable in clocks]
    return pins

#!/usr/bin/env python3
import argparse
import itertools
import re
import sys

# READ OF THE REVISION
# Register state of a read of address 0x03 that is being decoded, under which
# each read-back register must load its revision bit. Names are those of the
# register port's flops, less the suffix that synthesis adds.
READ_STATE = {"decode": 1, "cfg_write": 0, "stream_wait": 0}
READ_ADDRESS = 0x03
ADDRESS_BITS = 8
FUNCTIONAL_PORTS = {"scan_en": 0, "scan_mode": 0}
HIGH_CELL = ("sg13g2_tiehi", "L_HI")
LOW_CELL = ("sg13g2_tielo", "L_LO")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# LIBERTY
# Pin directions and functions of each cell, and the next state of its
# flip-flop. Groups inside test_cell describe the scan view and are skipped.
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.next_state = None
        self.sequential = False


def read_liberty(path, cells):
    with open(path) as handle:
        tokens = [token for token in LIBERTY_TOKEN.findall(handle.read())
                  if not token.startswith("/*") and token != "\\\n"]
    stack = []
    words = []
    for token in tokens:
        if token == "{":
            group = words[0] if words else ""
            arguments = [word.strip('"') for word in words[1:] if word not in "(),"]
            stack.append((group, arguments))
            if group == "cell" and len(stack) == 2:
                cells[arguments[0]] = Cell(arguments[0])
            words = []
        elif token == "}":
            stack.pop()
            words = []
        elif token == ";":
            take_attribute(stack, words, cells)
            words = []
        else:
            words.append(token)


def take_attribute(stack, words, cells):
    if len(words) < 3 or words[1] != ":" or len(stack) < 2 or stack[1][0] != "cell":
        return
    if any(group == "test_cell" for group, _ in stack):
        return
    cell = cells[stack[1][1][0]]
    key, value = words[0], " ".join(words[2:]).strip('"')
    group, arguments = stack[-1]
    if len(stack) == 3 and group in ("pin", "bus") and key == "direction":
        cell.directions[arguments[0]] = value
    elif len(stack) == 3 and group == "pin" and key == "function":
        cell.functions[arguments[0]] = value
    elif len(stack) == 3 and group in ("ff", "latch", "statetable"):
        cell.sequential = True
        if key == "next_state":
            cell.next_state = value


# BOOLEAN FUNCTIONS
# Liberty's operators: ! and a trailing ' invert, * & and juxtaposition are
# and, + | or, ^ exclusive or.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    return disjunction()


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def evaluate_unknown(node, values):
    # Unknown inputs take both values; the output is known if it agrees.
    unknown = [pin for pin in sorted(pins_of(node)) if values.get(pin) is None]
    results = set()
    for choice in itertools.product((0, 1), repeat=len(unknown)):
        known = dict(values)
        known.update(zip(unknown, choice))
        results.add(evaluate(node, known))
        if len(results) > 1:
            return None
    return results.pop()


# NETLIST
class Design:
    def __init__(self):
        self.masters = {}        # instance -> cell
        self.pins = {}           # instance -> {pin: net}
        self.loads = {}          # net -> [(instance, pin)]
        self.drivers = {}        # net -> (instance, pin), or (None, port)
        self.inputs = set()
        self.outputs = set()


def bus_bits(declaration):
    match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", declaration)
    if not match:
        return [plain(name) for name in declaration.split(",")]
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    names = [plain(name) for name in match.group(3).split(",")]
    return [f"{name}[{index}]" for name in names for index in range(high, low + step, step)]


def connection_nets(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,\s{}]+", expression[1:-1])
        return [plain(part) for part in parts]
    return [plain(expression)]


def read_netlist(path, cells):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    design = Design()
    aliases = {}
    for statement in split_statements(text):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        head = statement.split(" ", 1)
        if head[0] in ("input", "output", "inout"):
            names = bus_bits(head[1])
            (design.inputs if head[0] == "input" else design.outputs).update(names)
            continue
        if head[0] == "assign":
            left, right = head[1].split("=", 1)
            aliases[plain(left)] = plain(right)
            continue
        match = re.match(r"(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
        if not match:
            continue
        master, instance, body = match.group(1), plain(match.group(2)), match.group(3)
        design.masters[instance] = master
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", body):
            nets = connection_nets(expression)
            if len(nets) == 1 and not expression.strip().startswith("{"):
                connections[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - index}]"] = net
        design.pins[instance] = connections
    for port in design.inputs:
        design.drivers[port] = (None, port)
    for instance, connections in design.pins.items():
        cell = cells.get(design.masters[instance])
        for pin, net in connections.items():
            net = aliases.get(net, net)
            connections[pin] = net
            direction = direction_of(cell, pin)
            if direction == "output":
                design.drivers[net] = (instance, pin)
            elif direction == "input":
                design.loads.setdefault(net, []).append((instance, pin))
    for port in design.outputs:
        net = aliases.get(port, port)
        design.loads.setdefault(net, []).append((None, port))
    return design


def split_statements(text):
    # Escaped names end at white space and may hold any other character.
    statements, start, index = [], 0, 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character == ";":
            statements.append(text[start:index])
            start = index + 1
        index += 1
    statements.append(text[start:])
    return statements


def direction_of(cell, pin):
    if cell is None:
        return None
    if pin in cell.directions:
        return cell.directions[pin]
    return cell.directions.get(pin.split("[")[0])


# DEF
def read_def(path):
    components, nets, dbu = {}, {}, 1000
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if not words[-1].endswith(";"):
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    place = statement.index("(") if "(" in statement else None
                    location = (int(statement[place + 1]), int(statement[place + 2])) if place else None
                    components[plain(statement[1])] = (statement[2], location)
                else:
                    connections = []
                    words = statement[2:statement.index("+")] if "+" in statement else statement[2:]
                    for index, word in enumerate(words):
                        if word == "(" and index + 2 < len(words):
                            connections.append((plain(words[index + 1]), words[index + 2]))
                    nets[plain(statement[1])] = connections
            statement = []
    return components, nets, dbu


# CHECKS
def main():
    parser = argparse.ArgumentParser(
        description="Each revision bit is a net from one of its two kept tie cells, read back as a signal.")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist of the top")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--liberty", action="append", required=True, help="cell and block Liberty")
    parser.add_argument("--prefix", default="u_regs/", help="instance path of the register port")
    parser.add_argument("--bits", type=int, default=16)
    parser.add_argument("--expect", help="revision value the bits must give, such as 0x0103")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    design = read_netlist(args.netlist, cells)
    components, def_nets, dbu = read_def(args.def_file)
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    # Tie cells and the net each bit takes.
    wired = {}
    print(f"revision bits of {args.prefix} in {args.netlist}")
    print(f"{'bit':>3} {'value':>5} {'cell':<44} {'loads':>5} {'pair um':>8}  read back by")
    for bit in range(args.bits):
        pair = {}
        for level, (master, pin) in ((1, HIGH_CELL), (0, LOW_CELL)):
            name = f"{args.prefix}gen_revision[{bit}].u_bit.u_{'high' if level else 'low'}"
            if design.masters.get(name) != master:
                fail(f"bit {bit}: {name} ({master}) is missing from the netlist")
                continue
            net = design.pins[name].get(pin)
            loads = design.loads.get(net, []) if net else []
            pair[level] = (name, net, loads)
            if name not in components or components[name][0] != master or components[name][1] is None:
                fail(f"bit {bit}: {name} ({master}) is missing or unplaced in the DEF")
                continue
            def_loads = sorted(connection for connection in def_nets.get(net, []) if connection[0] != name)
            netlist_loads = sorted((instance if instance else "PIN", pin_name) for instance, pin_name in loads)
            if net and def_loads != netlist_loads:
                fail(f"bit {bit}: the DEF and the netlist disagree on the loads of {net}")
        driving = [level for level, (_, _, loads) in pair.items() if loads]
        places = [components[name][1] for name, _, _ in pair.values() if name in components]
        if len(places) == 2 and None not in places:
            distance = f"{(abs(places[0][0] - places[1][0]) + abs(places[0][1] - places[1][1])) / dbu:.1f}"
        else:
            distance = "-"
        if len(driving) == 0:
            fail(f"bit {bit}: the bit's net is on neither tie cell, so its value is folded or lost")
            continue
        if len(driving) == 2:
            fail(f"bit {bit}: both tie cells drive logic")
            continue
        level = driving[0]
        name, net, loads = pair[level]
        wired[bit] = (level, net)
        readers = ", ".join(f"{design.masters.get(instance, 'port')} {instance or ''}/{pin}".strip()
                            for instance, pin in loads[:3])
        print(f"{bit:>3} {level:>5} {name:<44} {len(loads):>5} {distance:>8}  {readers}")

    # Read-back. Under a read of the revision, each read-back register must
    # load 0 with its bit's net at 0 and 1 with it at 1.
    state = {f"{args.prefix}{name}": value for name, value in READ_STATE.items()}
    for index in range(ADDRESS_BITS):
        state[f"{args.prefix}access_addr[{index}]"] = (READ_ADDRESS >> index) & 1
    registers = {}
    for instance in design.masters:
        registers.setdefault(instance.split("$")[0], instance)
    missing = [name for name in state if name not in registers]
    if missing:
        fail(f"register port flops {', '.join(missing)} are missing, so the read-back can't be evaluated")
        missing_state = True
    else:
        missing_state = False

    functions = {}

    def function_of(master, pin):
        key = (master, pin)
        if key not in functions:
            cell = cells[master]
            text = cell.next_state if pin is None else cell.functions.get(pin)
            functions[key] = parse_function(text) if text else None
        return functions[key]

    def net_value(net, forced, memo):
        # Iterative, since a cone can be deeper than Python's recursion limit.
        pending = [net]
        while pending:
            current = pending[-1]
            if current in memo:
                pending.pop()
                continue
            if current in forced:
                memo[current] = forced[current]
                pending.pop()
                continue
            instance, pin = design.drivers.get(current, (None, None))
            if instance is None:
                memo[current] = FUNCTIONAL_PORTS.get(pin) if pin in design.inputs else None
                pending.pop()
                continue
            master = design.masters[instance]
            cell = cells.get(master)
            if cell is None or cell.sequential:
                memo[current] = state.get(instance.split("$")[0]) if cell is not None else None
                pending.pop()
                continue
            node = function_of(master, pin)
            if node is None:
                memo[current] = None
                pending.pop()
                continue
            inputs = {name: design.pins[instance].get(name) for name in pins_of(node)}
            waiting = [source for source in inputs.values() if source is not None and source not in memo]
            if waiting:
                pending.extend(waiting)
                continue
            memo[current] = evaluate_unknown(node, {name: memo.get(source) for name, source in inputs.items()})
            pending.pop()
        return memo[net]

    for bit, (level, net) in sorted(wired.items()):
        if missing_state:
            break
        register = registers.get(f"{args.prefix}reg_rdata[{bit}]")
        if register is None or not cells.get(design.masters[register], Cell("")).next_state:
            fail(f"bit {bit}: read-back register {args.prefix}reg_rdata[{bit}] is missing")
            continue
        node = function_of(design.masters[register], None)
        loaded = []
        for value in (0, 1):
            memo = {}
            forced = {net: value}
            inputs = {name: net_value(design.pins[register].get(name), forced, memo)
                      if design.pins[register].get(name) else None for name in pins_of(node)}
            loaded.append(evaluate_unknown(node, inputs))
        if loaded == [0, 1]:
            continue
        if loaded[0] is not None and loaded[0] == loaded[1]:
            fail(f"bit {bit}: the read-back loads {loaded[0]} whatever {net} carries, so the bit is folded")
        else:
            shown = ["x" if value is None else value for value in loaded]
            fail(f"bit {bit}: the read-back loads {shown[0]} and {shown[1]} for {net} at 0 and 1, not the bit")

    # Value as wired.
    value = sum(level << bit for bit, (level, _) in wired.items())
    known = len(wired) == args.bits
    text = f"0x{value:04X}" if known else "unknown"
    print(f"revision as wired: {text} ({len(wired)} of {args.bits} bits on a tie cell)")
    if args.expect is not None and known and value != int(args.expect, 0):
        fail(f"the bits give {text}, not {args.expect}")
    if failures:
        print(f"REVISION FAIL: {len(failures)} findings in {args.netlist}")
        return 1
    print(f"REVISION PASS: {args.bits} bits, {2 * args.bits} tie cells, each bit read back as a signal")
    return 0


if __name__ == "__main__":
    sys.exit(main())

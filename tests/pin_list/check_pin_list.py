import argparse
import copy
import fnmatch
import re
import sys
import tomllib

EDGES = ("south", "east", "north", "west")
SUPPLY_CELLS = {"vdd": ("sg13g2_IOPadVdd", "VDD", "core VDD"), "vss": ("sg13g2_IOPadVss", "VSS", "core VSS"),
                "iovdd": ("sg13g2_IOPadIOVdd", "IOVDD", "I/O IOVDD"), "iovss": ("sg13g2_IOPadIOVss", "IOVSS", "I/O IOVSS")}
SIGNAL_CELLS = {"input": "sg13g2_IOPadIn", "output": "sg13g2_IOPadOut16mA", "tristate": "sg13g2_IOPadTriOut16mA"}

# A pin whose board load differs from the wildcard entries of the locked limits must be listed here with its reason.
LOAD_EXCEPTIONS = {
    "jtag_tdo": "the TAP header's 8 pF, not the 10 pF of the other outputs, so that the header and the pad's own "
                "0.24 pF pin stay inside the 10 pF tables of the kit's tri-state pad (func.sdc and shift.sdc BOARD, "
                "and the port's own entry in the locked limits)",
}


class Unreadable(Exception):
    pass


# RESULTS
class Report:
    def __init__(self):
        self.failures = 0

    def line(self, verdict, item, text):
        print(f"{verdict} {item}: {text}")

    def passed(self, item, text):
        self.line("PASS", item, text)

    def failed(self, item, text):
        self.failures += 1
        self.line("FAIL", item, text)

    def check(self, item, problems, text):
        if problems:
            self.failed(item, "; ".join(problems))
        else:
            self.passed(item, text)


def close(first, second):
    return abs(first - second) <= 1e-5 * max(1.0, abs(first), abs(second))


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Unreadable(f"{what}: '{text}' is not a number")


# PIN LIST
PAD_ROW = re.compile(r"(\d+)\s+(south|east|north|west)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+"
                     r"(input|output|tristate|supply)\s+(\S+)\s+(\S+)\s+(\S.*?)\s*$")
TIMING = (r"in \S+/\S+ \S+|out \S+/\S+ \S+|clock \S+ \S+ ns|forwarded \S+ of \S+|held at \S+"
          r"|asynchronous, \S+ ns max delay|not timed")
BOARD = r"\S+ pF|\S+ ns edge|driven by \S+|-"
TIMING_ROW = re.compile(rf"(\d+)\s+(\S+)\s+({TIMING})\s+({BOARD})\s+({TIMING})\s+({BOARD})\s*$")


def read_timing(text):
    words = text.split()
    if words[0] in ("in", "out"):
        low, high = words[1].split("/")
        return ("delay", words[0], number(low, text), number(high, text), words[2])
    if words[0] == "clock":
        return ("clock", words[1], number(words[2], text))
    if words[0] == "forwarded":
        return ("forwarded", words[1], words[3])
    if words[0] == "held":
        return ("held", number(words[2], text))
    if words[0] == "asynchronous,":
        return ("async", number(words[1], text))
    return ("none",)


def read_board(text):
    if text.endswith(" pF"):
        return ("load", number(text.split()[0], text))
    if text.endswith(" ns edge"):
        return ("edge", number(text.split()[0], text))
    if text.startswith("driven by "):
        return ("driver", text.split()[2])
    return ("none",)


def show_timing(value):
    if value[0] == "delay":
        return f"{value[1]} {value[2]:g}/{value[3]:g} {clock_text(value[4])}"
    if value[0] == "clock":
        return f"clock {value[1]} {value[2]:g} ns"
    if value[0] == "forwarded":
        return f"forwarded {value[1]} of {value[2]}"
    if value[0] == "held":
        return f"held at {value[1]:g}"
    if value[0] == "async":
        return f"asynchronous, {value[1]:g} ns max delay"
    return "not timed"


def show_board(value):
    if value[0] == "load":
        return f"{value[1]:g} pF"
    if value[0] == "edge":
        return f"{value[1]:g} ns edge"
    if value[0] == "driver":
        return f"driven by {value[1]}"
    return "-"


def clock_text(clock):
    if isinstance(clock, tuple):
        return "one of " + "/".join(clock)
    return clock


def read_pin_list(path):
    pads, timing = [], {}
    die = None
    section = None
    with open(path) as file:
        for number_, line in enumerate(file, 1):
            line = line.rstrip("\n")
            match = re.search(r"corner of the (\S+) um square die", line)
            if match:
                die = number(match.group(1), "die size")
            if not line.strip() or line.startswith("#"):
                continue
            if line.split()[:2] == ["ring", "edge"]:
                section = "pads"
                continue
            if line.split()[:2] == ["ring", "terminal"]:
                section = "timing"
                continue
            if section == "pads" and (match := PAD_ROW.match(line)):
                fields = match.groups()
                pads.append({"ring": int(fields[0]), "edge": fields[1], "index": int(fields[2]),
                             "along": number(fields[3], f"line {number_}"), "x": number(fields[4], f"line {number_}"),
                             "y": number(fields[5], f"line {number_}"), "terminal": fields[8], "direction": fields[9],
                             "cell": fields[10], "instance": fields[11], "supply": fields[12]})
                continue
            if section == "timing" and (match := TIMING_ROW.match(line)):
                ring, terminal, func, func_board, shift, shift_board = match.groups()
                if int(ring) in timing:
                    raise Unreadable(f"line {number_}: ring {ring} listed twice")
                timing[int(ring)] = {"terminal": terminal,
                                     "func": (read_timing(func), read_board(func_board)),
                                     "shift": (read_timing(shift), read_board(shift_board))}
                continue
            raise Unreadable(f"line {number_} is not understood: {line.strip()}")
    if not pads or not timing or die is None:
        raise Unreadable("no pad table, timing table or die size")
    return pads, timing, die


# PAD SETTINGS
def read_make_variables(path):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    variables = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+)?([A-Z0-9_]+)\s*(\?=|:=|=)\s*(.*)$", line)
        if match:
            variables[match.group(1)] = match.group(3).strip()
    return variables


def expand(text, variables, depth=0):
    if depth > 10:
        raise Unreadable(f"make variables nest too deep in '{text}'")
    result, index = "", 0
    while index < len(text):
        if text.startswith("$(", index):
            level, end = 0, index + 1
            while end < len(text):
                level += {"(": 1, ")": -1}.get(text[end], 0)
                if level == 0:
                    break
                end += 1
            inner = text[index + 2:end]
            if inner.startswith("addprefix "):
                prefix, words = inner[len("addprefix "):].split(",", 1)
                prefix = expand(prefix, variables, depth + 1).strip()
                result += " ".join(prefix + word for word in expand(words, variables, depth + 1).split())
            elif re.fullmatch(r"[A-Z0-9_]+", inner) and inner in variables:
                result += expand(variables[inner], variables, depth + 1)
            else:
                raise Unreadable(f"make expression $({inner}) is not understood")
            index = end + 1
        elif text[index] == "$":
            raise Unreadable(f"make expression in '{text}' is not understood")
        else:
            result += text[index]
            index += 1
    return result


def read_pad_settings(path):
    variables = read_make_variables(path)
    names = ("PADS_WEST", "PADS_NORTH", "PADS_SOUTH_CORE", "PADS_SOUTH_NOTCH", "PADS_EAST_NOTCH", "PADS_EAST_CORE")
    missing = [name for name in names if name not in variables]
    if missing:
        raise Unreadable(f"no {', '.join(missing)}")
    pads = {name: expand(variables[name], variables).split() for name in names}
    # Settings run west to east and south to north, the pin list counterclockwise from the south-west corner.
    return {"south": pads["PADS_SOUTH_CORE"] + pads["PADS_SOUTH_NOTCH"],
            "east": pads["PADS_EAST_NOTCH"] + pads["PADS_EAST_CORE"],
            "north": pads["PADS_NORTH"][::-1],
            "west": pads["PADS_WEST"][::-1]}


def supply_kind(name):
    match = re.fullmatch(r"(iovdd|iovss|vdd|vss)_[a-z]+\d+", name)
    return match.group(1) if match else None


# PORTS
def read_ports(path, top):
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    match = re.search(rf"\bmodule\s+{top}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not match:
        raise Unreadable(f"no module {top}")
    ports = {}
    for declaration in match.group(1).split(","):
        found = re.fullmatch(r"\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*",
                             declaration)
        if not found:
            raise Unreadable(f"port declaration '{declaration.strip()}' is not understood")
        direction, high, low, name = found.groups()
        if direction == "inout":
            raise Unreadable(f"{name} is inout")
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# SDC READER
# A small Tcl reader for the constructs that the constraints use. Any command it does not know stops the read,
# so that a line the pin list could depend on is never passed over.
class Objects:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = tuple(names)

    def __str__(self):
        raise Unreadable(f"a {self.kind} collection is used as a string")


class Undecided:
    pass


class ScanGroups:
    pass


class SdcError(Exception):
    pass


def match_close(text, index, opening, closing):
    level = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == opening:
            level += 1
        elif char == closing:
            level -= 1
            if level == 0:
                return index
        index += 1
    raise SdcError(f"no closing {closing}")


def match_quote(text, index):
    index += 1
    while index < len(text):
        if text[index] == "\\":
            index += 2
            continue
        if text[index] == "[":
            index = match_close(text, index, "[", "]") + 1
            continue
        if text[index] == '"':
            return index
        index += 1
    raise SdcError("no closing quote")


def split_words(text, index, stop_at_newline):
    words = []
    while index < len(text):
        while index < len(text) and (text[index] in " \t" or text.startswith("\\\n", index)
                                     or (text[index] == "\n" and not stop_at_newline)):
            index += 2 if text[index] == "\\" else 1
        if index >= len(text) or text[index] in "\n;" and stop_at_newline:
            break
        char = text[index]
        if char == "{":
            end = match_close(text, index, "{", "}")
            words.append(("brace", text[index + 1:end]))
            index = end + 1
        elif char == '"':
            end = match_quote(text, index)
            words.append(("quote", text[index + 1:end]))
            index = end + 1
        else:
            end = index
            while end < len(text) and text[end] not in " \t\n;":
                if text[end] == "\\":
                    end += 2
                elif text[end] == "[":
                    end = match_close(text, end, "[", "]") + 1
                else:
                    end += 1
            words.append(("bare", text[index:end]))
            index = end
    return words, index


def split_commands(text):
    commands, index = [], 0
    while index < len(text):
        while index < len(text) and text[index] in " \t\n;":
            index += 1
        if index >= len(text):
            break
        line = text.count("\n", 0, index) + 1
        if text[index] == "#":
            while index < len(text) and text[index] != "\n":
                index += 2 if text.startswith("\\\n", index) else 1
            continue
        words, index = split_words(text, index, True)
        if words:
            commands.append((line, words))
    return commands


def tcl_list(value):
    if isinstance(value, (Objects, Undecided, ScanGroups)):
        raise SdcError("a collection is used as a list of names")
    return [text for _, text in split_words(str(value), 0, False)[0]]


def glob(pattern, name):
    return re.fullmatch("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern), name)


class SdcReader:
    def __init__(self, ports):
        self.ports = ports
        self.variables = {}
        self.procs = {}
        self.clocks = {}
        self.facts = {name: [{}] for name in ports}
        self.line = 0

    # TCL
    def run(self, text, base_line=0):
        result = ""
        for line, words in split_commands(text):
            if base_line == 0:
                self.line = line
            values = [word if kind == "brace" else self.substitute(word) for kind, word in words]
            result = self.command(values)
        return result

    def substitute(self, text):
        parts, literal, index = [], "", 0
        while index < len(text):
            char = text[index]
            if char == "\\" and index + 1 < len(text):
                literal += {"n": "\n", "t": "\t"}.get(text[index + 1], text[index + 1])
                index += 2
            elif char == "$":
                match = re.match(r"\$(?:\{([^}]+)\}|([A-Za-z0-9_:]+))", text[index:])
                if not match:
                    raise SdcError(f"'{text}' is not understood")
                name = match.group(1) or match.group(2)
                if name not in self.variables:
                    raise SdcError(f"variable {name} is not set")
                if literal:
                    parts.append(literal)
                    literal = ""
                parts.append(self.variables[name])
                index += match.end()
            elif char == "[":
                end = match_close(text, index, "[", "]")
                if literal:
                    parts.append(literal)
                    literal = ""
                parts.append(self.run(text[index + 1:end], 1))
                index = end + 1
            else:
                literal += char
                index += 1
        if literal:
            parts.append(literal)
        if len(parts) == 1:
            return parts[0]
        return "".join(str(part) for part in parts)

    def expression(self, text):
        tokens, index = [], 0
        token_pattern = re.compile(r"\s*(\d+\.\d*|\d+|==|!=|<=|>=|&&|\|\||[-+*/<>()!\[]|\$\{?\w+\}?)")
        while text[index:].strip():
            match = token_pattern.match(text, index)
            if not match:
                raise SdcError(f"expression '{text}' is not understood")
            token = match.group(1)
            if token == "[":
                start = match.end() - 1
                end = match_close(text, start, "[", "]")
                value = self.run(text[start + 1:end], 1)
                index = end + 1
            elif token.startswith("$"):
                value = self.substitute(token)
                index = match.end()
            else:
                tokens.append({"&&": "and", "||": "or", "!": "not"}.get(token, token))
                index = match.end()
                continue
            if isinstance(value, (Undecided, ScanGroups)):
                return Undecided()
            if not re.fullmatch(r"-?\d+(\.\d*)?", str(value)):
                raise SdcError(f"'{value}' in expression '{text}' is not a number")
            tokens.append(str(value))
        source = " ".join(tokens)
        # Tcl divides integers to an integer.
        if not any("." in token for token in tokens):
            source = source.replace("/", "//")
        return eval(source, {"__builtins__": {}}, {})

    def command(self, values):
        name, arguments = str(values[0]), values[1:]
        if name in self.procs:
            return self.call_proc(name, arguments)
        handler = getattr(self, "tcl_" + name, None) or getattr(self, "sdc_" + name, None)
        if handler is None:
            raise SdcError(f"command {name} is not understood")
        return handler(arguments)

    def tcl_set(self, arguments):
        if len(arguments) == 1:
            return self.variables[str(arguments[0])]
        self.variables[str(arguments[0])] = arguments[1]
        return arguments[1]

    def tcl_incr(self, arguments):
        name = str(arguments[0])
        self.variables[name] = str(int(self.variables[name]) + (int(arguments[1]) if len(arguments) > 1 else 1))
        return self.variables[name]

    def tcl_expr(self, arguments):
        result = self.expression(" ".join(str(argument) for argument in arguments))
        return result if isinstance(result, Undecided) else str(int(result) if result is True or result is False
                                                                else result)

    def tcl_llength(self, arguments):
        if isinstance(arguments[0], ScanGroups):
            return Undecided()
        if isinstance(arguments[0], Objects):
            return str(len(arguments[0].names))
        return str(len(tcl_list(arguments[0])))

    def tcl_for(self, arguments):
        start, condition, step, body = arguments
        self.run(start, 1)
        for _ in range(10000):
            verdict = self.expression(condition)
            if isinstance(verdict, Undecided):
                raise SdcError("a loop condition depends on the netlist")
            if not verdict:
                return ""
            self.run(body, 1)
            self.run(step, 1)
        raise SdcError("a loop does not end")

    def tcl_foreach(self, arguments):
        variable, items, body = arguments
        if isinstance(items, Objects):
            items = [Objects(items.kind, [name]) for name in items.names]
        else:
            items = tcl_list(items)
        for item in items:
            self.variables[str(variable)] = item
            self.run(body, 1)
        return ""

    def tcl_if(self, arguments):
        branches, index = [], 0
        while index < len(arguments):
            word = str(arguments[index])
            if index == 0 or word == "elseif":
                index += 1 if word == "elseif" else 0
                condition = arguments[index]
                index += 1
                if index < len(arguments) and str(arguments[index]) == "then":
                    index += 1
                branches.append((condition, arguments[index]))
                index += 1
            elif word == "else":
                branches.append(("1", arguments[index + 1]))
                index += 2
            else:
                raise SdcError("if is not understood")
        for number_, (condition, body) in enumerate(branches):
            verdict = self.expression(str(condition))
            if isinstance(verdict, Undecided):
                return self.fork(body, branches[number_ + 1:])
            if verdict:
                return self.run(body, 1)
        return ""

    # The scan group of a pin is found from the netlist when the constraints are read, so both outcomes are kept as
    # alternatives for the ports that the branches touch.
    def fork(self, body, rest):
        before_facts, before_variables = copy.deepcopy(self.facts), dict(self.variables)
        self.run(body, 1)
        taken = self.facts
        self.facts, self.variables = copy.deepcopy(before_facts), dict(before_variables)
        if rest:
            condition, other = rest[0]
            if str(condition) != "1":
                raise SdcError("a chain of undecided conditions is not understood")
            self.run(other, 1)
        for port, alternatives in taken.items():
            for alternative in alternatives:
                if alternative not in self.facts[port]:
                    self.facts[port].append(alternative)
        if self.variables.keys() != before_variables.keys():
            raise SdcError("a branch that sets variables is not understood")
        return ""

    def tcl_proc(self, arguments):
        name, _, body = arguments
        self.procs[str(name)] = body
        return ""

    def call_proc(self, name, arguments):
        # scan_groups returns the scan group clocks of the registers that a port reaches.
        if name == "scan_groups" and "string match scan_g*" in self.procs[name]:
            return ScanGroups()
        raise SdcError(f"proc {name} is not understood")

    # OBJECTS
    def get_ports(self, patterns):
        names = []
        for pattern in patterns:
            found = [port for port in self.ports if glob(pattern, port)]
            if not found:
                raise SdcError(f"get_ports {pattern} matches no port")
            names += [port for port in found if port not in names]
        return names

    def tcl_get_ports(self, arguments):
        return Objects("port", self.get_ports(tcl_list(arguments[-1])))

    def tcl_get_clocks(self, arguments):
        names = []
        for pattern in tcl_list(arguments[-1]):
            found = [clock for clock in self.clocks if glob(pattern, clock)]
            if not found:
                raise SdcError(f"get_clocks {pattern} matches no clock")
            names += found
        return Objects("clock", names)

    def tcl_get_pins(self, arguments):
        return Objects("pin", tcl_list(arguments[-1]))

    def tcl_all_inputs(self, arguments):
        return Objects("port", [port for port, direction in self.ports.items() if direction == "input"])

    def tcl_all_outputs(self, arguments):
        return Objects("port", [port for port, direction in self.ports.items() if direction == "output"])

    def tcl_all_clocks(self, arguments):
        return Objects("clock", list(self.clocks))

    def tcl_all_registers(self, arguments):
        return Objects("register", [])

    # COMMANDS
    def options(self, arguments, valued, flags):
        found, positional, index = {}, [], 0
        while index < len(arguments):
            argument = arguments[index]
            if isinstance(argument, str) and re.fullmatch(r"-[a-z_]+", argument):
                if argument in valued:
                    found[argument] = arguments[index + 1]
                    index += 2
                    continue
                if argument in flags:
                    found[argument] = True
                    index += 1
                    continue
                raise SdcError(f"option {argument} is not understood")
            positional.append(argument)
            index += 1
        return found, positional

    def port_names(self, value):
        if isinstance(value, Objects):
            return list(value.names) if value.kind == "port" else []
        if isinstance(value, str):
            return [name for name in tcl_list(value) if name in self.ports]
        raise SdcError("an object list is not understood")

    def record(self, ports, key, value):
        for port in ports:
            for alternative in self.facts[port]:
                alternative[key] = value

    def clock_name(self, value):
        if isinstance(value, ScanGroups):
            return tuple(clock for clock in self.clocks if clock.startswith("scan_g"))
        if isinstance(value, Objects):
            if value.kind != "clock" or len(value.names) != 1:
                raise SdcError("-clock does not name one clock")
            return value.names[0]
        if str(value) not in self.clocks:
            raise SdcError(f"clock {value} is not defined")
        return str(value)

    def sdc_create_clock(self, arguments):
        found, positional = self.options(arguments, {"-name", "-period", "-waveform"}, {"-add"})
        name = str(found["-name"])
        self.clocks[name] = number(found["-period"], "period")
        for objects in positional:
            self.record(self.port_names(objects), "clock", ("clock", name, self.clocks[name]))
        return ""

    def sdc_create_generated_clock(self, arguments):
        found, positional = self.options(arguments, {"-name", "-source", "-master_clock", "-divide_by",
                                                     "-multiply_by", "-edges", "-edge_shift", "-duty_cycle"},
                                         {"-invert", "-add", "-combinational"})
        name = str(found["-name"])
        self.clocks[name] = None
        if "-master_clock" in found:
            master = self.clock_name(found["-master_clock"])
        else:
            sources = self.port_names(found.get("-source", ""))
            master = sources[0] if len(sources) == 1 else None
        for objects in positional:
            ports = self.port_names(objects)
            if ports and master is None:
                raise SdcError(f"the master of {name} is not understood")
            self.record(ports, "clock", ("forwarded", name, master))
        return ""

    def no_ports(self, values, command):
        for value in values:
            if isinstance(value, Objects) and value.kind == "port":
                raise SdcError(f"{command} on ports is not understood")

    def sdc_set_clock_uncertainty(self, arguments):
        _, positional = self.options(arguments, set(), {"-setup", "-hold"})
        self.no_ports(positional, "set_clock_uncertainty")
        return ""

    def sdc_set_timing_derate(self, arguments):
        _, positional = self.options(arguments, set(), {"-early", "-late", "-cell_delay", "-net_delay",
                                                        "-data", "-clock"})
        self.no_ports(positional, "set_timing_derate")
        return ""

    def sdc_set_case_analysis(self, arguments):
        value, objects = arguments
        self.record(self.port_names(objects), "case", number(value, "case value"))
        return ""

    def sdc_set_input_transition(self, arguments):
        value, objects = self.options(arguments, set(), set())[1]
        self.record(self.port_names(objects), "edge", number(value, "transition"))
        return ""

    def sdc_set_load(self, arguments):
        value, objects = self.options(arguments, set(), {"-pin_load"})[1]
        self.record(self.port_names(objects), "load", number(value, "load"))
        return ""

    def sdc_set_driving_cell(self, arguments):
        found, positional = self.options(arguments, {"-lib_cell", "-pin", "-library"}, set())
        self.record(self.port_names(positional[0]), "driver", str(found["-lib_cell"]))
        return ""

    def set_delay(self, way, arguments):
        found, positional = self.options(arguments, {"-clock"}, {"-max", "-min", "-add_delay"})
        value, objects = positional
        clock = self.clock_name(found["-clock"])
        sides = [side for side in ("min", "max") if f"-{side}" in found] or ["min", "max"]
        for port in self.port_names(objects):
            for alternative in self.facts[port]:
                delays = alternative.setdefault("delays", {})
                for side in sides:
                    if "-add_delay" in found and (way, side) in delays:
                        raise SdcError(f"a second clock on {port} is not understood")
                    delays[(way, side)] = (number(value, "delay"), clock)
        return ""

    def sdc_set_input_delay(self, arguments):
        return self.set_delay("in", arguments)

    def sdc_set_output_delay(self, arguments):
        return self.set_delay("out", arguments)

    def sdc_set_max_delay(self, arguments):
        found, positional = self.options(arguments, {"-from", "-to", "-through"}, {"-ignore_clock_latency"})
        self.no_ports([found.get("-to"), found.get("-through")], "set_max_delay -to or -through")
        self.record(self.port_names(found.get("-from", "")), "async", number(positional[0], "max delay"))
        return ""

    # Path exceptions change no entry of the pin list.
    def sdc_set_false_path(self, arguments):
        self.options(arguments, {"-from", "-to", "-through"}, {"-setup", "-hold"})
        return ""

    def sdc_set_multicycle_path(self, arguments):
        self.options(arguments, {"-from", "-to", "-through"}, {"-setup", "-hold", "-start", "-end"})
        return ""


def read_sdc(path, ports):
    reader = SdcReader(ports)
    with open(path) as file:
        text = file.read()
    try:
        reader.run(text)
    except (SdcError, Unreadable, KeyError, ValueError, IndexError) as error:
        raise Unreadable(f"line {reader.line}: {error}")
    return reader


# What the pin list must show for one alternative of a port's constraints
def expected_entry(facts, direction):
    problems = []
    delays = facts.get("delays", {})
    kinds = [key for key in ("case", "clock", "async") if key in facts]
    if delays:
        ways = {way for way, _ in delays}
        if len(ways) > 1 or len(delays) != 2:
            problems.append("delays are not one min and one max on one side")
            timing = ("delays", tuple(sorted(delays.items())))
        else:
            way = ways.pop()
            (low, low_clock), (high, high_clock) = delays[(way, "min")], delays[(way, "max")]
            if low_clock != high_clock:
                problems.append("min and max delays against different clocks")
            timing = ("delay", way, low, high, high_clock)
            if kinds:
                problems.append(f"delays and {', '.join(kinds)} on one pin")
            if (way == "in") != (direction == "input"):
                problems.append(f"{way}put delays on an {direction} pin")
    elif len(kinds) > 1:
        problems.append(f"{' and '.join(kinds)} on one pin")
        timing = ("ambiguous",)
    elif kinds == ["case"]:
        timing = ("held", facts["case"])
    elif kinds == ["clock"]:
        timing = facts["clock"]
    elif kinds == ["async"]:
        timing = ("async", facts["async"])
    else:
        timing = ("none",)
    boards = [key for key in ("load", "edge", "driver") if key in facts]
    if len(boards) > 1:
        problems.append(f"{' and '.join(boards)} on one pin")
    board = (boards[0], facts[boards[0]]) if boards else ("none",)
    if direction == "input" and board[0] == "load" or direction == "output" and board[0] in ("edge", "driver"):
        problems.append(f"a board {board[0]} on an {direction} pin")
    return (timing, board), problems


def same(listed, expected):
    if listed[0] != expected[0] or len(listed) != len(expected):
        return False
    for first, second in zip(listed[1:], expected[1:]):
        if isinstance(second, tuple):
            if first not in second:
                return False
        elif isinstance(first, float) or isinstance(second, float):
            if not isinstance(first, float) or not isinstance(second, float) or not close(first, second):
                return False
        elif first != second:
            return False
    return True


# LOCKED LIMITS
def read_limits(path):
    with open(path, "rb") as file:
        return tomllib.load(file)["timing"]["port"]


def limit_load(entries, port, mode, wildcards_only=False):
    for entry in entries:
        if "load_ff" not in entry or "modes" in entry and mode not in entry["modes"]:
            continue
        if wildcards_only and not re.search(r"[*?]", entry["name"]):
            continue
        if fnmatch.fnmatchcase(port, entry["name"]):
            return entry["load_ff"] / 1000.0, entry["name"]
    return None, None


# CHECKS
def main():
    parser = argparse.ArgumentParser(description="Checks a pin list against the pad settings and constraints.")
    parser.add_argument("--pin-list", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--func-sdc", default="constraints/func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/shift.sdc")
    parser.add_argument("--limits", default="signoff/overfall.limits.toml")
    parser.add_argument("--rtl", default="rtl/overfall.sv")
    parser.add_argument("--top", default="overfall")
    options = parser.parse_args()
    report = Report()

    # INPUTS
    inputs = {}
    readers = {
        "pin list": lambda: read_pin_list(options.pin_list),
        "pad settings": lambda: read_pad_settings(options.config),
        "ports": lambda: read_ports(options.rtl, options.top),
        "limits": lambda: read_limits(options.limits),
    }
    paths = {"pin list": options.pin_list, "pad settings": options.config, "ports": options.rtl,
             "limits": options.limits}
    for name, reader in readers.items():
        try:
            inputs[name] = reader()
            report.passed(f"input {paths[name]}", f"{name} read")
        except (OSError, Unreadable, KeyError, tomllib.TOMLDecodeError) as error:
            report.failed(f"input {paths[name]}", f"{name} cannot be read ({error})")
    if "ports" in inputs:
        for mode, path in (("func", options.func_sdc), ("shift", options.shift_sdc)):
            try:
                inputs[mode] = read_sdc(path, inputs["ports"])
                report.passed(f"input {path}", f"{mode} constraints read, every command understood")
            except (OSError, Unreadable) as error:
                report.failed(f"input {path}", f"{mode} constraints cannot be read ({error})")
    if report.failures:
        print("PIN LIST FAIL: an input is missing or cannot be read")
        return 1

    pads, timing, die = inputs["pin list"]
    settings, ports = inputs["pad settings"], inputs["ports"]

    # PADS
    setting_count = sum(len(names) for names in settings.values())
    supply_count = sum(1 for pad in pads if pad["direction"] == "supply")
    problems = []
    if len(pads) != 98 or setting_count != 98:
        problems.append(f"{len(pads)} pads listed and {setting_count} in the settings, 98 expected")
    if [pad["ring"] for pad in pads] != list(range(1, len(pads) + 1)):
        problems.append("ring numbers are not 1 to N in order")
    report.check("pads", problems, f"{len(pads)} pads, {len(pads) - supply_count} signal and {supply_count} supply, "
                 f"as many as the settings list")

    # EDGE ORDER
    for edge in EDGES:
        listed = [pad for pad in pads if pad["edge"] == edge]
        problems = []
        instances = [pad["instance"] for pad in listed]
        wanted = ["u_pad_" + name for name in settings[edge]]
        if instances != wanted:
            wrong = [f"{index + 1}: {have} for {want}" for index, (have, want)
                     in enumerate(zip(instances + ["none"] * len(wanted), wanted + ["none"] * len(instances)))
                     if have != want]
            problems.append(f"{len(listed)} pads, {len(wanted)} in the settings, out of order at " + ", ".join(wrong))
        if [pad["index"] for pad in listed] != list(range(1, len(listed) + 1)):
            problems.append("index is not 1 to N")
        if edge != EDGES[0] and listed and pads.index(listed[0]) != sum(
                len(settings[other]) for other in EDGES[:EDGES.index(edge)]):
            problems.append("the edge does not follow the one before it in the ring")
        for pad in listed:
            along = {"south": pad["x"], "east": pad["y"], "north": die - pad["x"], "west": die - pad["y"]}[edge]
            across = {"south": pad["y"], "east": die - pad["x"], "north": die - pad["y"], "west": pad["x"]}[edge]
            if abs(along - pad["along"]) > 1.0 or across > die / 4:
                problems.append(f"{pad['instance']} at ({pad['x']:g}, {pad['y']:g}) does not lie on the {edge} edge "
                                f"at {pad['along']:g} um")
        alongs = [pad["along"] for pad in listed]
        if alongs != sorted(alongs) or len(set(alongs)) != len(alongs):
            problems.append("pads do not advance along the edge")
        report.check(f"order {edge}", problems, f"{len(listed)} pads in the order of the settings, "
                     f"{listed[0]['terminal']} to {listed[-1]['terminal']}" if listed else "no pads")

    # SUPPLY PADS
    problems = []
    for pad in pads:
        name = pad["instance"].removeprefix("u_pad_")
        kind = supply_kind(name)
        if kind is None and pad["direction"] == "supply":
            problems.append(f"{pad['instance']} is a supply pad where the settings put no supply")
        if kind is not None:
            cell, terminal, rail = SUPPLY_CELLS[kind]
            if (pad["direction"], pad["cell"], pad["terminal"], pad["supply"]) != ("supply", cell, terminal, rail):
                problems.append(f"{pad['instance']} is {pad['direction']} {pad['cell']} on {pad['terminal']} "
                                f"({pad['supply']}), not {cell} on {terminal}")
    core_pairs = {edge: {pad["terminal"] for pad in pads if pad["edge"] == edge and pad["supply"].startswith("core")}
                  for edge in EDGES}
    for edge, rails in core_pairs.items():
        if rails != {"VDD", "VSS"}:
            problems.append(f"the {edge} edge has no core pair")
    report.check("supply pads", problems, f"{supply_count} supply pads, each where the settings put it, with its "
                 "cell and rail, and a core pair on every edge")

    # PORTS
    problems = []
    signal_pads = [pad for pad in pads if pad["direction"] != "supply"]
    terminals = [pad["terminal"] for pad in signal_pads]
    for port in ports:
        if terminals.count(port) != 1:
            problems.append(f"{port} has {terminals.count(port)} pads")
    for pad in signal_pads:
        if pad["terminal"] not in ports:
            problems.append(f"{pad['instance']} carries {pad['terminal']}, which is no port")
        if pad["instance"] != "u_pad_" + re.sub(r"\[(\d+)\]", r"_\1", pad["terminal"]):
            problems.append(f"{pad['instance']} carries {pad['terminal']}")
    report.check("ports", problems, f"each of the {len(ports)} port bits of {options.top} on one signal pad "
                 "of its own name")

    # TIMING TABLE
    problems = []
    for pad in pads:
        row = timing.get(pad["ring"])
        if pad["direction"] == "supply" and row:
            problems.append(f"supply pad {pad['ring']} has a timing row")
        if pad["direction"] != "supply" and (row is None or row["terminal"] != pad["terminal"]):
            problems.append(f"pad {pad['ring']} {pad['terminal']} has no timing row of its own")
    if len(timing) != len(signal_pads):
        problems.append(f"{len(timing)} timing rows for {len(signal_pads)} signal pads")
    report.check("timing rows", problems, f"one row for each of the {len(signal_pads)} signal pads")

    # SIGNAL PINS
    for pad in signal_pads:
        port = pad["terminal"]
        problems = []
        direction = ports.get(port)
        if direction is None:
            continue
        if (direction == "input") != (pad["direction"] == "input") or SIGNAL_CELLS[pad["direction"]] != pad["cell"]:
            problems.append(f"listed as {pad['direction']} {pad['cell']}, an {direction} of {options.top}")
        row = timing.get(pad["ring"])
        if row is None:
            report.failed(f"pin {port}", "no timing row")
            continue
        shown = []
        for mode in ("func", "shift"):
            listed_timing, listed_board = row[mode]
            alternatives, notes = [], []
            for facts in inputs[mode].facts[port]:
                expected, reasons = expected_entry(facts, direction)
                alternatives.append(expected)
                notes += reasons
            problems += [f"{mode}.sdc: {note}" for note in sorted(set(notes))]
            if not any(same(listed_timing, expected[0]) for expected in alternatives):
                problems.append(f"{mode} lists '{show_timing(listed_timing)}', the SDC gives " + " or ".join(
                    f"'{show_timing(expected[0])}'" for expected in alternatives))
            if not any(same(listed_board, expected[1]) for expected in alternatives):
                problems.append(f"{mode} board lists '{show_board(listed_board)}', the SDC gives " + " or ".join(
                    f"'{show_board(expected[1])}'" for expected in alternatives))
            shown.append(f"{mode} {show_timing(listed_timing)}, {show_board(listed_board)}")
        report.check(f"pin {port}", problems, f"{pad['direction']}, " + "; ".join(shown))

    # BOARD LOADS
    # The load of each output in each mode must be the one that the locked limits bind to it, and must equal the
    # load of the wildcard entries unless the pin is a listed exception.
    problems, differing = [], {}
    entries = inputs["limits"]
    outputs = [pad for pad in signal_pads if pad["direction"] != "input"]
    for pad in outputs:
        port = pad["terminal"]
        for mode in ("func", "shift"):
            listed = timing[pad["ring"]][mode][1]
            limit, entry = limit_load(entries, port, mode)
            rule, _ = limit_load(entries, port, mode, wildcards_only=True)
            if limit is None or listed[0] != "load" or not close(listed[1], limit):
                problems.append(f"{port} in {mode} lists {show_board(listed)}, the limits bind {limit} pF (entry {entry})")
            elif rule is None or not close(listed[1], rule):
                differing.setdefault(port, []).append(f"{listed[1]:g} pF in {mode} against {rule:g} pF")
    for port, reason in LOAD_EXCEPTIONS.items():
        if port not in differing:
            problems.append(f"{port} is a listed exception but its load is that of the other pins")
    for port, texts in differing.items():
        if port in LOAD_EXCEPTIONS:
            report.line("EXCEPTION", f"load {port}", f"{', '.join(texts)}: {LOAD_EXCEPTIONS[port]}")
        else:
            problems.append(f"{port} has {', '.join(texts)} and is no listed exception")
    report.check("board loads", problems, f"{len(outputs)} outputs in func and shift carry the loads that the locked "
                 f"limits bind, the wildcard entries' loads but {len(differing)} listed exception")

    if report.failures:
        print(f"PIN LIST FAIL: {report.failures} item{'' if report.failures == 1 else 's'} failed")
        return 1
    print("PIN LIST PASS (pads and ports only, so spare cells spare_* do not enter the list)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import re
import sys
from pathlib import Path

# Inputs of rtu_csr that fall asynchronously, with the pin that they fall with.
# The registered tree leaf rst_n changes only at clk edges and is left alone.
ASYNC_INPUTS = {"reg_rst_n": "reg_rst_n", "port_enable": "rst_n"}
CLOCKS = ("clk", "reg_clk")                    # driven by the testbench
MAX_BRANCHES = 16                              # every mask is run

KEYWORDS = {
    "always_ff", "always_comb", "assign", "begin", "end", "if", "else", "case", "endcase", "default",
    "posedge", "negedge", "or", "for", "genvar", "int", "logic", "localparam", "typedef", "enum",
}
IDENTIFIER = re.compile(r"(?<![\w'$.])[A-Za-z_]\w*")
NONBLOCKING = re.compile(r"^\s*(\w+)(?:\[[^\]]*\])*\s*<=")
BLOCKING = re.compile(r"^\s*(\w+)(?:\[[^\]]*\])*\s*=(?!=)", re.M)


def fail(message):
    sys.exit(f"csr_skew.py: {message}")


def names(text):
    return {word for word in IDENTIFIER.findall(text) if word not in KEYWORDS}


def rename(text, mapping):
    if not mapping:
        return text
    pattern = re.compile(r"(?<![\w'$.])(" + "|".join(sorted(mapping, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: mapping[match.group(1)], text)


# The register assignments of variable go to shadow, and its reads stay.
def retarget(text, variable, shadow):
    pattern = re.compile(r"^(\s*)" + variable + r"\b(?=(?:\[[^\]]*\])*\s*<=)", re.M)
    return pattern.sub(lambda match: match.group(1) + shadow, text)


def matching_end(text, begin):
    depth = 0
    for match in re.compile(r"\b(begin|end)\b").finditer(text, begin):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return match.end()
    fail("unbalanced begin and end")


def matching_paren(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    fail("unbalanced parentheses")


# SOURCE ITEMS
def parse(source):
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    source = re.sub(r"//[^\n]*", "", source)
    source = re.sub(r"[ \t]+\n", "\n", source)
    header_end = re.compile(r"^\s*\);", re.M).search(source).end()
    header = source[:header_end]
    inputs = {}
    for match in re.finditer(r"\binput\s+logic\s*((?:\[[^\]]*\]\s*)*)(\w+)", header):
        inputs[match.group(2)] = match.group(1).strip()

    items = []
    for match in re.finditer(r"\b(always_ff|always_comb)\b", source):
        begin = re.compile(r"\bbegin\b").search(source, match.end())
        end = matching_end(source, begin.start())
        line_start = source.rfind("\n", 0, match.start()) + 1
        items.append({"kind": match.group(1), "start": line_start, "end": end,
                      "head": source[line_start:begin.start()], "body": source[begin.start():end]})
    for match in re.finditer(r"^[ \t]*assign\s+(\w+)[^;]*;", source, re.M):
        items.append({"kind": "assign", "start": match.start(), "end": match.end(), "head": "",
                      "body": match.group(0)})
    instance = re.compile(r"^[ \t]*(\w+)\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*(\()\s*\.", re.M)
    for match in instance.finditer(source, header_end):
        if match.group(1) in KEYWORDS:
            continue
        close = matching_paren(source, match.start(3))
        end = source.index(";", close) + 1
        connections = {}
        position = match.start(3) + 1
        while True:
            port = re.compile(r"\.(\w+)\s*\(").search(source, position, close)
            if not port:
                break
            inner_end = matching_paren(source, port.end() - 1)
            connections[port.group(1)] = source[port.end():inner_end].strip()
            position = inner_end
        items.append({"kind": "instance", "name": match.group(2), "start": match.start(), "end": end,
                      "head": "", "body": source[match.start():end], "connections": connections})
    items.sort(key=lambda item: item["start"])
    return source, header_end, inputs, items


def outputs(item):
    if item["kind"] == "assign":
        return [re.match(r"\s*assign\s+(\w+)", item["body"]).group(1)]
    if item["kind"] == "always_comb":
        return list(dict.fromkeys(BLOCKING.findall(item["body"])))
    if item["kind"] == "always_ff":
        found = []
        for line in item["body"].splitlines():
            match = NONBLOCKING.match(line)
            if match:
                if not line.rstrip().endswith(";"):
                    fail(f"a register assignment spans lines: {line.strip()}")
                found.append(match.group(1))
        return list(dict.fromkeys(found))
    return []


def reads(item):
    if item["kind"] == "instance":
        return set().union(*(names(value) for value in item["connections"].values()))
    if item["kind"] == "assign":
        return names(item["body"].split("=", 1)[1])
    return names(item["body"])


def clock_of(item, derived):
    if item["kind"] == "instance":
        clock = item["connections"].get("clk")
    else:
        match = re.search(r"@\(\s*posedge\s+(\w+)", item["head"])
        clock = match.group(1) if match else None
    if clock is None:
        fail(f"no clock found for {item['body'][:60]!r}")
    while clock in derived:
        clock = derived[clock]
    return clock


# BRANCHES
def generate(source_text):
    source, header_end, inputs, items = parse(source_text)
    asynchronous = [name for name in ASYNC_INPUTS if name in inputs]
    if "reg_rst_n" not in asynchronous:
        fail("rtu_csr has no reg_rst_n input")

    # A gated clock takes its edges from the clock of its gate.
    derived = {}
    for item in items:
        if item["kind"] == "instance" and "clk" in item["connections"]:
            for port, net in item["connections"].items():
                if port != "clk" and port.endswith("clk") and re.fullmatch(r"\w+", net):
                    derived[net] = item["connections"]["clk"]

    # Combinational nets that depend on an asynchronous input.
    driver = {}
    for item in items:
        if item["kind"] in ("assign", "always_comb"):
            for net in outputs(item):
                driver[net] = item
    tainted = set(asynchronous)
    changed = True
    while changed:
        changed = False
        for net, item in driver.items():
            if net not in tainted and reads(item) & tainted:
                tainted.add(net)
                changed = True

    replacements = {}
    branches = []
    clones = []
    declarations = {}
    for item in items:
        if item["kind"] not in ("always_ff", "instance"):
            continue
        if not reads(item) & tainted:
            continue
        if item["kind"] == "always_ff" and names(item["head"]) & set(asynchronous):
            continue                          # an asynchronous clear takes the fall at once
        clock = clock_of(item, derived)
        if clock not in CLOCKS:
            fail(f"a branch on {clock}, which the testbench does not drive")
        parts = [(item["name"], item["name"], item["body"])] if item["kind"] == "instance" else []
        shadows = []
        if item["kind"] == "always_ff":
            for variable in outputs(item):
                kept = [line for line in item["body"].splitlines()
                        if not (NONBLOCKING.match(line) and NONBLOCKING.match(line).group(1) != variable)]
                text = item["head"] + "\n".join(kept)

                # Registers of up to 4 bits take the fall bit by bit, wider ones as a whole.
                width, low, type_name = declared_type(source, variable)
                if not 1 < width <= 4:
                    parts.append((variable, variable, text))
                    continue
                copies = []
                for bit in range(low, low + width):
                    shadow = f"{variable}_branch{bit}"
                    shadows.append(f"  {type_name} {shadow};")
                    copies.append(f"{shadow}[{bit}]")
                    parts.append((f"{variable}[{bit}]", f"{variable}_bit{bit}", retarget(text, variable, shadow)))
                joined = "{" + ", ".join(reversed(copies)) + "}"
                cast = f"{type_name}'({joined})" if re.fullmatch(r"\w+", type_name) else joined
                shadows.append(f"\n  assign {variable} = {cast};")
        texts = ["\n".join(shadows)] if shadows else []
        for label, branch, text in parts:
            # The nets of this branch's fan-in, each with a copy of its own.
            frontier = (reads(item) if item["kind"] == "instance" else names(text)) & tainted
            if not frontier:
                texts.append(text)
                continue
            needed = set()
            while frontier:
                net = frontier.pop()
                needed.add(net)
                if net in driver:
                    frontier |= (reads(driver[net]) & tainted) - needed
            mapping = {net: f"{net}_at_{branch}" for net in needed}
            for net in sorted(needed):
                if net in asynchronous:
                    branches.append((label, branch, net, clock))
                    declarations[mapping[net]] = inputs[net]
            done = set()
            for net in sorted(needed):
                source_item = driver.get(net)
                if source_item is None or id(source_item) in done:
                    continue
                done.add(id(source_item))
                local = dict(mapping)
                for output in outputs(source_item):
                    local[output] = f"{output}_at_{branch}"
                    declarations[local[output]] = declared_width(source, output)
                clones.append(rename(source_item["body"], local))
            texts.append(rename(text, mapping))
        replacements[item["start"]] = (item["end"], "\n\n".join(texts))

    # GENERATED TEXT
    body = []
    position = header_end
    for start in sorted(replacements):
        end, text = replacements[start]
        body.append(source[position:start])
        body.append(text)
        position = end
    body.append(source[position:source.rindex("endmodule")])
    if len(branches) > MAX_BRANCHES:
        fail(f"{len(branches)} branches, too many to run every mask")
    count = max(len(branches), 1)
    holds = list(dict.fromkeys((net, clock) for _, _, net, clock in branches))
    lines = [f"\n  logic [{count - 1}:0] branch_late /*verilator public_flat_rw*/;"]
    for net, clock in holds:
        lines.append(f"  logic {inputs[net] + ' ' if inputs[net] else ''}{net}_after_{clock} /*verilator public_flat_rw*/;")
    for net, width in declarations.items():
        lines.append(f"  logic {width + ' ' if width else ''}{net};")
    text = source[:header_end] + "\n".join(lines) + "\n" + "".join(body)
    text += "\n  // RESET BRANCHES\n"
    for clone in clones:
        text += clone + "\n\n"

    # A late branch still sees the value that its input held just after the
    # previous edge. The testbench writes that value after every rising edge,
    # because a register of the input would hold it from before the edge.
    for index, (_, branch, net, clock) in enumerate(branches):
        late = f"{{$bits({net}){{branch_late[{index}]}}}}"
        text += f"  assign {net}_at_{branch} = {net} | ({late} & {net}_after_{clock});\n\n"
    text += "endmodule\n"
    return text, branches, holds


def declared_width(source, net):
    match = re.search(r"\blogic\s*((?:\[[^\]]*\]\s*)*)" + net + r"\s*;", source)
    if not match:
        fail(f"no declaration of {net}")
    return match.group(1).strip()


TYPEDEF = re.compile(r"^[ \t]*typedef\s+(?:enum\s+)?logic\s*((?:\[[^\]]*\]\s*)*)(?:\{[^}]*\})?\s*(\w+)\s*;", re.M)


def packed_bits(dimensions, constants):
    bits = 1
    for high, low in re.findall(r"\[([^:\]]+):([^\]]+)\]", dimensions):
        try:
            bits *= abs(evaluate(high, constants) - evaluate(low, constants)) + 1
        except ValueError:
            fail(f"cannot size [{high}:{low}]")
    return bits


def evaluate(expression, constants):
    expression = re.sub(r"\b\w+\b", lambda match: str(constants.get(match.group(0), match.group(0))), expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
        raise ValueError(expression)
    return int(eval(expression))


# The width, lowest bit and type of a register.
def declared_type(source, net):
    constants = {match.group(1): int(match.group(2))
                 for match in re.finditer(r"\b(?:localparam|parameter)\s+int\s+(\w+)\s*=\s*(\d+)\s*;", source)}
    typedefs = {match.group(2): packed_bits(match.group(1), constants) for match in TYPEDEF.finditer(source)}
    match = re.search(r"^\s*(logic|\w+)\s*((?:\[[^\]]*\]\s*)*)" + net + r"\s*;", source, re.M)
    if not match:
        fail(f"no declaration of {net}")
    type_name, dimensions = match.group(1), match.group(2).strip()
    if type_name == "logic":
        ranges = re.findall(r"\[([^:\]]+):([^\]]+)\]", dimensions)
        width = packed_bits(dimensions, constants)
        if len(ranges) > 1 and width <= 4:
            fail(f"{net} has more than one packed dimension")
        low = min(evaluate(bound, constants) for bound in ranges[0]) if ranges else 0
        return width, low, f"logic {dimensions}".strip()
    if type_name not in typedefs or dimensions:
        fail(f"{net} has a type that is not sized here: {type_name}")
    return typedefs[type_name], 0, type_name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("header")
    args = parser.parse_args()
    text, branches, holds = generate(Path(args.source).read_text())
    Path(args.output).write_text(text)
    lines = [f"static const int NUM_BRANCHES = {len(branches)};",
             "static const Branch BRANCHES[] = {"]
    for label, _, net, clock in branches:
        lines.append(f'  {{"{label}", "{net}", "{ASYNC_INPUTS[net]}"}},')
    if not branches:
        lines.append('  {"none", "none", "none"},')
    lines.append("};")

    # The testbench defines CSR(name) as the register block's signal of that name.
    for clock in CLOCKS:
        lines.append(f"\nstatic void hold_after_{clock}() {{")
        for net, held_clock in holds:
            if held_clock == clock:
                lines.append(f"  CSR({net}_after_{clock}) = CSR({net});")
        lines.append("}")
    Path(args.header).write_text("\n".join(lines) + "\n")
    for label, _, net, clock in branches:
        print(f"branch {label}: {net} on {clock}")
    for net, clock in holds:
        print(f"late value of {net}: as it was after the last {clock} edge")


if __name__ == "__main__":
    main()

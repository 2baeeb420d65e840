import argparse
import re
import sys
from pathlib import Path

# Inputs of rtu_csr that fall asynchronously, with the pin that they fall with.
# The registered tree leaf rst_n changes only at clk edges and is left alone.
ASYNC_INPUTS = {"reg_rst_n": "reg_rst_n", "port_enable": "rst_n"}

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
        parts = [(item["name"], item["body"])] if item["kind"] == "instance" else []
        if item["kind"] == "always_ff":
            variables = outputs(item)
            for variable in variables:
                kept = [line for line in item["body"].splitlines()
                        if not (NONBLOCKING.match(line) and NONBLOCKING.match(line).group(1) != variable)]
                parts.append((variable, item["head"] + "\n".join(kept)))
        texts = []
        for branch, text in parts:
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
                    branches.append((branch, net, clock))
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
    count = max(len(branches), 1)
    lines = [f"\n  logic [{count - 1}:0] branch_late /*verilator public_flat_rw*/;"]
    for net, width in declarations.items():
        lines.append(f"  logic {width + ' ' if width else ''}{net};")
    text = source[:header_end] + "\n".join(lines) + "\n" + "".join(body)
    text += "\n  // RESET BRANCHES\n"
    for clone in clones:
        text += clone + "\n\n"
    for index, (branch, net, clock) in enumerate(branches):
        copy = f"{net}_at_{branch}"
        text += f"  logic {copy}_before;\n\n"
        text += f"  always_ff @(posedge {clock}) begin\n    {copy}_before <= {net};\n  end\n\n"
        text += f"  assign {copy} = {net} || (branch_late[{index}] && {copy}_before);\n\n"
    text += "endmodule\n"
    return text, branches


def declared_width(source, net):
    match = re.search(r"\blogic\s*((?:\[[^\]]*\]\s*)*)" + net + r"\s*;", source)
    if not match:
        fail(f"no declaration of {net}")
    return match.group(1).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("header")
    args = parser.parse_args()
    text, branches = generate(Path(args.source).read_text())
    Path(args.output).write_text(text)
    lines = [f"static const int NUM_BRANCHES = {len(branches)};",
             "static const Branch BRANCHES[] = {"]
    for branch, net, clock in branches:
        lines.append(f'  {{"{branch}", "{net}", "{ASYNC_INPUTS[net]}"}},')
    if not branches:
        lines.append('  {"none", "none", "none"},')
    lines.append("};")
    Path(args.header).write_text("\n".join(lines) + "\n")
    for branch, net, clock in branches:
        print(f"branch {branch}: {net} on {clock}")


if __name__ == "__main__":
    main()

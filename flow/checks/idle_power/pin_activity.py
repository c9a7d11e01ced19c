#!/usr/bin/env python3
# =============================================================================
# pin_activity.py
# Net dump of a flat netlist turned into pin activity
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

STATEMENT_SKIP = ("module", "input", "output", "inout", "wire", "assign", "endmodule")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(\s*([^()]*?)\s*\)")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")


def fail(text):
    sys.exit(f"pin_activity: {text}")


def sta_name(name):
    # Escaped Verilog name to the timer's form
    if not name.startswith("\\"):
        return name
    return re.sub(r"([\[\]/\\])", r"\\\1", name[1:].rstrip())


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].rstrip()
    return expression


# =============================================================================
# Netlist
# =============================================================================

def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    pins = {}
    instances = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in STATEMENT_SKIP:
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: cannot read the statement '{statement[:80]}'")
        instance = sta_name(match.group(2))
        instances += 1
        for pin, expression in CONNECTION.findall(match.group(3)):
            if not expression:
                continue
            if expression.startswith("{"):
                items = [item.strip() for item in expression.strip("{}").split(",")]
                bits = [(f"{pin}[{len(items) - 1 - index}]", item) for index, item in enumerate(items)]
            else:
                bits = [(pin, expression)]
            for pin_name, item in bits:
                if CONSTANT.match(item):
                    continue
                pins.setdefault(net_name(item), []).append(f"{instance}/{pin_name}")
    if instances == 0:
        fail(f"{path}: no instances")
    return pins, instances


# =============================================================================
# Dump header
# =============================================================================

def read_header(stream, scope):
    tokens = []
    for line in stream:
        fields = line.split()
        tokens.extend(fields)
        if "$enddefinitions" in fields:
            break
    else:
        fail("the dump ends inside its header")

    timescale = None
    scopes = []
    variables = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        end = tokens.index("$end", index)
        body = tokens[index + 1:end]
        if token == "$timescale":
            timescale = " ".join(body)
        elif token == "$scope":
            scopes.append(body[1])
        elif token == "$upscope":
            scopes.pop()
        elif token == "$var" and ".".join(scopes) == scope:
            kind, width, code, name = body[0], int(body[1]), body[2], body[3]
            selection = body[4] if len(body) > 4 else ""
            variables.append((kind, width, code, name, selection))
        index = end + 1
    if timescale is None:
        fail("the dump has no timescale")
    if not variables:
        fail(f"the dump has no variables in the scope {scope}")
    return timescale, variables


def new_codes(taken):
    # Codes of the added bits, clear of the dump's
    number = 0
    while True:
        code, value = "", number
        while True:
            code = chr(33 + value % 94) + code
            value //= 94
            if value == 0:
                break
        number += 1
        code = "~" + code
        if code not in taken:
            yield code


# =============================================================================
# Conversion
# =============================================================================

# The timer takes activity by pin, but a dump of a flat netlist names its
# nets. Every pin is declared again under the code of its net, and each bit
# of a bus port that reaches pins gets a code of its own.

def main():
    parser = argparse.ArgumentParser(description="Give each pin of a flat netlist the activity of its net.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--scope", required=True, help="dotted scope of the netlist in the dump")
    parser.add_argument("--out-scope", required=True, help="scope name written to the pin dump")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("dump", type=Path)
    args = parser.parse_args()

    for path in (args.netlist, args.dump):
        if not path.is_file():
            fail(f"missing {path}")
    pins, instances = read_netlist(args.netlist)

    with open(args.dump, errors="replace") as stream, open(args.out, "w") as out:
        timescale, variables = read_header(stream, args.scope)
        taken = {variable[2] for variable in variables}
        codes = new_codes(taken)

        out.write(f"$timescale {timescale} $end\n$scope module {args.out_scope} $end\n")
        dumped = set()
        aliases = 0
        expanded = {}
        for kind, width, code, name, selection in variables:
            declared = f"{name} {selection}" if selection else name
            out.write(f"$var {kind} {width} {code} {declared} $end\n")
            if width == 1:
                dumped.add(name)
                for pin in pins.get(name, []):
                    out.write(f"$var {kind} 1 {code} {pin} $end\n")
                    aliases += 1
                continue
            match = re.match(r"^\[(\d+):(\d+)\]$", selection)
            if not match:
                fail(f"cannot read the range '{selection}' of {name}")
            high, low = int(match.group(1)), int(match.group(2))
            if high - low + 1 != width:
                fail(f"range {selection} of {name} is not {width} bits wide")
            bits = []
            for bit in range(low, high + 1):
                bit_net = f"{name}[{bit}]"
                dumped.add(bit_net)
                if bit_net in pins:
                    bit_code = next(codes)
                    bits.append((bit - low, bit_code))
                    for pin in pins[bit_net]:
                        out.write(f"$var {kind} 1 {bit_code} {pin} $end\n")
                        aliases += 1
            if bits:
                expanded[code] = (width, bits, {})
        out.write("$upscope $end\n$enddefinitions $end\n")

        missing = sorted(set(pins) - dumped)
        if missing:
            fail(f"{len(missing)} nets of the netlist are not in the dump, such as {', '.join(missing[:5])}")

        # Bus changes are repeated bit by bit for the pins on each bit
        changes = 0
        for line in stream:
            out.write(line)
            if line[:1] not in "bB":
                continue
            fields = line.split()
            if len(fields) != 2 or fields[1] not in expanded:
                continue
            width, bits, last = expanded[fields[1]]
            value = fields[0][1:].lower()
            fill = value[0] if value[0] in "xz" else "0"
            value = value.rjust(width, fill)[-width:]
            for offset, bit_code in bits:
                bit_value = value[width - 1 - offset]
                if last.get(bit_code) != bit_value:
                    last[bit_code] = bit_value
                    out.write(f"{bit_value}{bit_code}\n")
                    changes += 1

    pin_count = sum(len(found) for found in pins.values())
    print(f"pin_activity: {instances} instances, {len(pins)} nets, {aliases} of {pin_count} pins "
          f"named in {args.out}, {changes} bit changes added")
    if aliases != pin_count:
        fail(f"{pin_count - aliases} pins were not named")


if __name__ == "__main__":
    main()

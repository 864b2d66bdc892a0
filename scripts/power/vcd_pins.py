"""Rewrites a netlist VCD so that every cell pin on a dumped net has a variable of its own."""
import itertools
import re
import sys

netlist_path, in_path, out_path, scope_text = sys.argv[1:5]
scope = scope_text.split("/")

# Pins of every instance, and the net on each
instance_pins = {}
pin_net = {}
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+|\{[^}]*\})\s*\)")
net_name = re.compile(r"\\\S+\s|[^\s,{}]+")
text = open(netlist_path).read()
body = text[text.index(");") + 2:]
for match in statement.finditer(body):
    master, instance, ports = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    instance = instance.lstrip("\\")
    for pin, net in connection.findall(ports):
        if net.startswith("{"):
            # Bus pins of the macros, bit 0 last
            nets = net_name.findall(net)
            bits = [("%s[%d]" % (pin, len(nets) - 1 - index), name) for index, name in enumerate(nets)]
        else:
            bits = [(pin, net)]
        for bit, name in bits:
            name = name.strip().lstrip("\\")
            instance_pins.setdefault(instance, []).append((bit, name))
            pin_net[(instance, bit)] = name
if not instance_pins:
    raise SystemExit("vcd_pins: no instance found in %s" % netlist_path)

# Identifiers
# Verilator can hand out an identifier that begins with '#', which the
# timing tool's VCD reader takes for a time stamp after a real value. Such
# identifiers are renamed throughout the file.
source = open(in_path)
lines = []
for line in source:
    lines.append(line)
    if line.startswith("$enddefinitions") or line.split()[:1] == ["$enddefinitions"]:
        break
codes = set(line.split()[3] for line in lines if line.split()[:1] == ["$var"])


def identifier(number):
    text = ""
    while True:
        number, digit = divmod(number, 94)
        text += chr(33 + digit)
        if not number:
            return text


fresh = (code for code in map(identifier, itertools.count()) if code[0] != "#" and code not in codes)
rename = {code: next(fresh) for code in sorted(codes) if code.startswith("#")}


def renamed(line):
    words = line.split()
    if not rename or not words:
        return line
    if words[0] == "$var" and words[3] in rename:
        words[3] = rename[words[3]]
        return " " * (len(line) - len(line.lstrip())) + " ".join(words) + "\n"
    if line[0] in "bBrR" and len(words) == 2 and words[1] in rename:
        return "%s %s\n" % (words[0], rename[words[1]])
    if line[0] in "01xXzZ" and len(words) == 1 and words[0][1:] in rename:
        return line[0] + rename[words[0][1:]] + "\n"
    return line


# Header
# A net takes its code from its own variable in the scope, or from any pin
# on it that the simulator dumped under the instance's scope.
header = []
stack = []
net_code = {}
for line in lines:
    line = renamed(line)
    words = line.split()
    if words[:1] == ["$scope"]:
        stack.append(words[2])
    elif words[:1] == ["$var"] and words[2] == "1":
        if stack == scope:
            net_code.setdefault(words[4], words[3])
        elif stack[:-1] == scope and (stack[-1], words[4]) in pin_net:
            net_code.setdefault(pin_net[(stack[-1], words[4])], words[3])
    header.append((list(stack), line))
    if words[:1] == ["$upscope"]:
        stack.pop()
    if words[:1] == ["$enddefinitions"]:
        break
if not net_code:
    raise SystemExit("vcd_pins: %s has no 1-bit variable in scope %s" % (in_path, scope_text))

# Instance scopes are written anew, just before the scope closes
out = open(out_path, "w")
instances = 0
pins = 0
for where, line in header:
    words = line.split()
    if where[:len(scope)] == scope and len(where) > len(scope):
        continue
    if where == scope and words[:1] == ["$upscope"]:
        for instance, connections in instance_pins.items():
            dumped = [(pin, net_code[net]) for pin, net in connections if net in net_code]
            if not dumped:
                continue
            instances += 1
            pins += len(dumped)
            out.write("$scope module %s $end\n" % instance)
            for pin, code in dumped:
                out.write("$var wire 1 %s %s $end\n" % (code, pin))
            out.write("$upscope $end\n")
    out.write(line)
if rename:
    for line in source:
        out.write(renamed(line))
else:
    for chunk in iter(lambda: source.read(1 << 24), ""):
        out.write(chunk)
out.close()
print("vcd_pins: %d nets dumped, %d pins on %d instances, %d identifiers renamed" % (len(net_code), pins, instances, len(rename)))

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Writes a damaged copy of one hand-off view for the read-back's fault cases.")
parser.add_argument("kind", choices=["lef-pin", "lef-obstruction", "spef-net", "sdc-port"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("name", help="the pin, layer, net or port to damage")
arguments = parser.parse_args()

with open(arguments.source) as source:
    text = source.read()
name = re.escape(arguments.name)

# LEF: the pin's section removed
if arguments.kind == "lef-pin":
    damaged, count = re.subn(rf"^  PIN {name}\n.*?^  END {name}\n", "", text, flags=re.M | re.S)

# LEF: the layer's obstruction ended 2 um short of the top edge
elif arguments.kind == "lef-obstruction":
    def shorten(match):
        return f"{match.group(1)}{float(match.group(2)) - 2.0:g} ;"
    damaged, count = re.subn(rf"(^    LAYER {name} ;\n\s+RECT\s+\S+ \S+ \S+ )(\S+) ;", shorten, text, flags=re.M)

# SPEF: the net's section removed, found through the name map
elif arguments.kind == "spef-net":
    index = re.search(rf"^(\*\d+) {name}$", text, flags=re.M)
    if index is None:
        sys.exit(f"damage: {arguments.name} is not in the name map of {arguments.source}")
    damaged, count = re.subn(rf"^\*D_NET {re.escape(index.group(1))} .*?^\*END\n", "", text, flags=re.M | re.S)

# SDC: the port renamed wherever it is named
else:
    damaged, count = re.subn(rf"(?<![\w\[]){name}(?![\w\[])", f"{arguments.name}_renamed", text)

if count == 0:
    sys.exit(f"damage: no {arguments.kind} {arguments.name} in {arguments.source}")
with open(arguments.target, "w") as target:
    target.write(damaged)
print(f"damage: {arguments.target}, {arguments.kind} {arguments.name}, {count} place(s)")

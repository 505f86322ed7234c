#!/usr/bin/env python3
# ============================================================================
# splice_nets.py : routed changed nets put into the edited layout
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--edited", required=True, help="DEF of the edited base, changed nets unrouted")
parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
parser.add_argument("--nets", required=True, help="Tcl list of the changed nets")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def nets_of(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit("splice: no NETS section in " + path)
    head = text[:text.index("\n", start + 1) + 1]
    entries = text[text.index("\n", start + 1) + 1:end].split("\n    - ")
    return head, entries, text[end:]


edited = open(args.edited).read()
routed = open(args.routed).read()
head, entries, tail = nets_of(edited, args.edited)
_, routed_entries, _ = nets_of(routed, args.routed)

# The routing session held every other net as a special net, so only the
# changed nets carry routing in its NETS section.
wanted = set(re.findall(r"^  \{(.*)\}$", open(args.nets).read(), re.M))
if not wanted:
    sys.exit("splice: no changed nets listed in " + args.nets)
changed = {}
for entry in routed_entries:
    if entry.strip():
        body = entry if entry.startswith("    - ") else "    - " + entry
        name = body.split()[1].replace("\\", "")
        if name in wanted:
            if "ROUTED" not in body:
                sys.exit("splice: changed net %s has no routing" % name)
            changed[name] = body
if len(changed) != len(wanted):
    sys.exit("splice: %d of %d changed nets found in the routed layout" % (len(changed), len(wanted)))

spliced = 0
result = []
for index, entry in enumerate(entries):
    if not entry.strip():
        result.append(entry)
        continue
    body = entry if entry.startswith("    - ") else "    - " + entry
    name = body.split()[1].replace("\\", "")
    if name in changed:
        old_pins = re.findall(r"\( (\S+ \S+) \)", body.split("+ ")[0])
        new_pins = re.findall(r"\( (\S+ \S+) \)", changed[name].split("+ ")[0])
        if sorted(old_pins) != sorted(new_pins):
            sys.exit("splice: pins of %s differ between the two layouts" % name)
        if "ROUTED" in body:
            sys.exit("splice: %s is still routed in the edited layout" % name)
        body = changed.pop(name)
        spliced += 1
    result.append(body[len("    - "):] if index > 0 else body)
if changed:
    sys.exit("splice: %d routed nets are not in the edited layout, such as %s" % (len(changed), next(iter(changed))))

with open(args.output, "w") as out:
    out.write(head + "\n    - ".join(result) + tail)
print("splice: %d changed nets routed into %s" % (spliced, args.output))

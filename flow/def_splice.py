import argparse
import re
import sys


def fail(message):
    sys.exit(f"def_splice: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def section(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"{name} \d+ ;", line):
            start = index
        elif start is not None and line.startswith(f"END {name}"):
            end = index
            break
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """net entries of a NETS section by name, as (first line, last line) indices"""
    found = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s+- (\S+)", lines[index])
        if not match:
            fail(f"line {index + 1} starts no net: {lines[index][:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[unescape(match.group(1))] = (first, index)
        index += 1
    return found


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="patched DEF, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    patched = open(arguments.def_path).read().split("\n")
    routed = open(arguments.routed).read().split("\n")
    names = [unescape(line.strip()) for line in open(arguments.nets) if line.strip()]

    # The scratch session may not add vias of its own, since the patched DEF would lack them.
    vias = [section(lines, "VIAS") for lines in (patched, routed)]
    if patched[vias[0][0]:vias[0][1]] != routed[vias[1][0]:vias[1][1]]:
        fail("the VIAS sections differ")

    patched_nets = entries(patched, *section(patched, "NETS"))
    routed_nets = entries(routed, *section(routed, "NETS"))
    replaced = {}
    for name in names:
        if name not in patched_nets:
            fail(f"net {name} is not in the patched DEF")
        if name not in routed_nets:
            fail(f"net {name} is not among the routed nets of the scratch DEF")
        first, last = patched_nets[name]
        old = "\n".join(patched[first:last + 1])
        first, last = routed_nets[name]
        new = "\n".join(routed[first:last + 1])
        if connections(old) != connections(new):
            fail(f"net {name} has other pins in the scratch DEF")
        replaced[patched_nets[name][0]] = (patched_nets[name][1], new)
    # held nets leave the scratch session without wires, as their wiring stays that of the patched DEF
    wanted = set(names)
    for name, (first, last) in routed_nets.items():
        if name not in wanted and any(re.search(r"\+ (ROUTED|FIXED|COVER)\b", line) for line in routed[first:last + 1]):
            fail(f"net {name} was routed in the scratch session, but it is held")

    output = []
    index = 0
    while index < len(patched):
        if index in replaced:
            last, new = replaced[index]
            output.append(new)
            index = last + 1
        else:
            output.append(patched[index])
            index += 1
    open(arguments.output, "w").write("\n".join(output))
    print(f"def_splice: wiring of {len(replaced)} nets spliced into {arguments.output}")


if __name__ == "__main__":
    main()

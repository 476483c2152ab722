import argparse
import json
import os
import re
import shutil
import sys


def fail(message):
    sys.exit(f"equiv_job: {message}")


def drop_ports(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"{top} has no port {port}")
        names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        name = re.escape(port)
        output = re.compile(r"^[ \t]*output\s+(\[[^\]]*\]\s*)?" + name + r"\s*;[ \t]*\n", re.M)
        wire = re.compile(r"^[ \t]*wire\s+(\[[^\]]*\]\s*)?" + name + r"\s*;", re.M)
        found = output.findall(body)
        if len(found) != 1:
            fail(f"{len(found)} output declarations of {port} in {top}, one expected")
        if wire.search(body):
            body = output.sub("", body)
        else:
            body = output.sub(lambda match: f" wire {match.group(1) or ''}{port};\n", body)
    return text[:body_start] + body + text[body_end:]


def tie_low(text, pins, where):
    for item in pins:
        instance, _, pin = item.partition("/")
        name = re.escape(instance).replace(r"\*", r"\w*")
        header = re.compile(r"^[ \t]*\w+\s+\\?" + name + r"\s*\(.*?\);", re.M | re.S)
        connection = re.compile(r"\." + re.escape(pin) + r"\s*\([^()]*\)")
        count = 0
        for match in reversed(list(header.finditer(text))):
            body, found = connection.subn(f".{pin}(1'b0)", match.group(0))
            if found != 1:
                fail(f"{pin} of {match.group(0).split('(')[0].split()[-1]} not found in {where}")
            text = text[:match.start()] + body + text[match.end():]
            count += 1
        if count == 0:
            fail(f"no instance {instance} in {where}")
    return text


def bypass(text, top, pads, where):
    for item in pads:
        instance, source, sink = item.split("/")
        header = re.compile(r"^[ \t]*\w+\s+\\?" + re.escape(instance) + r"\s*\(.*?\);", re.M | re.S)
        matches = list(header.finditer(text))
        if len(matches) != 1:
            fail(f"{len(matches)} instances {instance} in {where}, one expected")
        match = matches[0]
        nets = {}
        for pin in (source, sink):
            connection = re.search(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)", match.group(0))
            if not connection or not connection.group(1).strip():
                fail(f"{instance}/{pin} is not connected in {where}")
            nets[pin] = connection.group(1).strip()
        body = re.sub(r"\." + re.escape(sink) + r"\s*\([^()]*\)", f".{sink}()", match.group(0))
        text = text[:match.start()] + body + text[match.end():]
        end = text.find("endmodule", re.search(r"module\s+" + re.escape(top) + r"\b", text).end())
        text = text[:end] + f"  assign {nets[sink]} = {nets[source]};\n" + text[end:]
    return text


def remove_instances(text, names, where):
    for name in names:
        header = re.compile(r"^[ \t]*\w+\s+\\?" + re.escape(name) + r"\s*\(.*?\);[ \t]*\n", re.M | re.S)
        text, found = header.subn("", text)
        if found != 1:
            fail(f"{found} instances {name} in {where}, one expected")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def levels(items, what):
    values = {}
    for item in items:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"{what} {item} is not NAME=0 or NAME=1")
        values[name] = value
    return values


parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--design", default="design.json")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--tie-low", action="append", default=[])
parser.add_argument("--bypass", action="append", default=[])
parser.add_argument("--remove-instance", action="append", default=[])
parser.add_argument("--reference-bypass", action="append", default=[])
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--mode", choices=["replace", "reset"], default="replace")
parser.add_argument("--reset", action="append", default=[])
parser.add_argument("--reset-cycles", type=int, default=0)
parser.add_argument("--race", choices=["free", "hold"], default="free")
parser.add_argument("--hints", action="append", default=[])
parser.add_argument("--hints-bypass", action="append", default=[])
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--budget", type=int, default=540)
args = parser.parse_args()

design = json.load(open(args.design))
top = design["top"]
clocks = [clock["port"] for clock in design["clocks"]]
if not clocks:
    fail(f"{args.design} lists no clock")

# the checker refuses paths through links and inputs beside its working folder
work = os.path.realpath(args.work)
inputs = os.path.join(work, "in")
os.makedirs(inputs, exist_ok=True)
for old in ["report.json", "check.log", "difference.vcd", "run.log"]:
    if os.path.exists(os.path.join(work, old)):
        os.remove(os.path.join(work, old))

boxes = args.reference + ".boxes"
for path in [args.reference, boxes, args.netlist, *args.lib, *args.hints]:
    if not os.path.exists(path):
        fail(f"{path} is missing")
reference = bypass(open(args.reference).read(), top, args.reference_bypass, args.reference)
open(os.path.join(inputs, "reference.v"), "w").write(reference)
shutil.copyfile(boxes, os.path.join(inputs, "reference.v.boxes"))

netlist = tie_low(open(args.netlist).read(), args.tie_low, args.netlist)
netlist = bypass(netlist, top, args.bypass, args.netlist)
netlist = remove_instances(netlist, args.remove_instance, args.netlist)
if args.remove_port:
    netlist = drop_ports(netlist, top, args.remove_port)
open(os.path.join(inputs, "netlist.v"), "w").write(netlist)

# The hints are the stages of the reference's own synthesis, so they pass by the same pads. With a
# gate's SCE left on the pad's output in the stages, they pair none of the clock gates and the
# search falls back to free registers.
hints = []
for number, folder in enumerate(args.hints):
    if not args.hints_bypass:
        hints.append(os.path.realpath(folder))
        continue
    if not os.path.isdir(folder):
        fail(f"{folder} is no folder of stages")
    copy = os.path.join(inputs, f"hints{number}")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    stages = 0
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        if name.endswith(".v"):
            open(os.path.join(copy, name), "w").write(bypass(open(path).read(), top, args.hints_bypass, path))
            stages += 1
        else:
            shutil.copyfile(path, os.path.join(copy, name))
    if stages == 0:
        fail(f"no stage netlist in {folder}")
    hints.append(copy)

constants = levels(args.constant, "constant")
resets = levels(args.reset, "reset")
if args.mode == "reset" and (not resets or args.reset_cycles < 1):
    fail("mode reset needs --reset and --reset-cycles")

lines = [
    "input_paths:",
    "  - ['in/reference.v', 'in/reference.v.boxes']",
    "  - ['in/netlist.v', 'in/reference.v.boxes']",
    f"verilog_design1_top: '{top}'",
    f"verilog_design2_top: '{top}'",
    f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
    f"mode: {args.mode}",
    # The reference reads x where an index passes an array's end (the finding 'x Index'), as the
    # remixer's phase memory of 36 entries does for a 6-bit index that its counter wraps at 35.
    # Under golden_x free the netlist would have to match every value of that x, so no proof
    # is found; dont_care lets it take any value there.
    "golden_x: dont_care",
    "coarse_cells: true",
    f"clock: {quoted(clocks)}",
    "control_rule: off",
    "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
    *([
        "reset: {" + ", ".join(f"{name}: {value}" for name, value in resets.items()) + "}",
        f"reset_cycles: {args.reset_cycles}",
    ] if args.mode == "reset" else []),
    *([f"race: {args.race}"] if args.race != "free" else []),
    f"hints: {quoted(hints)}",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.budget}",
    "report_json: report.json",
    "log_file: check.log",
    "trace_vcd: difference.vcd",
]
open(os.path.join(work, "job.yaml"), "w").write("\n".join(lines) + "\n")
print(f"equiv_job: {work}/job.yaml, clocks {' '.join(clocks)}")

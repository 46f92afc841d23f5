#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL: gatesyn's reference, then eqcheck.

Spare cells (instances named ``spare_*``, with their tie cells) are in a placed netlist but not in the RTL or
the synthesised netlist. They are taken out of the netlist copy given to eqcheck, with the nets that only
they use, after a check that no output pin of a spare (by the Liberty's pin directions) is on a net that a
port or another cell's pin is on; the count removed is printed. A netlist without spares is copied unchanged.
"""
import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

# eqcheck's exit codes
VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the netlist is refused",
    4: "the job, a library or the reference is refused",
    5: "the tool could not run",
}

# findings of the reference that only name what is in it
PLAIN_FINDINGS = {"wire", "memory", "module", "file", "box"}

# spare cells, left out of the netlist copy
SPARE_PREFIX = "spare_"
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "endmodule"}
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)\s*$", flags=re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")


def fail(message):
    print(f"equivalence: FAIL {message}", flush=True)
    sys.exit(1)


def run(command, cwd, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s")
    return result.returncode


def strip_outputs(text, ports):
    """The netlist without the given output ports: each becomes a wire of the module."""
    match = re.search(r"^module\s+\S+\s*\((.*?)\);", text, flags=re.S | re.M)
    if not match:
        fail("no module header in the netlist")
    names = [name.strip() for name in match.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist's port list has no {port}")
    kept = [name for name in names if name not in ports]
    header = text[:match.start(1)] + ",\n    ".join(kept)
    body = text[match.end(1):]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;",
                              r"\1wire\2 " + port + ";", body, count=1, flags=re.M)
        if count != 1:
            fail(f"the netlist declares no output {port}")
    return header + body


def output_pins(libs, masters):
    """Output pins of each named cell, from the first Liberty file that has it."""
    found = {}
    for path in libs:
        wanted = [master for master in masters if master not in found]
        if not wanted:
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as source:
            text = source.read()
        for master in wanted:
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(master) + r"\"?\s*\)\s*\{", text)
            if not match:
                continue
            depth = 0
            end = None
            for brace in re.finditer(r"[{}]", text[match.end() - 1:]):
                depth += 1 if brace.group(0) == "{" else -1
                if depth == 0:
                    end = match.end() - 1 + brace.end()
                    break
            if end is None:
                fail(f"{path}: cell {master} does not close")
            body = text[match.end():end]
            pins = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[pin.end():])
                if direction and direction.group(1).lower() == "output":
                    pins.add(pin.group(1))
            found[master] = pins
    missing = sorted(set(masters) - set(found))
    if missing:
        fail(f"no Liberty file given has the spare cells' masters {', '.join(missing)}")
    return found


def strip_spares(text, libs):
    """The netlist without its spare cells and the nets only they use.

    Fails if an output pin of a spare is on a net that a port or a pin of another cell is on.
    """
    spans = []
    spares = []
    used = set()
    for statement in re.finditer(r"[^;]*;", text):
        body = statement.group(0)[:-1]
        words = body.split(None, 1)
        if not words:
            continue
        if words[0] in KEYWORDS:
            if words[0] in ("input", "output", "inout", "assign"):
                used.update(name.lstrip("\\") for name in IDENTIFIER.findall(body))
            continue
        instance = INSTANCE.match(body)
        if not instance:
            if SPARE_PREFIX in body:
                fail(f"a statement of the netlist that names a spare does not parse: {body.strip()[:80]}")
            continue
        master, name, connections = instance.groups()
        pins = {pin: {net.lstrip("\\") for net in IDENTIFIER.findall(expression)}
                for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
        if name.lstrip("\\").startswith(SPARE_PREFIX):
            spares.append((name.strip(), master, pins))
            spans.append(statement.span())
        else:
            for nets in pins.values():
                used |= nets
    if not spares:
        return text, 0, 0
    outputs = output_pins(libs, sorted({master for _, master, _ in spares}))
    spare_nets = set()
    for name, master, pins in spares:
        for pin, nets in pins.items():
            spare_nets |= nets
            if pin in outputs[master]:
                reached = sorted(nets & used)
                if reached:
                    fail(f"spare {name} drives {reached[0]} from its pin {pin}, which a port or another cell "
                         f"is on: the spares cannot be taken out of the netlist")
    removable = spare_nets - used
    for statement in re.finditer(r"^\s*wire\s+(\\\S+|[\w$]+)\s*;", text, flags=re.M):
        if statement.group(1).lstrip("\\") in removable:
            spans.append(statement.span())
    kept = []
    last = 0
    for start, end in sorted(spans):
        kept.append(text[last:start])
        last = end
    kept.append(text[last:])
    return "".join(kept), len(spares), len(removable)


def box_modules(boxes_path, names):
    """The declarations of the named black boxes in the reference's boxes file."""
    with open(boxes_path) as source:
        text = source.read()
    modules = []
    for name in names:
        match = re.search(r"^(\(\*[^\n]*\*\)\s*)?module\s+" + re.escape(name) + r"\b.*?^endmodule\b", text,
                          flags=re.S | re.M)
        if not match:
            fail(f"the reference's boxes file declares no {name}")
        modules.append(match.group(0))
    return "\n\n".join(modules) + "\n"


def copy_hints(source, target, boxes, box_text):
    """The synthesis stages, each with the black boxes' declarations.

    The stages instantiate the boxes but do not declare them. Without the
    declarations no stage is read, and the top's search found no relation
    between the registers in 300 s.
    """
    shutil.copytree(source, target)
    if not boxes:
        return
    for name in sorted(os.listdir(target)):
        path = os.path.join(target, name)
        packed = name.endswith(".v.gz")
        if not (name.endswith(".v") or packed):
            continue
        opener = gzip.open if packed else open
        with opener(path, "rt") as stage:
            text = stage.read()
        missing = [box for box in boxes if not re.search(r"^\s*module\s+" + re.escape(box) + r"\b", text, flags=re.M)]
        if len(missing) == len(boxes):
            with opener(path, "wt") as stage:
                stage.write(text + "\n" + box_text)
        elif missing:
            fail(f"the stage {name} declares some of the boxes but not {', '.join(missing)}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="working folder; it is emptied")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--box", action="append", default=[], help="module compared at its pins")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="input held at a constant, NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[], help="output left out of both designs")
    parser.add_argument("--hints", help="synthesis stages that guide the search")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=300, help="budget in seconds")
    parser.add_argument("--registers", choices=["paired", "free"], default="paired",
                        help="paired: one to one, register by register; free: mode replace")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    for path in [args.netlist, *args.lib, *args.rtl]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if not args.clock:
        fail("no clock given")

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # reference from the RTL, scan outputs left out
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings")]
    for lib in args.lib:
        command += ["--lib", os.path.realpath(lib)]
    for box in args.box:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += args.rtl
    code = run(command, os.getcwd(), os.path.join(work, "ref.log"), 600)
    if code != 0 or not os.path.isfile(os.path.join(inputs, "ref.v")):
        fail(f"gatesyn ref ended with {code}; see {work}/ref.log")
    kinds = {}
    with open(os.path.join(inputs, "ref.findings")) as findings:
        for line in findings:
            words = line.split(None, 1)
            if words and words[0] not in PLAIN_FINDINGS:
                kinds.setdefault(words[0], []).append(line.strip())
    if "stop" in kinds:
        fail("the reference was stopped: " + "; ".join(kinds["stop"]))
    for kind, lines in sorted(kinds.items()):
        more = f" and {len(lines) - 1} more" if len(lines) > 1 else ""
        print(f"equivalence: reference: {lines[0]}{more}")

    # netlist copy without the spare cells and the scan outputs
    with open(args.netlist) as source:
        text = source.read()
    text, spares, nets = strip_spares(text, args.lib)
    print(f"equivalence: {spares} spare cells (spare_*) and {nets} nets that only they use taken out of the "
          f"netlist copy" + ("; no spare output reaches a port or another cell" if spares else ""))
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(strip_outputs(text, args.remove_port))

    boxes = "in/ref.v.boxes"
    hints = []
    if args.hints and os.path.isdir(args.hints):
        box_text = box_modules(os.path.join(work, boxes), args.box) if args.box else ""
        copy_hints(args.hints, os.path.join(inputs, "hints"), args.box, box_text)
        hints = ["in/hints"]
    else:
        print(f"equivalence: no hints at {args.hints}; the search goes without")

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.hold))
    lines = [
        "input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/net.v', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
    ]
    # keys marked * in eqcheck's help, named in the pass line
    let_off = []
    if args.registers == "paired":
        lines.append("registers: paired")

        # Synthesis turns the RTL's enables into ICGx1 clock gates, which
        # the reference does not have: each gate stands for the enable of
        # the flops it drives.
        lines.append("clock_gates: as_enables")
        let_off.append("clock_gates: as_enables")

        # The scan swap puts SDFH flops in, which have only QN, so a flop
        # may hold the complement of its RTL register. The tool takes this
        # only with plain controls, a guard on the candidate's clocks and
        # clears.
        lines.append("polarity: either")
        lines.append("controls: plain")
        let_off.append("polarity: either")
    else:
        lines.append("mode: replace")
        let_off.append("mode: replace")
    lines += [
        "golden_x: free",
        f"clock: {quoted(args.clock)}",
    ]

    # The reference holds word cells with parameters, which the tool reads
    # only as coarse cells; their controls are then not judged for form.
    lines.append("coarse_cells: true")
    let_off.append("coarse_cells: true")

    # several clocks: their crossings are the sign-off's, not this check's
    if len(args.clock) > 1:
        lines.append("control_rule: off")
        let_off.append("control_rule: off")

    # scan held off: the scan flush checks the chains
    if constants:
        lines.append(f"constants: {{{constants}}}")
        let_off.append(f"constants: {{{constants}}}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    code = run(["eqcheck", "--config", "job.yaml"], work, os.path.join(work, "eqcheck.out"), args.wall + 300)
    with open(os.path.join(work, "eqcheck.out"), errors="replace") as out:
        for line in out:
            if "Verdict:" in line or "Found difference" in line:
                print("equivalence: " + line.split("] ", 3)[-1].strip()[:1500])
    report_path = os.path.join(work, "report.json")
    report = {}
    if os.path.isfile(report_path):
        with open(report_path, errors="replace") as source:
            try:
                report = json.load(source)
            except ValueError:
                report = {}
        if report.get("hints"):
            print(f"equivalence: hints: {report['hints']}")
        seconds = report.get("resources", {}).get("wall_s")
        if seconds is not None:
            print(f"equivalence: {seconds:.0f} s of a budget of {args.wall} s")
    if code != 0:
        fail(f"eqcheck ended with {code} ({VERDICTS.get(code, 'unknown')}); see {work}")

    # a pass that claims less than was asked is no pass
    if args.registers == "paired":
        strictness = report.get("mode", {}).get("strictness")
        if strictness != "strict" or "register by register" not in report.get("claim", ""):
            fail(f"eqcheck passed but claims no pairing of the registers (mode {strictness}); see {work}")
    claim = "registers paired one to one" if args.registers == "paired" else "registers free"
    print(f"equivalence: PASS {args.netlist} equals the RTL of {args.top}, {claim}; let off: {'; '.join(let_off)}")


if __name__ == "__main__":
    main()

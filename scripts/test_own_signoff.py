#!/usr/bin/env python3
"""Run flat timing and the IR sum on inputs made wrong on purpose, and require each to fail for its reason."""
import argparse
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMITS = ROOT / "signoff" / "stq_top.limits.toml"

# a slow cell of the kit, strung in a chain where a path needs a large delay
DELAY_CELL = "HB4xp67_ASAP7_75t_L"
DATA_CHAIN = 30
CLOCK_CHAIN = 6

INSTANCE = re.compile(r"^ (SDFHx\w+|DFFHQNx\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)


def run(command, timeout=900):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def with_chain(netlist, copy, pin, length):
    """Copy a netlist with a chain of delay cells ahead of one register's pin; return the register."""
    text = netlist.read_text()
    match = INSTANCE.search(text)
    if not match:
        raise RuntimeError(f"no register in {netlist}")
    register = match.group(2)
    connections = match.group(3)
    net_match = re.search(rf"\.{pin}\(([^()]*)\)", connections)
    if not net_match:
        raise RuntimeError(f"{register} has no pin {pin}")
    source = net_match.group(1).strip()

    cells = []
    previous = source
    for index in range(length):
        net = f"flat_test_{pin.lower()}_{index}"
        cells.append(f" wire {net};\n {DELAY_CELL} flat_test_{pin.lower()}_cell_{index} (.A({previous} ), .Y({net}));\n")
        previous = net
    connections = connections[:net_match.start()] + f".{pin}({previous})" + connections[net_match.end():]
    text = text[:match.start(3)] + connections + text[match.end(3):]

    # the chain goes into the module that holds the register
    end = text.index("endmodule", match.start())
    text = text[:end] + "".join(cells) + text[end:]
    copy.write_text(text)
    return register.lstrip("\\")


def flat_case(args, name, expected, cause=None, note="", **variables):
    """One corner of flat timing with some inputs replaced; it must fail with a line matching expected, and
    where cause is given, one of its reports must name the planted cell."""
    folder = args.work / name
    command = ["make", "--no-print-directory", "-o", str(args.top_netlist), "-o", str(args.block_netlist),
               "flat-timing", f"BUILD_ROOT={args.build}", f"FLAT_DIR={folder}", "FLAT_CORNERS=SS",
               f"FLAT_TOP_NETLIST={args.top_netlist}", f"FLAT_BLOCK_NETLIST={args.block_netlist}",
               f"FLAT_TOP_SPEF={args.top_spef}"]
    command += [f"{key}={value}" for key, value in variables.items()]
    code, output = run(command)
    report = folder / "flat_timing.txt"
    text = report.read_text() if report.exists() else output
    found = [line for line in text.splitlines() if re.search(expected, line)]
    if code == 0 or not found:
        return False, f"flat timing, {name}: expected a failure matching {expected!r}, exit {code}:\n{text}"
    if cause:
        pattern, file_name = cause
        where = folder / "SS" / file_name
        evidence = where.read_text() if where.exists() else ""
        shown = re.search(pattern, evidence, re.M)
        if not shown:
            return False, f"flat timing, {name}: fails, but {where} does not show {pattern!r}"
        return True, f"flat timing, {name}{note}: fails as expected: {found[0]}; {shown.group(0).strip()}"
    return True, f"flat timing, {name}{note}: fails as expected: {found[0]}"


def ir_case(name, reports, expect_pass):
    code, output = run([sys.executable, "scripts/ir_sum.py", "--limits", str(LIMITS), *map(str, reports)])
    verdict = output.strip().splitlines()[-1] if output.strip() else ""
    if (code == 0) != expect_pass:
        return False, f"ir sum, {name}: expected {'a pass' if expect_pass else 'a failure'}, exit {code}:\n{output}"
    return True, f"ir sum, {name}: {'passes' if expect_pass else 'fails'} as expected: {verdict}"


def ir_cases(args):
    results = []
    bank_report = args.build / "signoff" / "stq_bank" / "report.json"
    if not bank_report.exists():
        return [(False, f"ir sum: no bank report at {bank_report} to copy")]
    folder = args.work / "ir"
    folder.mkdir(parents=True, exist_ok=True)
    report = json.loads(bank_report.read_text())
    items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    bank_drop = float(re.match(r"\s*([0-9.]+)", items["drop/VDD"]["text"]).group(1))

    def top_copy(file_name, vdd_drop=None, drop_item=None):
        copy = json.loads(json.dumps(report))
        copy["name"] = "stq_top"
        check = copy["checks"]["ir"]
        if drop_item:
            check["items"] = [item for item in check["items"] if item["name"] != drop_item]
        for item in check["items"]:
            if item["name"] == "drop/VDD" and vdd_drop is not None:
                item["text"] = re.sub(r"^\s*[0-9.]+", f"{vdd_drop:.4f}", item["text"])
        path = folder / file_name
        path.write_text(json.dumps(copy, indent=1))
        return path

    # A top that alone passes its own 3% but whose drop with the bank's does not.
    over = top_copy("top_over.json", vdd_drop=args.ir_limit - bank_drop + 0.05)
    under = top_copy("top_under.json", vdd_drop=args.ir_limit - bank_drop - 0.05)
    no_vss = top_copy("top_no_vss.json", drop_item="drop/VSS")
    results.append(ir_case("bank with a top 0.05% under the sum", [bank_report, under], True))
    results.append(ir_case("bank with a top 0.05% over the sum", [bank_report, over], False))
    results.append(ir_case("top report without drop/VSS", [bank_report, no_vss], False))
    results.append(ir_case("missing top report", [bank_report, folder / "absent.json"], False))
    return results


def flat_cases(args):
    results = []
    folder = args.work / "inputs"
    folder.mkdir(parents=True, exist_ok=True)
    for path in (args.top_netlist, args.block_netlist):
        if not path.exists():
            return [(False, f"flat timing: no netlist at {path}")]

    slow = folder / "bank_slow_data.v"
    register = with_chain(args.block_netlist, slow, "D", DATA_CHAIN)
    endpoint = (rf"^Endpoint: u_bank\d+/{re.escape(register)}\s*$", "setup.rpt")
    note = f" ({DATA_CHAIN} x {DELAY_CELL} ahead of {register}/D)"
    results.append(flat_case(args, "slow_data", r"^FAIL setup slack", endpoint, note, FLAT_BLOCK_NETLIST=slow))

    late = folder / "bank_late_clock.v"
    register = with_chain(args.block_netlist, late, "CLK", CLOCK_CHAIN)
    latest = (rf"^latest .* at u_bank\d+/{re.escape(register)}/CLK$", "result.txt")
    note = f" ({CLOCK_CHAIN} x {DELAY_CELL} ahead of {register}/CLK)"
    results.append(flat_case(args, "late_clock", r"^FAIL clk skew", latest, note, FLAT_BLOCK_NETLIST=late))

    # the offset between the top's registers and a bank's, held to a bound below what the layout gives
    results.append(flat_case(args, "offset_bound", r"^FAIL offset of the top's registers against u_bank\d+",
                             note=" (offset bound 0.1 ps at SS)", FLAT_OFFSET_LIMITS="SS=0.1"))

    empty = folder / "empty.spef"
    empty.write_text("")
    results.append(flat_case(args, "empty_block_spef", rf"cannot read {re.escape(str(empty))}",
                             FLAT_BLOCK_SPEF=empty))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--block-netlist", type=Path)
    parser.add_argument("--top-spef", default="auto")
    parser.add_argument("--only", choices=("flat", "ir"))
    args = parser.parse_args()
    args.top_netlist = args.top_netlist or args.build / "stq_top" / "final" / "final.v"
    args.block_netlist = args.block_netlist or args.build / "stq_bank" / "final" / "final.v"
    with open(LIMITS, "rb") as source:
        args.ir_limit = float(tomllib.load(source)["limits"]["ir_drop_pct"])
    args.work = args.build / "flat" / "tests"
    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)

    results = []
    if args.only != "flat":
        results += ir_cases(args)
    if args.only != "ir":
        results += flat_cases(args)

    for passed, text in results:
        print(("PASS " if passed else "FAIL ") + text)
    failed = sum(1 for passed, _ in results if not passed)
    print(f"own sign-off tests: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

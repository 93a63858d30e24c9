#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

BENCH_TIMEOUT_S = 1800
KITS = ("sky130", "ihp")


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Runs the bench on the sky130 and IHP SG13G2 netlists and compares what leaves the ports.")
    parser.add_argument("--root", type=Path, required=True, help="project checkout")
    parser.add_argument("--design", type=Path, help="design.json whose bench runs, by default the checkout's")
    parser.add_argument("--out", type=Path, required=True, help="build folder of this check")
    parser.add_argument("--simulate", action="store_true", help="run the bench on both netlists")
    parser.add_argument("--compare", action="store_true", help="compare the captured streams")
    parser.add_argument("--flip", action="store_true",
                        help="invert bit 0 of the first IHP word before comparing; the result must fail")
    parser.add_argument("--jobs", type=int, default=2, help="runs at once")
    parser.add_argument("--threads", type=int, default=2, help="simulator threads of each run")
    parser.add_argument("--poppy", default="poppy")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--sky130", type=Path, help="sky130 netlist")
    parser.add_argument("--sky130-cells", type=Path, help="folder of the kit's cell models")
    parser.add_argument("--sky130-sram", type=Path, help="SRAM model")
    parser.add_argument("--ihp", type=Path, help="IHP SG13G2 netlist")
    parser.add_argument("--ihp-liberty", type=Path, help="cell Liberty that the cell models are made from")
    parser.add_argument("--ihp-sram-dir", type=Path, help="folder of the kit's SRAM models")
    parser.add_argument("--ihp-sram", help="SRAM master")
    return parser.parse_args()


# RUNS
def read_runs(path):
    design = json.loads(path.read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    runs = []
    for entry in bench["plusargs"]:
        words = entry.split()
        name = ",".join(word.lstrip("+") for word in words)
        file_name = re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        runs.append({"name": name, "file": file_name, "plusargs": words + [f"+period_ns={period:g}"]})
    return bench, runs


# IHP CELL MODELS
# The models are made from the Liberty, as sign-off's gate-level runs make
# them. Yosys' read_liberty builds every cell that has a function. Integrated
# clock gates have a state table, which it skips, and are written here from
# their pin roles.
def liberty_groups(text, kind):
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    for match in pattern.finditer(text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def clock_gate_model(name, body):
    kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?([a-z_]+)\"?", body).group(1)
    roles = {}
    for pin, pin_body in liberty_groups(body, "pin"):
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if re.search(role + r"\s*:\s*\"?true", pin_body):
                roles[role] = pin
    if not kind.startswith("latch_posedge"):
        raise SystemExit(f"no model for clock gate {name} of kind {kind}")
    clock = roles["clock_gate_clock_pin"]
    enable = roles["clock_gate_enable_pin"]
    output = roles["clock_gate_out_pin"]
    test = roles.get("clock_gate_test_pin")
    pins = [clock, enable] + ([test] if test else []) + [output]
    latched = enable
    released = "enable_latched"
    if test and kind.endswith("precontrol"):
        latched = f"{enable} | {test}"
    elif test:
        released = f"enable_latched | {test}"
    return "\n".join([
        f"module {name}({', '.join(pins)});",
        *[f"  input {pin};" for pin in pins[:-1]],
        f"  output {output};",
        "  reg enable_latched;",
        f"  always_latch if (!{clock}) enable_latched = {latched};",
        f"  assign {output} = {clock} & ({released});",
        "endmodule",
        "",
    ])


def make_ihp_cells(liberty, folder, yosys):
    model = folder / "sg13g2_cells.v"
    functional = folder / "sg13g2_functional.v"
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, TMPDIR="/tmp")
    subprocess.run([yosys, "-q", "-p",
                    f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; "
                    f"write_verilog -noattr {functional}"],
                   check=True, env=environment, stdout=subprocess.DEVNULL)
    built = set(re.findall(r"^module (\w+)\(", functional.read_text(), re.M))
    gates = []
    for name, body in liberty_groups(liberty.read_text(), "cell"):
        if name not in built and "clock_gating_integrated_cell" in body:
            gates.append(clock_gate_model(name, body))
    model.write_text(f"// Made by tools/port_result.py from {liberty.name}\n"
                     "`timescale 1ns / 1ps\n"
                     + functional.read_text() + "\n" + "\n".join(gates))
    return model


# FILE LISTS
def write_file_lists(arguments, bench):
    root = arguments.root
    bench_files = [root / name for name in bench["files"]] + [root / "tools" / "port_monitor.sv"]
    sky130 = [
        "-DFUNCTIONAL", "-DUNIT_DELAY=",
        arguments.sky130_cells / "primitives.v",
        arguments.sky130_cells / "sky130_fd_sc_hd.v",
        arguments.sky130_sram,
        arguments.sky130,
    ]
    ihp_cells = make_ihp_cells(arguments.ihp_liberty, arguments.out / "models", arguments.yosys)
    ihp = [
        "-DFUNCTIONAL",
        ihp_cells,
        arguments.ihp_sram_dir / f"{arguments.ihp_sram}.v",
        arguments.ihp_sram_dir / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        arguments.ihp,
    ]
    lists = {}
    for kit, files in (("sky130", sky130), ("ihp", ihp)):
        folder = arguments.out / kit
        folder.mkdir(parents=True, exist_ok=True)
        lines = ["-nospecify", f"--timescale {bench.get('timescale', '1ns/1ps')}"]
        lines += [str(item) for item in files + bench_files]
        for item in files + bench_files:
            if isinstance(item, Path) and not item.is_file():
                raise SystemExit(f"missing input {item}")
        (folder / "files.f").write_text("\n".join(lines) + "\n")
        lists[kit] = folder / "files.f"
    return lists


# SIMULATION
def simulate_one(arguments, bench, kit, run, file_list):
    folder = arguments.out / kit
    log = folder / f"{run['file']}.log"
    status = folder / f"{run['file']}.status"
    command = [arguments.poppy, "sim", "-f", str(file_list), "--top", bench["top"], "--seed", "1",
               "--threads", str(arguments.threads), "--build-threads", str(arguments.threads)] + run["plusargs"]
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, cwd=arguments.root, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=BENCH_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = time.monotonic() - started
    status.write_text(f"{code} {seconds:.1f}\n")
    return kit, run["name"], code, seconds


def simulate(arguments, bench, runs):
    for path in [arguments.out / kit for kit in KITS]:
        for old in list(path.glob("*.log")) + list(path.glob("*.status")):
            old.unlink()
    lists = write_file_lists(arguments, bench)
    jobs = [(kit, run) for kit in KITS for run in runs]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(simulate_one, arguments, bench, kit, run, lists[kit]) for kit, run in jobs]
        for future in concurrent.futures.as_completed(futures):
            kit, name, code, seconds = future.result()
            print(f"simulated {kit:6} {name:32} exit {code}, {seconds:.0f} s", flush=True)


# COMPARISON
def read_stream(arguments, kit, run):
    log = arguments.out / kit / f"{run['file']}.log"
    status = arguments.out / kit / f"{run['file']}.status"
    if not log.is_file() or not status.is_file():
        return None, "not run"
    code, seconds = status.read_text().split()
    lines = log.read_text(errors="replace").splitlines()
    records = [line for line in lines if line.startswith("PORT ")]
    bench_lines = [line for line in lines if line.strip() and not line.startswith(("PORT ", "poppy: warning"))
                   and ": warning:" not in line]
    if code != "0":
        return None, f"exit {code}"
    if any(re.search(r"\bBENCH FAIL\b|\bERROR\b", line) for line in lines if not line.startswith("PORT ")):
        return None, "bench error"
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        return None, "no BENCH PASS"
    if not records or records[0] != "PORT START" or not records[-1].startswith("PORT END"):
        return None, "stream missing"
    body = records[1:-1]
    counts = [int(value) for value in records[-1].split()[2:]]
    words = [record for record in body if record.startswith("PORT WORD")]
    reads = [record for record in body if record.startswith("PORT READ")]
    if counts != [len(words), len(reads)]:
        return None, "stream cut"
    return body, f"{float(seconds):.0f} s"


def flip_first_word(streams, runs):
    for run in runs:
        stream = streams[("ihp", run["name"])]
        if not stream:
            continue
        for index, record in enumerate(stream):
            if record.startswith("PORT WORD"):
                fields = record.split()
                data = int(fields[4], 16) ^ 1
                stream[index] = " ".join(fields[:4] + [f"{data:08x}"])
                print(f"changed ihp {run['name']} record {index}: {record} -> {stream[index]}")
                return
    print("no word to change")


def compare(arguments, runs):
    streams = {}
    notes = {}
    for kit in KITS:
        for run in runs:
            streams[(kit, run["name"])], notes[(kit, run["name"])] = read_stream(arguments, kit, run)
    if arguments.flip:
        flip_first_word(streams, runs)

    rows = []
    failed = False
    total_words = 0
    for run in runs:
        sky130 = streams[("sky130", run["name"])]
        ihp = streams[("ihp", run["name"])]
        word_counts = []
        for stream in (sky130, ihp):
            word_counts.append("-" if stream is None else
                               str(sum(record.startswith("PORT WORD") for record in stream)))
        if sky130 is None or ihp is None:
            result = "sky130 " + notes[("sky130", run["name"])] if sky130 is None else ""
            if ihp is None:
                result = (result + ", " if result else "") + "ihp " + notes[("ihp", run["name"])]
            failed = True
        elif sky130 == ihp:
            result = "identical"
            total_words += int(word_counts[0])
        else:
            index = next((i for i, (a, b) in enumerate(zip(sky130, ihp)) if a != b), min(len(sky130), len(ihp)))
            first = sky130[index] if index < len(sky130) else "end of stream"
            second = ihp[index] if index < len(ihp) else "end of stream"
            result = f"differs at record {index}"
            print(f"{run['name']}: record {index}\n  sky130 {first}\n  ihp    {second}")
            failed = True
        records = "-" if sky130 is None else str(len(sky130))
        rows.append((run["name"], word_counts[0], word_counts[1], records, result))
    if total_words == 0:
        failed = True

    width = max(len(row[0]) for row in rows)
    print(f"{'run':{width}}  {'sky130 words':>12}  {'ihp words':>9}  {'records':>7}  result")
    for name, sky130_words, ihp_words, records, result in rows:
        print(f"{name:{width}}  {sky130_words:>12}  {ihp_words:>9}  {records:>7}  {result}")
    print(f"{total_words} identical words in {sum(row[4] == 'identical' for row in rows)} of {len(rows)} runs")
    print("PORT RESULT FAIL" if failed else "PORT RESULT PASS")
    return 1 if failed else 0


def main():
    arguments = parse_arguments()
    arguments.root = arguments.root.resolve()
    arguments.out = arguments.out.resolve()
    bench, runs = read_runs(arguments.design or arguments.root / "design.json")
    if arguments.simulate:
        simulate(arguments, bench, runs)
    if arguments.compare:
        return compare(arguments, runs)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Runs the bench on hand-written mutants of the threshold logic.

Sign-off's mutant draw put no mutant on the threshold compare or register
(doc/verification.rst), so these mutants, listed in
tests/cases/threshold_mutants.json, cover them. Each is one edit of the copy
of the sources that make writes under the build folder. The edit is made in a
copy of its own under --work, with a design.json that names the copy and a
copy of the sign-off configuration whose design is that file, and sign-off's lock,
design and bench checks run on it. A mutant is caught when the bench check
fails and the design check passes. Any other outcome (an edit whose text is
not found exactly once, a design failure, an error, no verdict) fails the
run, and so does a survivor.
"""

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHECK_LINE = re.compile(r"^(PASS|FAIL|ERROR|N/A)\s+(\w+)")
VERDICT_LINE = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)")


def prepare(mutant, root, source, config_text, work):
    """Writes the mutant's copy and configuration, and returns the configuration's path."""
    folder = work / mutant["name"]
    if folder.exists():
        shutil.rmtree(folder)
    copy = folder / "src"
    shutil.copytree(source, copy)
    target = copy / mutant["file"]
    text = target.read_text()
    count = text.count(mutant["from"])
    if count != 1:
        raise RuntimeError(f"{mutant['name']}: the text to change stands {count} times in {mutant['file']}, not once")
    target.write_text(text.replace(mutant["from"], mutant["to"]))

    source_prefix = source.relative_to(root).as_posix() + "/"
    copy_prefix = copy.relative_to(root).as_posix() + "/"
    design = json.loads((copy / "design.json").read_text())
    for files in (design["files"], design["bench"]["files"]):
        for index, name in enumerate(files):
            if not name.startswith(source_prefix):
                raise RuntimeError(f"{mutant['name']}: design.json names {name}, outside {source_prefix}")
            files[index] = copy_prefix + name[len(source_prefix):]
    (copy / "design.json").write_text(json.dumps(design, indent=2))

    lines = config_text.splitlines()
    design_lines = [index for index, line in enumerate(lines) if line.startswith("design = ")]
    if len(design_lines) != 1:
        raise RuntimeError("the configuration has not exactly one design line")
    lines[design_lines[0]] = f'design = "{copy_prefix}design.json"'
    config = folder / "kanab_fec.toml"
    config.write_text("\n".join(lines) + "\n")
    return config


def run(mutant, config, root, out, signoff):
    log = out / f"{mutant['name']}.log"
    result = subprocess.run(
        [signoff, "run", str(config.relative_to(root)), "--only", "lock,design,bench", "--out", str(out / mutant["name"])],
        cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    checks = {}
    verdict = None
    for line in result.stdout.splitlines():
        if match := CHECK_LINE.match(line):
            checks[match.group(2)] = match.group(1)
        elif match := VERDICT_LINE.match(line):
            verdict = match.group(1)
    if checks.get("design") != "PASS" or checks.get("lock") not in ("PASS", "N/A") or verdict is None:
        return "error", f"lock {checks.get('lock')}, design {checks.get('design')}, verdict {verdict}; see {log}"
    if checks.get("bench") == "FAIL" and verdict == "FAIL":
        failed = [line.split()[1] for line in result.stdout.splitlines() if line.strip().startswith("fail run/")]
        return "caught", ", ".join(name.removeprefix("run/").rstrip(":") for name in failed) or "bench failed"
    if checks.get("bench") == "PASS":
        return "survived", "every run passed"
    return "error", f"bench {checks.get('bench')}, verdict {verdict}; see {log}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--source", type=Path, required=True, help="the copy of the sources that make writes")
    parser.add_argument("--config", type=Path, required=True, help="the sign-off configuration")
    parser.add_argument("--cases", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    # Paths stay as given, symbolic links unresolved, so that the copies are
    # named from the project's root as design.json names the copy.
    root = arguments.root.absolute()
    source = arguments.source.absolute()
    work = arguments.work.absolute()
    out = arguments.out.absolute()
    if not (source / "design.json").is_file():
        sys.exit(f"threshold_mutants: no copy of the sources at {source}")
    mutants = json.loads(arguments.cases.read_text())["mutants"]
    if not mutants:
        sys.exit("threshold_mutants: no mutant listed")
    config_text = (root / arguments.config).read_text()
    work.mkdir(parents=True, exist_ok=True)
    out.mkdir(parents=True, exist_ok=True)

    results = {}
    configs = {}
    for mutant in mutants:
        try:
            configs[mutant["name"]] = prepare(mutant, root, source, config_text, work)
        except (RuntimeError, KeyError, OSError) as error:
            results[mutant["name"]] = ("error", str(error))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run, mutant, configs[mutant["name"]], root, out, arguments.signoff): mutant["name"]
                   for mutant in mutants if mutant["name"] in configs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except Exception as error:  # a crash of the runner is an error, never a pass
                results[futures[future]] = ("error", repr(error))

    print(f"{'mutant':26} {'result':9} detail")
    for mutant in mutants:
        verdict, detail = results[mutant["name"]]
        print(f"{mutant['name']:26} {verdict:9} {detail}")
    caught = sum(1 for verdict, _ in results.values() if verdict == "caught")
    print(f"{caught} of {len(mutants)} threshold mutants caught")
    if caught != len(mutants):
        print("THRESHOLD MUTANTS FAIL")
        return 1
    print("THRESHOLD MUTANTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

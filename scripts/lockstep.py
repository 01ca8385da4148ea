#!/usr/bin/env python3
# Lockstep simulation against a reference commit

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RELEASE_12 = "840b007"
RELEASE_20 = "3e90802"
PREFIX = "ref_"
MODELS = ["models/ICGx1_ASAP7_75t_L.v", "models/fakeregfile_128x64.v"]
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)

# Each unit: its RTL under test and in the reference, its bench, and its run length. A unit may name the
# module under test apart from the reference's top, and give the bench macros and parameters.
UNITS = {
    "slice": {
        "sources": ["rtl/lib/*.v", "rtl/slice/*.v"],
        "top": "aqm_slice",
        "reference": RELEASE_12,
        "bench": "tests/lockstep/aqm_slice_lockstep_tb.sv",
        "bench_top": "aqm_slice_lockstep_tb",
        "cycles": 200000,
        "timeout": 1200,
    },
    "time_base": {
        "sources": ["rtl/lib/*.v", "rtl/top/aqm_time_base.v"],
        "top": "aqm_time_base",
        "reference": RELEASE_12,
        "bench": "tests/lockstep/aqm_time_base_lockstep_tb.sv",
        "bench_top": "aqm_time_base_lockstep_tb",
        "cycles": 200000,
        "timeout": 600,
    },
    # The derivative's slice against release 2.0's, which the bench sets to 768 queues
    "slice_q768": {
        "sources": ["rtl/lib/*.v", "rtl/slice/*.v"],
        "top": "aqm_slice",
        "under_test": "aqm_slice_q768",
        "reference": RELEASE_20,
        "bench": "tests/lockstep/aqm_slice_lockstep_tb.sv",
        "bench_top": "aqm_slice_lockstep_tb",
        "defines": {"SLICE_UNDER_TEST": "aqm_slice_q768", "REFERENCE_RETIMED": 1},
        "parameters": {"QUEUES": 768},
        "cycles": 200000,
        "timeout": 1200,
    },
}


class Failure(Exception):
    pass


def git(*args):
    try:
        result = subprocess.run(["git", "-C", str(ROOT), *args], capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"git did not run: {error}")
    return result


def reference_commit(name):
    if git("rev-parse", "--git-dir").returncode != 0:
        raise Failure(f"no git history at {ROOT}, so the reference {name} cannot be read")
    result = git("rev-parse", "--verify", "--quiet", f"{name}^{{commit}}")
    if result.returncode != 0 or not result.stdout.strip():
        shallow = git("rev-parse", "--is-shallow-repository").stdout.strip() == "true"
        hint = " (the clone is shallow)" if shallow else ""
        raise Failure(f"reference commit {name} is not in the git history{hint}")
    return result.stdout.strip()


def reference_sources(commit, patterns, folder):
    listed = git("ls-tree", "-r", "--name-only", commit, "--", "rtl")
    if listed.returncode != 0:
        raise Failure(f"cannot list rtl/ of {commit}: {listed.stderr.strip()}")
    names = [name for name in listed.stdout.split() if any(Path(name).match(pattern) for pattern in patterns)]
    if not names:
        raise Failure(f"commit {commit} holds none of {' '.join(patterns)}")
    texts = {}
    for name in sorted(names):
        shown = git("show", f"{commit}:{name}")
        if shown.returncode != 0:
            raise Failure(f"cannot read {name} at {commit}: {shown.stderr.strip()}")
        texts[name] = shown.stdout

    # Prefix every module that the reference defines, and every instance of one
    modules = sorted({module for text in texts.values() for module in MODULE.findall(text)})
    if not modules:
        raise Failure(f"no module found in the reference files of {commit}")
    rename = re.compile(r"\b(" + "|".join(map(re.escape, modules)) + r")\b")
    written = []
    for name, text in texts.items():
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(rename.sub(lambda match: PREFIX + match.group(1), text))
        written.append(path)
    return written, modules


def current_sources(rtl_root, patterns):
    files = []
    for pattern in patterns:
        found = sorted(rtl_root.glob(pattern))
        if not found:
            raise Failure(f"no file matches {pattern} under {rtl_root}")
        files += found
    return files


def patched_copy(patches, folder):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    for patch in patches:
        patch = (ROOT / patch) if not Path(patch).is_absolute() else Path(patch)
        if not patch.exists():
            raise Failure(f"missing patch {patch}")
        result = subprocess.run(["patch", "-p1", "-s", "-d", str(folder), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"patch {patch.name} does not apply: {(result.stdout + result.stderr).strip()}")
        print(f"lockstep: applied {patch.name} to a copy of rtl/")
    return folder


# Build the bench once with Verilator, in two states with every register starting at 0 in both designs
def verilator_build(unit, files, work):
    config = UNITS[unit]
    folder = work / "verilator"
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "0", "--x-assign", "0", "--top-module", config["bench_top"],
               "-f", str(files), "--Mdir", str(folder)]
    command += [f"-D{name}={value}" for name, value in config.get("defines", {}).items()]
    command += [f"-G{name}={value}" for name, value in config.get("parameters", {}).items()]
    print(f"lockstep: building {unit} with Verilator")
    log = work / "verilator_build.log"
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"Verilator did not run: {error}")
    log.write_text(result.stdout + result.stderr)
    binary = folder / f"V{config['bench_top']}"
    if result.returncode != 0 or not binary.exists():
        print("\n".join((result.stdout + result.stderr).splitlines()[-15:]))
        raise Failure(f"Verilator could not build the {unit} bench (log {log})")
    return [str(binary)]


def run_seed(command, unit, work, seed, cycles, timeout):
    log = work / f"seed{seed}.log"
    command = command + [f"+seed={seed}", f"+cycles={cycles}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        log.write_text(output)
        return False, f"seed {seed} timed out after {timeout} s (log {log})", timeout
    except OSError as error:
        return False, f"the simulator did not run: {error}", 0.0
    seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    log.write_text(output)
    for line in result.stdout.splitlines():
        if line.startswith("lockstep:"):
            print(f"lockstep: {unit} seed {seed}: {line[len('lockstep:'):].strip()}")
    mismatch = next((line for line in output.splitlines() if "mismatch" in line), None)
    if mismatch:
        mismatch = mismatch.strip().removeprefix("lockstep:").strip()
        return False, f"seed {seed}: {mismatch} (log {log})", seconds
    if result.returncode != 0:
        error = next((line.strip() for line in output.splitlines() if re.search(r"error|assert", line, re.I)), "")
        if not error:
            print("\n".join(output.splitlines()[-12:]))
        reason = f": {error}" if error else ""
        return False, f"seed {seed}: the simulator exited with {result.returncode}{reason} (log {log})", seconds
    hole = next((line for line in result.stdout.splitlines() if line.startswith("lockstep: coverage:")), None)
    if hole:
        return False, f"seed {seed}: {hole[len('lockstep: coverage:'):].strip()} (log {log})", seconds
    if "LOCKSTEP PASS" not in result.stdout:
        return False, f"seed {seed}: the bench did not finish (log {log})", seconds
    return True, f"seed {seed} pass", seconds


def run_unit(unit, args, sim, work_root):
    config = UNITS[unit]
    work = work_root / unit
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    name = args.reference or config["reference"]
    commit = reference_commit(name)
    print(f"lockstep: {unit} against {name} ({commit[:12]})")
    reference, modules = reference_sources(commit, config["sources"], work / "reference")
    if config["top"] not in modules:
        raise Failure(f"the reference files of {name} define no {config['top']}")
    print(f"lockstep: {len(reference)} reference files, {len(modules)} modules renamed {PREFIX}*")

    rtl_root = patched_copy(args.patch, work / "under_test") if args.patch else ROOT
    current = current_sources(rtl_root, config["sources"])
    under_test = config.get("under_test", config["top"])
    if not any(re.search(rf"^\s*module\s+{under_test}\b", path.read_text(), re.M) for path in current):
        raise Failure(f"no file of {' '.join(config['sources'])} defines {under_test}")
    bench = ROOT / config["bench"]
    if not bench.exists():
        raise Failure(f"missing bench {config['bench']}")
    models = [ROOT / model for model in MODELS]
    missing = [str(model) for model in models if not model.exists()]
    if missing:
        raise Failure(f"missing models {' '.join(missing)}")
    files = work / "files.f"
    files.write_text("\n".join(str(path) for path in current + reference + models + [bench]) + "\n")

    if args.verilator:
        command = verilator_build(unit, files, work)
    else:
        command = shlex.split(sim) + ["--timescale", "1ns/1ps", "-f", str(files), "--top", config["bench_top"]]
        for option, settings in (("-D", config.get("defines", {})), ("-G", config.get("parameters", {}))):
            for key, value in settings.items():
                command += [option, f"{key}={value}"]
    cycles = args.cycles or config["cycles"]
    for seed in args.seeds:
        seeded = command if args.verilator else command + ["--seed", str(seed)]
        passed, message, seconds = run_seed(seeded, unit, work, seed, cycles, args.timeout or config["timeout"])
        if not passed:
            raise Failure(f"{unit} {message}")
        print(f"lockstep: {unit} {message} ({cycles} cycles, {seconds:.1f} s)")


def main():
    parser = argparse.ArgumentParser(description="Compare the RTL with a reference commit's RTL cycle by cycle")
    parser.add_argument("units", nargs="+", choices=sorted(UNITS), help="units to compare")
    parser.add_argument("--reference", help="commit of the reference RTL, else the unit's own")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5])
    parser.add_argument("--cycles", type=int, default=0, help="cycles a seed, else the unit's own")
    parser.add_argument("--patch", action="append", default=[], help="patch applied to a copy of rtl/ first")
    parser.add_argument("--timeout", type=int, default=0, help="seconds a seed, else the unit's own")
    parser.add_argument("--verilator", action="store_true", help="run the bench in Verilator instead of SIM_RUN")
    args = parser.parse_args()

    sim = os.environ.get("SIM_RUN", "")
    work_root = Path(os.environ.get("CHECK_WORK", ROOT / "build" / "checks")) / "lockstep"
    try:
        if not sim and not args.verilator:
            raise Failure("SIM_RUN is not set")
        for unit in args.units:
            run_unit(unit, args, sim, work_root)
    except Failure as failure:
        print(f"lockstep: {failure}")
        print("lockstep: FAIL")
        sys.exit(1)
    print(f"lockstep: PASS ({', '.join(args.units)}; seeds {' '.join(map(str, args.seeds))})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Bench check counts against a reference commit

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REFERENCE = "3e90802"
MODELS = ["models/ICGx1_ASAP7_75t_L.v", "models/fakeregfile_128x64.v"]
TIMEOUT = 900

# Every check of an instrumented bench passes through hit(), and the total is printed before $finish
COUNTER = """`timescale 1ns/1ps

package bench_check_count;
    int checks = 0;

    function automatic bit hit(bit condition);
        checks++;
        return condition;
    endfunction
endpackage
"""
CALL = "bench_check_count::hit"
COUNT_LINE = re.compile(r"^CHECK COUNT (\d+)$", re.M)
STATEMENT_LOOPS = {"for", "foreach", "while", "repeat"}
BLOCKS = {"begin": r"\bend\b", "fork": r"\bjoin(?:_any|_none)?\b", "case": r"\bendcase\b",
          "casez": r"\bendcase\b", "casex": r"\bendcase\b"}


class Failure(Exception):
    pass


def git(*args):
    try:
        return subprocess.run(["git", "-C", str(ROOT), *args], capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"git did not run: {error}")


# Blank comments and the insides of strings, keeping every offset and line break
def masked(text):
    def blank(match):
        piece = match[0]
        if piece.startswith('"'):
            return '"' + re.sub(r"[^\n]", " ", piece[1:-1]) + '"'
        return re.sub(r"[^\n]", " ", piece)
    return re.sub(r'"(?:\\.|[^"\\\n])*"|//[^\n]*|/\*.*?\*/', blank, text, flags=re.S)


def skip_space(code, at):
    while at < len(code) and code[at].isspace():
        at += 1
    return at


def word_at(code, at):
    match = re.match(r"[A-Za-z_]\w*", code[at:])
    return match[0] if match else ""


def closing_paren(code, at):
    depth = 0
    for index in range(at, len(code)):
        if code[index] == "(":
            depth += 1
        elif code[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise Failure(f"unbalanced parenthesis at offset {at}")


def block_end(code, at, opener):
    closer = BLOCKS[opener]
    pattern = re.compile(rf"\b{opener}\b|{closer}")
    depth = 0
    for match in pattern.finditer(code, at):
        depth += 1 if match[0] == opener else -1
        if depth == 0:
            return match.end()
    raise Failure(f"'{opener}' at offset {at} is never closed")


def if_end(code, at):
    opening = code.index("(", at)
    end = statement_end(code, closing_paren(code, opening) + 1)
    after = skip_space(code, end)
    if word_at(code, after) == "else":
        end = statement_end(code, after + 4)
    return end


def statement_end(code, at):
    at = skip_space(code, at)
    word = word_at(code, at)
    if word in BLOCKS:
        return block_end(code, at, word)
    if word == "if":
        return if_end(code, at)
    if word == "forever":
        return statement_end(code, at + len(word))
    if word in STATEMENT_LOOPS:
        return statement_end(code, closing_paren(code, code.index("(", at)) + 1)
    depth = 0
    for index in range(at, len(code)):
        if code[index] in "([{":
            depth += 1
        elif code[index] in ")]}":
            depth -= 1
        elif code[index] == ";" and depth == 0:
            return index + 1
    raise Failure(f"statement at offset {at} has no end")


# Count every if statement that can call fail(), and print the count before the run ends
def instrument(text):
    code = masked(text)
    conditions = []
    for match in re.finditer(r"\bif\s*\(", code):
        opening = match.end() - 1
        closing = closing_paren(code, opening)
        if re.search(r"\bfail\s*\(", code[match.start():if_end(code, match.start())]):
            conditions.append((opening + 1, closing))
    for start, end in reversed(conditions):
        text = f"{text[:start]}{CALL}(({text[start:end]}) ? 1'b1 : 1'b0){text[end:]}"
    text, finishes = re.subn(r"\$finish\s*;", 'begin $display("CHECK COUNT %0d", bench_check_count::checks); $finish; end',
                             text)
    return text, len(conditions), finishes


def read_design(path):
    try:
        design = json.loads((ROOT / path).read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    bench = design.get("bench") or {}
    if not bench.get("top") or not bench.get("files"):
        raise Failure(f"{path} names no bench top or files")
    clocks = design.get("clocks") or []
    period = clocks[0].get("period_ns") if clocks else None
    defines = bench.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    return design, bench, period, defines


def reference_text(commit, name):
    shown = git("show", f"{commit}:{name}")
    if shown.returncode != 0:
        raise Failure(f"cannot read {name} at {commit}: {shown.stderr.strip()}")
    return shown.stdout


# Write one instrumented bench into its folder, with the head's RTL and the macro models
def prepare(label, texts, rtl, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    counter = folder / "bench_check_count.sv"
    counter.write_text(COUNTER)
    files = [counter]
    ends = 0
    for name, text in texts.items():
        instrumented, checks, finishes = instrument(text)
        path = folder / Path(name).name
        path.write_text(instrumented)
        files.append(path)
        ends += finishes
        print(f"bench counts: {label}: {name}, {checks} if statements that can call fail, in every ifdef branch")
    if ends == 0:
        raise Failure(f"the {label} bench has no $finish, so no count would be printed")
    listed = folder / "files.f"
    listed.write_text("\n".join(str(path) for path in [*rtl, *files]) + "\n")
    return listed


def run_one(sim, label, listed, top, defines, run_name, plusargs, folder):
    log = folder / f"{run_name}.log"
    command = [*shlex.split(sim), "--timescale", "1ns/1ps", *(f"-D{define}" for define in defines), "-f", str(listed),
               "--top", top, *plusargs]
    (folder / f"{run_name}.cmd").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = "timeout"
    except OSError as error:
        raise Failure(f"the simulator did not run: {error}")
    log.write_text(output)
    counts = COUNT_LINE.findall(output)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\b.*$", output, re.M)
    return {
        "checks": int(counts[-1]) if counts else None,
        "verdict": verdicts[-1] if verdicts else ("timed out" if status == "timeout" else "no verdict"),
        "status": status,
        "lines": [line for line in output.splitlines() if line.startswith("[") or line.startswith("ERROR")],
        "log": log,
        "seconds": time.monotonic() - start,
    }


def first_difference(one, other):
    for index, (left, right) in enumerate(zip(one, other)):
        if left != right:
            return index + 1
    return None if len(one) == len(other) else min(len(one), len(other)) + 1


def main():
    parser = argparse.ArgumentParser(description="Compare the check counts of the bench with a reference commit's bench")
    parser.add_argument("--design", default="design.json", help="design description with the bench and its runs")
    parser.add_argument("--reference", default=REFERENCE, help="commit of the reference bench")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1], help="values of +seed for every run")
    parser.add_argument("--runs", nargs="+", default=[], help="only these runs, by name (test=sweep)")
    parser.add_argument("--patch", action="append", default=[], help="patch applied to a copy of the bench first")
    parser.add_argument("-j", dest="jobs", type=int, default=2, help="simulations side by side")
    args = parser.parse_args()

    sim = os.environ.get("SIM_RUN", "")
    work = Path(os.environ.get("CHECK_WORK", ROOT / "build" / "checks")) / "bench_counts"
    try:
        if not sim:
            raise Failure("SIM_RUN is not set")
        design, bench, period, defines = read_design(args.design)
        if git("rev-parse", "--git-dir").returncode != 0:
            raise Failure(f"no git history at {ROOT}, so the reference {args.reference} cannot be read")
        commit = git("rev-parse", "--verify", "--quiet", f"{args.reference}^{{commit}}").stdout.strip()
        if not commit:
            raise Failure(f"reference commit {args.reference} is not in the git history")

        # The RTL is the head's for both benches. Bench files under tb/ come from each side.
        rtl = [ROOT / name for name in [*design["files"], *MODELS]]
        bench_files = list(bench["files"])
        rtl += [ROOT / name for name in bench_files if not name.startswith("tb/")]
        missing = [str(path) for path in rtl if not path.exists()]
        if missing:
            raise Failure(f"missing files {' '.join(missing)}")
        own = {name: (ROOT / name).read_text() for name in bench_files if name.startswith("tb/")}
        if args.patch:
            copy = work / "patched"
            if copy.exists():
                shutil.rmtree(copy)
            shutil.copytree(ROOT / "tb", copy / "tb")
            for patch in args.patch:
                patch_path = Path(patch) if Path(patch).is_absolute() else ROOT / patch
                if not patch_path.exists():
                    raise Failure(f"missing patch {patch}")
                result = subprocess.run(["patch", "-p1", "-s", "-d", str(copy), "-i", str(patch_path)],
                                        capture_output=True, text=True)
                if result.returncode != 0:
                    raise Failure(f"patch {patch_path.name} does not apply: {(result.stdout + result.stderr).strip()}")
                print(f"bench counts: applied {patch_path.name} to a copy of the bench")
            own = {name: (copy / name).read_text() for name in own}
        reference = {name: reference_text(commit, name) for name in own}
        print(f"bench counts: {args.design}, head against {args.reference} ({commit[:12]}), on the head's RTL")

        sides = {"head": own, "reference": reference}
        lists = {label: prepare(label, texts, rtl, work / label) for label, texts in sides.items()}

        runs = []
        for entry in bench.get("plusargs") or []:
            words = shlex.split(entry)
            name = ",".join(word[1:] for word in words)
            if args.runs and name not in args.runs:
                continue
            for seed in args.seeds:
                plusargs = [*words, f"+seed={seed}"] + ([f"+period_ns={period:g}"] if period else [])
                runs.append((f"{name},seed={seed}", plusargs))
        unknown = [name for name in args.runs if not any(run.startswith(f"{name},seed=") for run, _ in runs)]
        if unknown or not runs:
            raise Failure(f"no such run in {args.design}: {' '.join(unknown) or 'none listed'}")

        jobs = [(label, run, plusargs) for run, plusargs in runs for label in sides]
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {(label, run): pool.submit(run_one, sim, label, lists[label], bench["top"], defines, run, plusargs,
                                                 work / label) for label, run, plusargs in jobs}
            results = {key: future.result() for key, future in futures.items()}
    except Failure as failure:
        print(f"bench counts: {failure}")
        print("bench counts: FAIL")
        sys.exit(1)

    # Compare each run
    problems = 0
    print(f"bench counts: {'run':36} {'head':>9} {'reference':>9}  verdicts")
    for run, _ in runs:
        head, other = results[("head", run)], results[("reference", run)]
        shown = [str(side["checks"]) if side["checks"] is not None else "none" for side in (head, other)]
        print(f"bench counts: {run:36} {shown[0]:>9} {shown[1]:>9}  {head['verdict']} / {other['verdict']}"
              f"  ({head['seconds']:.0f} s / {other['seconds']:.0f} s)")
        faults = []
        if head["checks"] is None or other["checks"] is None:
            faults.append("a bench printed no check count")
        elif head["checks"] != other["checks"]:
            faults.append(f"checks: {head['checks']} against {other['checks']}")
        for label, side in (("head", head), ("reference", other)):
            if side["verdict"] != "PASS":
                faults.append(f"the {label} bench ended with {side['verdict']} (log {side['log']})")
        line = first_difference(head["lines"], other["lines"])
        if line is not None:
            print(f"bench counts: {run}: the progress logs differ from line {line}")
        for fault in faults:
            print(f"bench counts: {run}: {fault}")
        problems += bool(faults)

    if problems:
        print(f"bench counts: FAIL ({problems} of {len(runs)} runs differ or fail)")
        sys.exit(1)
    print(f"bench counts: PASS ({len(runs)} runs, equal check counts, both benches pass)")


if __name__ == "__main__":
    main()
